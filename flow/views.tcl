# Early partition views for the top
# Each corner is written in a session of its own, because with both loaded the fast view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN)
set views $::env(BUILD_DIR)/views

# Read one corner
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set libs $::env([string toupper $corner]_LIBS)
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/3_place.odb

# Read the mode without port drivers
# A driving cell on the clock port would be counted into every arc of the model.
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Write the views
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
