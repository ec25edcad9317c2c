# Global placement
source flow/load.tcl
load_design $::env(BUILD_DIR)/2_floorplan.odb $::env(FUNC_SDC)

# Place timing-driven
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Connect the supplies of the buffers that timing-driven placement added
global_connect

write_db $::env(BUILD_DIR)/3_1_global.odb
