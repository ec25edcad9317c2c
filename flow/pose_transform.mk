# Transform partition settings

DESIGN := pose_transform
RTL_FILES := $(RTL_COMMON) $(call rtl_sources,transform)
MACROS := fakeram7_64x256
BLOCKS :=
BLOCK_MACROS :=

# floorplan
DIE_WIDTH := 90.72
DIE_HEIGHT := 133.92
MACRO_HALO := 2.0

# power grid and routing
TOP_LAYER := M5

# placement
PLACE_DENSITY := 0.65

# scan
SCAN_CHAINS := clk:0,1
SCAN_SKIP :=
