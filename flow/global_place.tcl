# Global placement
source flow/load.tcl
load_design $::env(BUILD_DIR)/2_floorplan.odb $::env(FUNC_SDC)

# Place timing-driven
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Connect the supplies of the buffers that timing-driven placement added
global_connect

# Gather the result merge at the hub's north end
# The merge grants, selects and pops its four result buffers in one cycle. Left to the placer, each buffer
# stood beside its tile's pins and the arbiter between them, and the loop ran over the channels (route-3:
# -134 ps at SS from tile 3's occupancy to the merged result). Gathered in the hub, only the tiles'
# registered results and the buffers' registered credits cross the channels. The merge's cells keep their
# relative order, scaled into a box of three times their area, and the detailed placer legalizes them there.
# A fence (an exclusive region and group) failed twice: global placement counted every partition as
# fixed area inside it and diverged (GPL-0304), and the detailed placer crashed in its group placement.
if {[llength $::env(BLOCKS)] > 0} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set core [$block getCoreArea]
  set left [expr {[[[$block findInst u_tile3] getBBox] xMax] + $halo}]
  set right [$core xMax]
  # Leave the hub's north end, where the row channel's buses turn into the hub, to their wires: with the
  # merge packed against it, global routing overflowed at the channel's mouth.
  set top [expr {[[[$block findInst u_tile3] getBBox] yMax] - 12 * $dbu}]

  # Remove the buffers that placement added on the merge's nets
  # Timing-driven placement buffers long nets at the top level, and such buffers left behind would draw
  # the gathered merge's nets back to where its cells stood (a chain out to tile 2's channel and back
  # on the merged result's path). Placement's repair buffers them again from the new places.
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
          if {[string match u_result_merge/* $neighbour] || [dict exists $stranded $neighbour]} {
            dict set stranded $name 1
            set grown 1
          }
        }
      }
    }
  }
  puts "removing [dict size $stranded] placement buffers on the result merge's nets"
  if {[dict size $stranded] > 0} {
    remove_buffers {*}[dict keys $stranded]
  }

  # Size the box for three times the merge's cell area
  set members {}
  set area 0
  foreach inst [$block getInsts] {
    if {[string match u_result_merge/* [$inst getName]]} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set row [expr {round(0.27 * $dbu)}]
  set height [expr {(int(3.0 * $area / ($right - $left)) / $row + 1) * $row}]
  set bottom [expr {$top - $height}]

  # Scale the merge's placement into the box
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
  set width [expr {$right - $left - 2 * $dbu}]
  set span [expr {$height - $row}]
  foreach inst $members {
    lassign [$inst getLocation] x y
    set x [expr {$left + int(($x - $x0) / double(max(1, $x1 - $x0)) * $width)}]
    set y [expr {$bottom + int(($y - $y0) / double(max(1, $y1 - $y0)) * $span)}]
    $inst setLocation $x $y
  }
  puts [format "gathered %d cells of the result merge (%.1f um2) in %.3f %.3f %.3f %.3f" [llength $members] \
    [expr {$area / $dbu / $dbu}] [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
    [expr {$right / double($dbu)}] [expr {$top / double($dbu)}]]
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
