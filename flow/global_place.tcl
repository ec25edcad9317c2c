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

write_db $::env(BUILD_DIR)/3_1_global.odb
