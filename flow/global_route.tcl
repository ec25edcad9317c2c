# Global routing
source flow/load.tcl
source flow/report.tcl
source flow/hold.tcl
source flow/repeaters.tcl
set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/4_cts.odb $::env(FUNC_SDC)
set reports $::env(BUILD_DIR)/reports

# Set the routing layers
source flow/routing_layers.tcl

# Leave more of M2 to pin access
# On the tile's first detailed route, two thirds of the 12,338 first-pass violations were on M2
# (end-of-line keep-out, shorts and spacing), with M2 only 38% used on the global route.
set_global_routing_layer_adjustment M2 0.45

# Route globally
global_route -congestion_iterations 100 -congestion_report_file $reports/5_route_congestion.rpt -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage 5_1_global_route

# Repair on global-route parasitics
# In incremental mode the router reroutes each repaired net as it goes. That stopped once on the tile with
# GRT-0183 (heap underflow during 3D maze routing) on a signal net, in a rebuild whose tree differed from
# a passing one only in the order of its port branches. The Makefile then runs this stage again with
# GRT_REPAIR_STATIC set. The resizer reroutes the nets it changes whenever it reads global-route
# parasitics (the same stop came again without incremental mode), so then the repairs read placement
# estimates, and the design is routed again as a whole afterwards.
set static_repair [expr {[info exists ::env(GRT_REPAIR_STATIC)] && $::env(GRT_REPAIR_STATIC)}]
if {$static_repair} {
  puts "Repairing on placement estimates"
  estimate_parasitics -placement
} else {
  global_route -start_incremental
}
set repeaters [cell_names]
repair_design -slew_margin 20 -max_wire_length $::repeater_spacing_um
size_repeaters $repeaters 90.0
repair_design -slew_margin 20 -max_wire_length $::repeater_spacing_um
size_repeaters $repeaters 90.0
repair_timing -setup -setup_margin 0 -repair_tns 100
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
# Hold repair keeps 20 ps of setup slack, as at the clock stage: without it, route-4's tile got an HB4
# (129 ps at SS) on every query input and read -27.1 ps of setup here.
repair_timing -hold -hold_margin 10 -setup_margin 20
set_dont_use $delay_cells
mend_hold 10 25 grt
global_connect

# Legalize the repairs
# Retry without the cell padding where a thousand hold buffers crowd the port registers too densely for it.
set_placement_padding -global -left 1 -right 1
if {[catch {detailed_placement} message]} {
  puts "Legalizing without padding: $message"
  set_placement_padding -global -left 0 -right 0
  detailed_placement
}
if {$static_repair} {
  puts "Routing the repaired design again as a whole"
  global_route -congestion_iterations 100 -congestion_report_file $reports/5_route_congestion_repair.rpt
} else {
  global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repair.rpt
}
estimate_parasitics -global_routing
report_stage 5_2_global_repair

# Check antennas
# The kit's technology LEF has no antenna rules, and the kit no diode, so any finding stops the run.
set antennas [check_antennas -report_file $reports/5_route_antennas.rpt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules"
}

write_db $::env(BUILD_DIR)/5_1_grt.odb
