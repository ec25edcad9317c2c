# Partition and hand-off views
# Each corner is written in a session of its own, because with several loaded the fast view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN)
set source $::env(VIEW_SOURCE)
set views $::env(VIEW_DIR)

# Read one corner
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set libs $::env([string toupper $corner]_LIBS)
foreach block $::env(BLOCKS) {
  lappend libs build/$block/views/${block}_$corner.lib
}
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Read the mode without port drivers
# A driving cell on the clock port would be counted into every arc of the model.
if {$source eq "final"} {
  read_db $::env(BUILD_DIR)/6_final.odb
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(BUILD_DIR)/6_final.spef
} else {
  read_db $::env(BUILD_DIR)/3_place.odb
  read_sdc $::env(FUNC_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Write the timing view
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# Write the clock insertion delay
# The timing model folds the partition's tree into its arcs, so the top's tree reads the mean
# arrival at the partition's registers from here, to clock the partition's pin that much earlier.
set latency [open $views/${design}_$corner.latency w]
puts $latency [format %.1f [mean_clock_arrival clk]]
close $latency

# Write the abstract and the netlist once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
}
