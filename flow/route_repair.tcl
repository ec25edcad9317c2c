# Route repair
source flow/load.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/5_2_eco.odb $::env(FUNC_SDC)
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
source flow/routing_layers.tcl

# Read the nets that detailed routing left in violation
# The router's last reports, after routing and after the ECO, name each violation's nets. A short
# against a macro's blockage, which the router's own passes do not clear, goes once the net is
# routed again from its guides.
set nets [dict create]
set lines {}
foreach file [list $reports/5_route_drc.rpt $reports/5_2_eco_drc.rpt] {
  set report [open $file]
  lappend lines {*}[split [read $report] "\n"]
  close $report
}
foreach line $lines {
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
puts "nets left in violation by detailed routing: [dict size $nets]"

# Route those nets again
set violations 0
if {[dict size $nets] > 0} {
  dict for {name net} $nets {
    puts "  rerouting $name"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $reports/5_3_route_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
}
puts "Route repair: $violations violations"
write_db $::env(BUILD_DIR)/5_3_route.odb

# Add the repair's figure
set summary [open $reports/5_3_route_repair.rpt w]
puts $summary "nets routed again [dict size $nets], violations after route repair $violations"
close $summary
