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
# Rounds of repair and routing on the routed database. On trunk-4, when the ECO still timed its new nets
# with no wire, later rounds took the result merge's worst path from -6.9 to -72.2 and -134.8 ps. With the
# changed nets estimated from placement, trial router-2's second round took setup from -6.8 to +0.7 ps
# and the slew pins from 2 to none, so the top takes two.
ECO_ROUNDS := 2
# The top's ECO repairs hold to 15 ps, since its reroute moved hold at FF by up to 16 ps (trial branch-2).
ECO_HOLD_MARGIN := 15
# The hold mend routes every signal net again, which left route-5 one pin at 154.0 ps, so the top mends
# slew once more (flow/slew.tcl) before its fill.
FINISH_FROM := 5_5_slew
