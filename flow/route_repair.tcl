# Route repair
source flow/load.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/5_route.odb $::env(FUNC_SDC)
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
source flow/routing_layers.tcl

# Read the nets that detailed routing left in violation
# The router's last report names each violation's nets; a short against a macro's blockage, which its
# own passes do not clear, goes once the net is routed again from its guides.
set nets [dict create]
set report [open $reports/5_route_drc.rpt]
foreach line [split [read $report] "\n"] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {"\\" ""} $name]]
    }
    if {$net eq "NULL"} {
      error "the route report names net $name, which the database does not have"
    }
    dict set nets [$net getName] $net
  }
}
close $report
puts "nets left in violation by detailed routing: [dict size $nets]"

# Route those nets again
if {[dict size $nets] > 0} {
  dict for {name net} $nets {
    puts "  rerouting $name"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1
}
set violations [drt::detailed_route_num_drvs]
puts "Route repair: $violations violations"
write_db $::env(BUILD_DIR)/5_2_route.odb

# Add the repair's figure
set summary [open $reports/5_route_summary.rpt a]
puts $summary "violations after route repair $violations"
close $summary
