# Search tile settings

DESIGN := search_tile
RTL_FILES := $(RTL_COMMON) $(call rtl_sources,tile)
MACROS := fakeram7_128x64 fakeram_256x128 fakeram7_64x28
BLOCKS :=
BLOCK_MACROS :=

# floorplan
DIE_WIDTH := 133.92
DIE_HEIGHT := 133.92
MACRO_HALO := 2.0

# power grid and routing
TOP_LAYER := M5

# placement
PLACE_DENSITY := 0.62

# scan
SCAN_CHAINS := clk:0,1
SCAN_SKIP :=
