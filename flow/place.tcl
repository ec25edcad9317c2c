# Repair and detailed placement
source flow/load.tcl
load_design $::env(BUILD_DIR)/3_2_scan.odb $::env(FUNC_SDC)
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Buffer ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports -buffer_cell $::env(BUFFER_CELL)
repair_design

# Repair setup
repair_timing -setup -setup_margin 0 -repair_tns 100

# Connect the supplies of new buffers
global_connect

# Legalize
# At the top, placement's repair can buffer a long net at a point over a partition, farther from the
# nearest row than the legalizer searches (27 um). Retry with the search bounded by the die alone.
set_placement_padding -global -left 1 -right 1
if {[catch {detailed_placement} message]} {
  puts "Legalizing with a wider search: $message"
  detailed_placement -max_displacement {1300 260}
}
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
puts "Placed timing at the slow corner"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
report_design_area

# Count threshold voltages
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour] && ![string match TAPCELL* $master]} {
    dict incr counts $flavour
    incr total
  }
}
dict for {flavour count} $counts {
  puts [format "%-3s VT %6d cells (%.1f%%)" $flavour $count [expr {100.0 * $count / $total}]]
}

write_db $::env(BUILD_DIR)/3_place.odb
