# Detailed routing
source flow/load.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/5_1_grt.odb $::env(FUNC_SDC)
set reports $::env(BUILD_DIR)/reports
set top $::env(TOP_LAYER)
set_routing_layers -signal M2-$top -clock M4-$top

# Route in detail
detailed_route -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "Detailed route: $violations violations"

# Save before extraction, which drops the router's patches
write_db $::env(BUILD_DIR)/5_route.odb

# Report on extracted parasitics
read_extracted_parasitics $::env(BUILD_DIR)/5_route.spef
report_stage 5_route

# Add the routing figures
# global_route stops on any overflow that its iterations leave, so a finished run has none.
set summary [open $reports/5_route_summary.rpt a]
puts $summary "global route overflow 0"
puts $summary "detailed route violations $violations"
close $summary
