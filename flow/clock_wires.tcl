# Clock wires along their global route
# Shared by the clock stage (flow/cts.tcl) and the ECO (flow/eco.tcl), which split a slow clock wire with a
# buffer halfway along its route. A leaf RAM's body blocks M1 to M4, and M5 runs vertically, so a wire
# drawn straight across one is routed round it; its halfway point then lies on the detour.

# The legalizer's rows and the places where no cell may stand (macros and placement blockages)
# A split stands at most this far (dbu) from its guide's centre
set ::clock_site_radius 5000
proc placement_areas {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set blocked {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [list $rows $blocked]
}

# The nearest place within radius (dbu) of a point where a buffer could stand: on a row, clear of macros
# and blockages by a margin (dbu) for the buffer's own width. Empty where there is none.
# On the tile's route-5, a split that the ECO put in the blocked channel beside a RAM was legalized
# 23 um away, and its first half stayed at 97.8 ps; the guides' centres, on the other hand, often lie
# just off the rows at a RAM's corner, a site or two from a place that takes the buffer.
proc nearest_site {areas x y radius {margin 1000}} {
  lassign $areas rows blocked
  set best {}
  set best_distance inf
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    set row_y [expr {($y0 + $y1) / 2}]
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $radius || $x0 > $x + $radius || $x1 < $x - $radius} {
      continue
    }
    set intervals [list [list [expr {$x0 + $margin}] [expr {$x1 - $margin}]]]
    foreach box $blocked {
      lassign $box bx0 by0 bx1 by1
      if {$by1 <= $y0 || $by0 >= $y1} {
        continue
      }
      set left [expr {$bx0 - $margin}]
      set right [expr {$bx1 + $margin}]
      set kept {}
      foreach interval $intervals {
        lassign $interval a b
        if {$right <= $a || $left >= $b} {
          lappend kept $interval
          continue
        }
        if {$left > $a} {
          lappend kept [list $a $left]
        }
        if {$right < $b} {
          lappend kept [list $right $b]
        }
      }
      set intervals $kept
    }
    foreach interval $intervals {
      lassign $interval a b
      if {$a > $b} {
        continue
      }
      set site_x [expr {min(max($x, $a), $b)}]
      set distance [expr {abs($site_x - $x) + $dy}]
      if {$distance <= $radius && $distance < $best_distance} {
        set best_distance $distance
        set best [list $site_x $row_y]
      }
    }
  }
  return $best
}

# Find the guides under a pin, or the nearest guide where none covers it
# A pin whose access the router takes from a neighbouring cell of the grid lies just outside the guides:
# on the tile's route-5 the walk found no route for two such wires and left them unsplit.
proc pin_guides {boxes iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set found {}
  set nearest -1
  set nearest_gap inf
  set index 0
  foreach b $boxes {
    lassign $b x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      lappend found $index
    }
    set gap [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$gap < $nearest_gap} {
      set nearest $index
      set nearest_gap $gap
    }
    incr index
  }
  if {[llength $found] == 0 && $nearest >= 0} {
    lappend found $nearest
  }
  return $found
}

# Find the guide halfway along the route from a net's driver to its farthest given load
# The guides are joined where they touch, on one layer or up to two apart (a via stack), and each step
# counts the distance between the boxes' centres. The split goes on the guide nearest halfway that has a
# site within ::clock_site_radius of its centre, at that site, so long as it leaves no part longer than
# 85% of the route. The result is empty
# when the walk reaches no load, and a list whose first element is -1, with the route's length, when no
# guide on the way can take a buffer.
proc route_midpoint {dbnet driver_iterm load_iterms areas} {
  set boxes {}
  foreach guide [$dbnet getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getRoutingLevel]]
  }
  set count [llength $boxes]
  if {$count == 0} {
    return {}
  }

  # Join the touching guides
  set neighbours [dict create]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] ax0 ay0 ax1 ay1 alevel
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] bx0 by0 bx1 by1 blevel
      if {abs($alevel - $blevel) <= 2 && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
        set step [expr {abs(($ax0 + $ax1 - $bx0 - $bx1) / 2) + abs(($ay0 + $ay1 - $by0 - $by1) / 2)}]
        dict lappend neighbours $i [list $j $step]
        dict lappend neighbours $j [list $i $step]
      }
    }
  }

  # Walk the guides from the driver, nearest first
  set distance [dict create]
  set parent [dict create]
  set open {}
  foreach index [pin_guides $boxes $driver_iterm] {
    dict set distance $index 0
    dict set parent $index -1
    lappend open $index
  }
  while {[llength $open] > 0} {
    set best 0
    for {set k 1} {$k < [llength $open]} {incr k} {
      if {[dict get $distance [lindex $open $k]] < [dict get $distance [lindex $open $best]]} {
        set best $k
      }
    }
    set node [lindex $open $best]
    set open [lreplace $open $best $best]
    if {![dict exists $neighbours $node]} {
      continue
    }
    foreach edge [dict get $neighbours $node] {
      lassign $edge next step
      set through [expr {[dict get $distance $node] + $step}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        if {![dict exists $distance $next]} {
          lappend open $next
        }
        dict set distance $next $through
        dict set parent $next $node
      }
    }
  }

  # Take the farthest load and the placeable guide nearest halfway to it
  set far -1
  set far_distance -1
  foreach iterm $load_iterms {
    foreach index [pin_guides $boxes $iterm] {
      if {[dict exists $distance $index] && [dict get $distance $index] > $far_distance} {
        set far $index
        set far_distance [dict get $distance $index]
      }
    }
  }
  if {$far < 0} {
    return {}
  }
  set path {}
  for {set node $far} {$node >= 0} {set node [dict get $parent $node]} {
    lappend path $node
  }
  set middle -1
  set middle_gap inf
  foreach node $path {
    set along [dict get $distance $node]
    if {max($along, $far_distance - $along) > 0.85 * $far_distance} {
      continue
    }
    lassign [lindex $boxes $node] x0 y0 x1 y1
    set site [nearest_site $areas [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $::clock_site_radius]
    if {[llength $site] == 0} {
      continue
    }
    set gap [expr {abs($along - $far_distance / 2.0)}]
    if {$gap < $middle_gap} {
      set middle $node
      set middle_gap $gap
      set middle_site $site
    }
  }
  if {$middle < 0} {
    return [list -1 0 0 $far_distance]
  }
  return [list $middle {*}$middle_site $far_distance $path $distance $parent $boxes]
}

# The loads whose route runs through a guide
proc loads_behind {net middle distance parent boxes} {
  set behind {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set nearest -1
    foreach index [pin_guides $boxes [sta::sta_to_db_pin $pin]] {
      if {[dict exists $distance $index] && ($nearest < 0 || [dict get $distance $index] < [dict get $distance $nearest])} {
        set nearest $index
      }
    }
    for {set node $nearest} {$node >= 0} {set node [dict get $parent $node]} {
      if {$node == $middle} {
        lappend behind $pin
        break
      }
    }
  }
  return $behind
}
