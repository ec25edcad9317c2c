# Hold mend on the routed database
source flow/load.tcl
source flow/report.tcl
source flow/hold.tcl
set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/5_3_route.odb $::env(FUNC_SDC)
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set_propagated_clock [all_clocks]
source flow/routing_layers.tcl

# Time the routed database
# The ECO repairs hold with the clock wires that it splits estimated from placement, and on the tile's
# route-7 the routed halves of one leaf came 58 ps late at the result sender's scan registers, which
# then missed hold by 19.9 ps at FF. Here hold is read on the ECO's extraction, and the delay cells that
# it still needs are timed with their new nets estimated from placement.
# Extraction here would drop the router's patches, and the tile's first try then read 555,617 violations
# in its detailed route, so the ECO's own extraction is read. Route repair changes only the few nets
# that it routes again, which keep their ECO parasitics.
read_spef -corner slow $::env(BUILD_DIR)/5_2_eco.spef
read_spef -corner fast $::env(BUILD_DIR)/5_2_eco.spef
read_constraints_again
est::set_parasitics_src placement

# Note each cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Put delay cells in front of the registers that miss the margin
# The incremental global route starts first, so that it routes the nets the edits make: started after
# them, it left the tile's route-9 with its 16 new nets unrouted, and sign-off read them as opens.
global_route -start_incremental
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
set added [mend_hold $hold_margin 20 mend]
set_dont_use $delay_cells

# Legalize the delay cells alone
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } elseif {![[$inst getMaster] isBlock]} {
    lappend changed $inst
  }
}
if {[llength $changed] > 0} {
  set_placement_padding -global -left 1 -right 1
  if {[catch {detailed_placement} message]} {
    puts "Legalizing without padding: $message"
    set_placement_padding -global -left 0 -right 0
    detailed_placement
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Check setup again with the delay cells where the legalizer put them
# On the tile's route-10 the legalizer moved two delay cells on query inputs 17 um from their registers,
# where the routed paths missed setup by up to 26.4 ps. Such a cell steps down in size until its register
# keeps the setup reserve again, and is removed where even the shortest one leaves less.
set sizes {}
foreach size {1 2 3 4} {
  lappend sizes [get_full_name [lindex [get_lib_cells */HB${size}xp67_ASAP7_75t_$::env(FLOP_VT_TAG)] 0]]
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
  }
}
# Estimating a net leaves its delays as they were, so time everything again
sta::delays_invalid
unset_dont_use $delay_cells
set kept {}
set removed {}
foreach inst $changed {
  set name [$inst getName]
  set load NULL
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set load [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set size [lsearch $sizes "*/[[$inst getMaster] getName]"]
  if {$load eq "NULL" || $size < 0} {
    error "hold mend: no register or delay cell size found for $name"
  }
  while {[get_property $load slack_max] < 20.0 && $size > 0} {
    incr size -1
    replace_cell [get_cells $name] [lindex $sizes $size]
  }
  set setup [get_property $load slack_max]
  if {$setup < 20.0} {
    puts [format "hold mend: %s to be removed, %.1f ps of setup left at its legal place" $name $setup]
    lappend removed $name
  } else {
    puts [format "hold mend: %s kept as %s, %.1f ps of setup" $name [lindex $sizes $size] $setup]
    lappend kept $name
  }
}
set_dont_use $delay_cells

# Take them out in the database
# remove_buffers stops on EST-0104 with the extracted and estimated parasitics mixed, and every signal net
# is routed again below, so the cell's register goes back onto the cell's input net.
foreach name $removed {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}
set changed {}
foreach name $kept {
  lappend changed [$block findInst $name]
}
global_connect
puts "delay cells added by the mend: [llength $changed]"

# Route every signal net again
# Routing the delay cells' nets and their neighbours' among the wires left in place stopped on the
# tile on DRT-1231 (u_query_queue/entries[24]/SE, whose net it had not touched), and with that cell's
# nets routed again too, the router kept 1,588 violations through its last passes. So every signal net
# loses its wires, as in the ECO, and clock nets keep theirs.
set nets [dict create]
set violations 0
if {[llength $changed] > 0} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    dict set nets [$net getName] $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/5_4_hold_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
} else {
  close [open $reports/5_4_hold_drc.rpt w]
}
puts "Hold mend: [llength $changed] delay cells, [dict size $nets] nets routed again, $violations violations"
if {$violations > 0} {
  error "hold mend left $violations routing violations"
}

# Save before extraction, which drops the router's patches
write_db $::env(BUILD_DIR)/5_4_hold.odb

# Report on extracted parasitics
if {[dict size $nets] > 0} {
  read_extracted_parasitics $::env(BUILD_DIR)/5_4_hold.spef
  read_constraints_again
}
report_stage 5_4_hold
set summary [open $reports/5_4_hold_summary.rpt a]
puts $summary "hold mend [llength $changed] delay cells, [dict size $nets] nets routed again, $violations violations"
close $summary
