include = "signoff/search_tile.limits.toml"
design = "designs/search_tile.json"

[files]
synth = "build/search_tile/1_synth.v"
odb = "build/search_tile_revb/6_final.odb"
gds = "build/search_tile_revb/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/port_drivers.sdc", "eco/constraints/search_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/port_drivers.sdc", "eco/constraints/search_tile_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.v"]

# macros of the rest of the design, which the top's bench simulates around this level
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# Unread inputs
# The query link carries the whole query, whose bits 55 (last query of the segment) and 56 (outside
# the map) the top's router acts on (Pungwe-NNE specification, Query). A tile never receives a query
# outside the map and keeps no segment state, so it reads bits 54:0 only.
[[allow]]
what = "unread_input"
names = ["query_data[55]", "query_data[56]"]
reason = "query bits that only the top's router reads"

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched on the floorplan database"

# Port budgets: every port is registered inside, and the partition keeps 0.2 of
# the period between its pin and the register, so the outside gets the rest.
# Inputs that the top's registers drive hold 25 ps after the mean clock
# arrival, the least clock-to-output of those registers. The scan inputs come
# straight from the top's pins, whose minimum input delay is 0, and so does the
# reset in shift mode, through the top's test multiplexers.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.025, 0.941]
output_ns = [0.0, 0.941]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.941]
output_ns = [0.0, 0.941]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.025, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Revision B is an ECO on revision A's routed database: only cells are added, resized or swapped,
# and a few of them are moved, so the logic, the clock tree and the outline stay as revision A's.
[frozen]
start = "build/search_tile/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "revision B repairs hold and transition on revision A's routed database"

# No loss of setup against revision A's sign-off (route-12), in each mode
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.006244

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 1.341810

# At most 3% of the instances move
[[goal]]
figure = "moved_share"
value = "cells_moved / placed_cells"
max = 0.03
