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
}
report_stage 5_4_hold
set summary [open $reports/5_4_hold_summary.rpt a]
puts $summary "hold mend [llength $changed] delay cells, [dict size $nets] nets routed again, $violations violations"
close $summary
