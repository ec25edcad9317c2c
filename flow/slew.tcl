# Slew mend on the hold mend's routed database (the top)
# The hold mend routes every signal net again, and the top's route-5 then kept one pin over the 150 ps
# limit (trunk_34_36340/A at 154.0 ps, behind a BUFx3 of the fill trunk in RVT driving 24 fF). This stage
# mends such drivers in place (flow/slew_mend.tcl) and routes only the nets that it changed. With no pin
# over the limit it changes nothing and routes nothing.
source flow/load.tcl
source flow/report.tcl
source flow/slew_mend.tcl
set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/5_4_hold.odb $::env(FUNC_SDC)
set reports $::env(BUILD_DIR)/reports
set_propagated_clock [all_clocks]
source flow/routing_layers.tcl

# Read the hold mend's extraction
read_spef -corner slow $::env(BUILD_DIR)/5_4_hold.spef
read_spef -corner fast $::env(BUILD_DIR)/5_4_hold.spef
read_constraints_again
est::set_parasitics_src placement

# Mend target
# The SDC sets 150 ps on signal nets. The mend takes every net over 10 ps lower, because a net that it
# changes is routed again and can come out longer than its estimate, and sign-off extracts the layout
# itself: route-5's first mend, which took only the pins over the limit, left one at 149.5 ps.
set limit 150.0
set target [expr {$limit - 10.0}]
set before [cell_places]
set drivers [slew_drivers $target]
lassign [swap_slew_drivers $drivers $target] swapped swapped_cells
check_swapped_wires $swapped_cells
global_route -start_incremental
lassign [mend_slew_drivers $drivers $target] sized inserted left
lassign [route_mended_cells $before $reports/5_5_slew_drc.rpt] placed routed violations
check_swapped_wires $swapped_cells

# Save before extraction, which drops the router's patches
write_db $::env(BUILD_DIR)/5_5_slew.odb

# Report on extracted parasitics
if {$routed > 0} {
  read_extracted_parasitics $::env(BUILD_DIR)/5_5_slew.spef
  read_constraints_again
}
report_stage 5_5_slew
set summary [open $reports/5_5_slew_summary.rpt a]
puts $summary "slew mend $swapped flavour swaps, $sized size steps, $inserted buffers, $routed nets routed again, $violations violations"
if {[llength $left] > 0} {
  puts $summary "left over the target on their estimates: [join $left {, }]"
}
close $summary
