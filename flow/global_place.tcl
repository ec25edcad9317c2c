# Global placement
source flow/load.tcl
load_design $::env(BUILD_DIR)/2_floorplan.odb $::env(FUNC_SDC)

# Place timing-driven
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Connect the supplies of the buffers that timing-driven placement added
global_connect

# Gather a unit's cells in a box
# Placement's buffers on the unit's nets go first: timing-driven placement buffers long nets at the top
# level, and such buffers left behind would draw the gathered unit's nets back to where its cells stood
# (on the result merge, a chain out to tile 2's channel and back on the merged result's path).
# Placement's repair buffers them again from the new places. The unit's cells keep their relative
# order, scaled into the box, and the detailed placer legalizes them there. A fence (an exclusive region
# and group) failed twice for the result merge: global placement counted every partition as fixed area
# inside it and diverged (GPL-0304), and the detailed placer crashed in its group placement.
proc unit_cells {pattern} {
  set members {}
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [list $members $area]
}
proc remove_unit_buffers {pattern} {
  set block [ord::get_db_block]
  set stranded [dict create]
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string first / $name] >= 0 || ![string match place* $name] || [dict exists $stranded $name]
          || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [[$other getInst] getName]
          if {[string match $pattern $neighbour] || [dict exists $stranded $neighbour]} {
            dict set stranded $name 1
            set grown 1
          }
        }
      }
    }
  }
  puts "removing [dict size $stranded] placement buffers on the nets of $pattern"
  if {[dict size $stranded] > 0} {
    remove_buffers {*}[dict keys $stranded]
  }

}
proc gather_unit {pattern left bottom right top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  remove_unit_buffers $pattern

  # Scale the unit's placement into the box
  lassign [unit_cells $pattern] members area
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach inst $members {
    lassign [$inst getLocation] x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  set row [expr {round(0.27 * $dbu)}]
  set width [expr {$right - $left - 2 * $dbu}]
  set span [expr {$top - $bottom - $row}]
  foreach inst $members {
    lassign [$inst getLocation] x y
    set x [expr {$left + int(($x - $x0) / double(max(1, $x1 - $x0)) * $width)}]
    set y [expr {$bottom + int(($y - $y0) / double(max(1, $y1 - $y0)) * $span)}]
    $inst setLocation $x $y
  }
  puts [format "gathered %d cells of %s (%.1f um2) in %.3f %.3f %.3f %.3f" [llength $members] $pattern \
    [expr {$area / $dbu / $dbu}] [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
    [expr {$right / double($dbu)}] [expr {$top / double($dbu)}]]
}


# Lay a unit's cells into a chain of boxes at a given fill
# Where the box is a narrow channel, scaling the unit's spread into it stacks its cells (the query
# router's 2,587 cells scaled into a 6.8 um wide channel left 139 that the detailed placer could not
# place, DPL-0036). Here the cells, in the order of their placed height and then width, fill the boxes
# one after the other, each in squares of its short side along its long one (boxes given as
# {x0 y0 x1 y1} in dbu, run from x0 or y0 up), and each square row by row with room between cells.
proc fill_unit {pattern boxes fill} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  remove_unit_buffers $pattern
  set core [$block getCoreArea]
  set row [expr {round(0.27 * $dbu)}]
  set site [expr {round(0.054 * $dbu)}]
  lassign [unit_cells $pattern] members area
  set order [lsort -integer -index 1 [lsort -integer -index 2 [lmap inst $members {
    list $inst {*}[$inst getLocation]
  }]]]

  # The rows of each square, in order
  set strips {}
  set capacity 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set side [expr {min($x1 - $x0, $y1 - $y0)}]
    set along_y [expr {$y1 - $y0 > $x1 - $x0}]
    set length [expr {$along_y ? $y1 - $y0 : $x1 - $x0}]
    for {set start 0} {$start + $row <= $length} {incr start $side} {
      set sx0 [expr {$along_y ? $x0 : $x0 + $start}]
      set sx1 [expr {$along_y ? $x1 : min($x1, $x0 + $start + $side)}]
      set sy0 [expr {$along_y ? $y0 + $start : $y0}]
      set sy1 [expr {$along_y ? min($y1, $y0 + $start + $side) : $y1}]
      set first [expr {[$core yMin] + (($sy0 - [$core yMin] + $row - 1) / $row) * $row}]
      for {set y $first} {$y + $row <= $sy1} {incr y $row} {
        lappend strips [list $sx0 $sx1 $y]
        set capacity [expr {$capacity + ($sx1 - $sx0) * $fill}]
      }
    }
  }

  # Lay the cells
  set strip 0
  set used 0
  foreach entry $order {
    set inst [lindex $entry 0]
    set width [expr {[[$inst getMaster] getWidth] + 2 * $site}]
    while {$strip < [llength $strips] && $used + $width > ([lindex $strips $strip 1] - [lindex $strips $strip 0]) * $fill} {
      incr strip
      set used 0
    }
    if {$strip >= [llength $strips]} {
      error [format "fill_unit: the boxes for %s hold %.1f um2 at a fill of %.2f, short of its %.1f um2 and spacing" \
        $pattern [expr {$capacity / double($dbu) * $row / $dbu}] $fill [expr {$area / $dbu / $dbu}]]
    }
    lassign [lindex $strips $strip] sx0 sx1 y
    set x [expr {$sx0 + int($used / $fill)}]
    $inst setLocation [expr {($x / $site) * $site}] $y
    set used [expr {$used + $width}]
  }
  puts [format "laid %d cells of %s (%.1f um2) into %d rows of %d boxes, the last at row %d" [llength $members] $pattern \
    [expr {$area / $dbu / $dbu}] [llength $strips] [llength $boxes] $strip]
}

