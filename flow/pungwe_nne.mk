# Top level settings

DESIGN := pungwe_nne
RTL_FILES := $(RTL_COMMON) $(call rtl_sources,tile) $(call rtl_sources,transform) $(call rtl_sources,top)
MACROS := fakeregfile_64x64
BLOCKS := search_tile pose_transform
# The partitions' RTL names their own macros, which synthesis reads as black boxes.
BLOCK_MACROS := fakeram7_128x64 fakeram_256x128 fakeram7_64x28 fakeram7_64x256

# synthesis
# The pin clears the reset synchronizers' second stages asynchronously, so synthesis may map them to
# DFFASRHQNx1, the kit's only flop with a clear. The rest of the flow keeps it out of repair.
SYNTH_DONT_USE_CELLS := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE_CELLS))

# floorplan
CHANNEL_UM := 10.8
HUB_WIDTH_UM := 30.24
# West of the transform, the core margin, 3.4 um of rows for the points' port buffers, and the halo
PORT_STRIP_UM := 7.56
MACRO_HALO := 2.0

# power grid and routing
TOP_LAYER := M7

# placement
PLACE_DENSITY := 0.60

# scan
# Synchronizer first stages stay off the chains.
SCAN_CHAINS := clk:10 fabric_clk:11
SCAN_SKIP := *first_stage*
# The reset synchronizers' cleared second stages join the chains after stitching.
SCAN_EXTRA := flow/reset_scan.py

# ECO
# Rounds of repair and routing on the routed database. With the tree builder's tree over the whole die,
# each reroute moved the clock's arrivals and a second and third round repaired what the first left.
# With the trunk along the channels no clock wire is split in a later round, and on trunk-4 the later
# rounds took the result merge's worst path from -6.9 to -72.2 and -134.8 ps of setup at SS while
# cutting the flow's slew misses from 51 to 22 and 11, so the top takes one round, as the partitions do.
ECO_ROUNDS := 1
# The top's ECO repairs hold to 15 ps, since its reroute moved hold at FF by up to 16 ps (trial branch-2).
ECO_HOLD_MARGIN := 15
