include = "signoff/pose_transform.limits.toml"
design = "designs/pose_transform.json"

[files]
synth = "build/pose_transform/1_synth.v"
odb = "build/pose_transform_revb/6_final.odb"
gds = "build/pose_transform_revb/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/port_drivers.sdc", "eco/constraints/pose_transform_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/port_drivers.sdc", "eco/constraints/pose_transform_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

# macros of the rest of the design, which the top's bench simulates around this level
[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# Unread inputs
# A sensor point's bits 63:55 are reserved and ignored (Pungwe-NNE specification,
# Sensor point). The transform's fill offset is bits 7:0, and bits 11:8 select
# nothing in it (Pungwe-NNE interface, Fill address map).
[[allow]]
what = "unread_input"
names = ["point_data[55]", "point_data[56]", "point_data[57]", "point_data[58]", "point_data[59]", "point_data[60]", "point_data[61]", "point_data[62]", "point_data[63]", "fill_addr[8]", "fill_addr[9]", "fill_addr[10]", "fill_addr[11]"]
reason = "reserved point bits and fill address bits above the transform's offset"

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched on the floorplan database"

# Port budgets: every port is registered inside, and the partition keeps 0.2 of
# the period between its pin and the register, so the outside gets the rest.
# The reset pin, which also clears the port handshakes directly, keeps 0.35,
# and the entries after the first hold the other inputs to 0.2.
# Inputs that the top's registers drive hold 25 ps after the mean clock
# arrival, the least clock-to-output of those registers. The points and the
# scan inputs come straight from the top's pins, whose minimum input delay is 0,
# and so does the reset in shift mode, through the top's test multiplexers.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.025, 0.764]
output_ns = [0.0, 0.941]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "point_*"
modes = ["func"]
input_ns = [0.0, 0.941]
output_ns = [0.0, 0.941]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.025, 0.941]
output_ns = [0.0, 0.941]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "query_credit"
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

[[timing.port]]
name = "point_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Revision B is an ECO on revision A's routed database: only cells are added, resized or swapped,
# and a few of them are moved, so the logic, the clock tree and the outline stay as revision A's.
[frozen]
start = "build/pose_transform/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "revision B repairs hold and transition on revision A's routed database"

# No loss of setup against revision A's sign-off (route-8), in each mode
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.009992

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 1.489161

# At most 3% of the instances move
[[goal]]
figure = "moved_share"
value = "cells_moved / placed_cells"
max = 0.03