if {[llength $::env(BLOCKS)] > 0} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set core [$block getCoreArea]
  set row [expr {round(0.27 * $dbu)}]

  # Gather the result merge at the hub's north end
  # The merge grants, selects and pops its four result buffers in one cycle. Left to the placer, each
  # buffer stood beside its tile's pins and the arbiter between them, and the loop ran over the channels
  # (route-3: -134 ps at SS from tile 3's occupancy to the merged result). Gathered in the hub, only the
  # tiles' registered results and the buffers' registered credits cross the channels. The box holds three
  # times the merge's cell area. Its top leaves the hub's north end, where the row channel's buses turn
  # into the hub, to their wires: with the merge packed against it, global routing overflowed at the
  # channel's mouth.
  set left [expr {[[[$block findInst u_tile3] getBBox] xMax] + $halo}]
  set right [$core xMax]
  set top [expr {[[[$block findInst u_tile3] getBBox] yMax] - 12 * $dbu}]
  set area [lindex [unit_cells u_result_merge/*] 1]
  set height [expr {(int(3.0 * $area / ($right - $left)) / $row + 1) * $row}]
  gather_unit u_result_merge/* $left [expr {$top - $height}] $right $top

  # Gather the query router in the channel between the transform and tile 2
  # The router takes a query from its input buffer's head, picks the tile by quadrant and credit, pops
  # the buffer and loads the tile's query register, all in one cycle. Left to the placer, its input
  # buffer stood in this channel, beside the transform's query pins, while its decision logic and its
  # tile registers stood in three channels, each beside a tile's pins; the loop from the buffer's read
  # pointer to its occupancy read -44.8 ps at global route on the trial of the flow of commit 55aadfa.
  # Gathered beside its input, only the router's registered queries and the tiles' registered credits
  # cross the channels, and each has 0.8 of the period between its registers and a tile's pin (the
  # tile's port budget). The channel holds the router at under half its area with the cells' spacing, so
  # the router runs on into the row channel over tile 2, towards the other tiles.
  set left [expr {[[[$block findInst u_transform] getBBox] xMax] + $halo}]
  set right [expr {[[[$block findInst u_tile2] getBBox] xMin] - $halo}]
  set row_bottom [expr {[[[$block findInst u_tile2] getBBox] yMax] + $halo}]
  set row_top [expr {[[[$block findInst u_tile0] getBBox] yMin] - $halo}]
  set east [expr {[[[$block findInst u_tile2] getBBox] xMax]}]
  fill_unit u_query_router/* [list [list $left [$core yMin] $right $row_top] [list $right $row_bottom $east $row_top]] 0.45
}

# Branch the nets that several partitions read from a trunk
# The fill distributor's address and data go to the four tiles and the transform on one net each, and
# the core reset to all five. The buffer tree ran in series through the partitions' pins: on gather-4
# the path from the distributor in the hub to tile 0 went by way of tile 2's and the transform's pins
# at the south channels' mid-height, about 700 um of wire and 20 buffers against 400 um by the row
# channel (-8.1 ps at detailed routing, -148.3 ps after the ECO's reroute), and the hold buffer for
# tile 3's short path stood in the shared stem. A branch of its own for each partition beside the
# driver took four wires a bit along the row channel, and the global route still had overflow after
# 26 of its extra iterations, when it was stopped.
# Placement's buffers on these nets go first, as on the result merge's nets above.
if {[llength $::env(BLOCKS)] > 0} {
  # The partition that a pin belongs to, or "" for a top-level cell
  proc pin_partition {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && ![string match fake* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    return ""
  }
  # The partitions that a net reaches through placement's buffers
  proc reached_partitions {net seen_name} {
    upvar $seen_name seen
    set found {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set partition [pin_partition $iterm]
      if {$partition ne ""} {
        lappend found $partition
        continue
      }
      set inst [$iterm getInst]
      if {[string match place* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
        dict set seen [$inst getName] 1
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend found {*}[reached_partitions $output seen]
        }
      }
    }
    return [lsort -unique $found]
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Remove placement's buffers on the nets that reach two partitions or more
  set stranded [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    # Start at a net driven by a cell that is not one of placement's buffers
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match place* [$driver getName]] || [[$driver getMaster] isBlock]} {
      continue
    }
    set seen [dict create]
    if {[llength [reached_partitions $net seen]] >= 2} {
      dict for {name _} $seen {
        dict set stranded $name 1
      }
    }
  }
  puts "removing [dict size $stranded] placement buffers on nets that reach two partitions or more"
  if {[dict size $stranded] > 0} {
    remove_buffers {*}[dict keys $stranded]
  }

  # Branch each such net from a trunk along the row channel
  # A partition's pins face a channel, so its branch leaves the row channel's centre line at that
  # channel (the pin's edge plus half a channel). Branches within 80 um of the driver leave beside it.
  # The trunk visits the branch points nearest first, one buffer at each, and each buffer drives its
  # branch's pins and the rest of the trunk, so the row channel carries one wire a bit.
  set row_y [expr {([[[$block findInst u_tile2] getBBox] yMax] + [[[$block findInst u_tile0] getBBox] yMin]) / 2}]
  set half_channel [expr {round($::env(CHANNEL_UM) / 2.0 * $dbu)}]
  set near [expr {80 * $dbu}]
  set split_nets 0
  set branches 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set partition [pin_partition $iterm]
        if {$partition ne ""} {
          dict lappend groups $partition $iterm
        }
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock] || [dict size $groups] < 2} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y

    # Find each branch point, and join the partitions that share one
    set points [dict create]
    dict for {partition iterms} $groups {
      set box [[$block findInst $partition] getBBox]
      set pin_x 0
      set pin_y 0
      foreach iterm $iterms {
        set pin_box [$iterm getBBox]
        incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / [llength $iterms]}]
        incr pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 / [llength $iterms]}]
      }
      if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) < $near} {
        set point [list $driver_x $driver_y]
      } elseif {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set point [list [expr {[$box xMin] - $half_channel}] $row_y]
      } else {
        set point [list [expr {[$box xMax] + $half_channel}] $row_y]
      }
      foreach iterm $iterms {
        dict lappend points $point [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set order [lsort -real -index 0 [lmap {point pins} $points {
      list [expr {abs([lindex $point 0] - $driver_x) + abs([lindex $point 1] - $driver_y)}] $point
    }]]

    # Insert the trunk's buffers, each taking the pins of its branch point and of those beyond
    set remaining {}
    foreach entry $order {
      lappend remaining {*}[dict get $points [lindex $entry 1]]
    }
    set driver_pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set net_name [get_full_name [get_nets -of_objects $driver_pin]]
    set index 0
    foreach entry $order {
      lassign [lindex $entry 1] x y
      insert_buffer -buffer_cell $::env(BUFFER_CELL) -net $net_name -load_pins $remaining \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name trunk_${split_nets}_$index -net_name trunk_net_${split_nets}_$index
      set net_name [get_full_name [get_nets -of_objects [lindex $remaining 0]]]
      set remaining [lrange $remaining [llength [dict get $points [lindex $entry 1]]] end]
      incr branches
      incr index
    }
    incr split_nets
  }
  puts "branched $split_nets nets from trunks with $branches branch points"
  global_connect
}

write_db $::env(BUILD_DIR)/3_1_global.odb
