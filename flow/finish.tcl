# Fill and final database
source flow/load.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/$::env(FINISH_FROM).odb $::env(FUNC_SDC)
set vt $::env(FLOP_VT_TAG)

# Fill the rows
# Plain fillers only, because decap cells placed after routing can break spacing to the wires.
# Each flavour's gaps need that flavour's fillers, since the implant layers differ.
set fillers {}
foreach tag {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

# Save the database and the DEF for streaming before extraction, which drops the router's patches
write_db $::env(BUILD_DIR)/6_final.odb
write_def $::env(BUILD_DIR)/6_final.def
write_verilog $::env(BUILD_DIR)/6_final.v

# Report on extracted parasitics
read_extracted_parasitics $::env(BUILD_DIR)/6_final.spef
read_constraints_again
report_stage 6_final
