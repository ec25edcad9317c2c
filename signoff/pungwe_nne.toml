include = "signoff/pungwe_nne.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/pungwe_nne/1_synth.v"
odb = "build/pungwe_nne/6_final.odb"
gds = "build/pungwe_nne/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/port_drivers.sdc", "constraints/pungwe_nne_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/port_drivers.sdc", "constraints/pungwe_nne_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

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
name = "search_tile"
lef = "build/search_tile/views/search_tile.lef"
gds = "build/search_tile/6_final.gds"
lib = { slow = "build/search_tile/views/search_tile_slow.lib", fast = "build/search_tile/views/search_tile_fast.lib", typical = "build/search_tile/views/search_tile_typical.lib" }

[[macro]]
name = "pose_transform"
lef = "build/pose_transform/views/pose_transform.lef"
gds = "build/pose_transform/6_final.gds"
lib = { slow = "build/pose_transform/views/pose_transform_slow.lib", fast = "build/pose_transform/views/pose_transform_fast.lib", typical = "build/pose_transform/views/pose_transform_typical.lib" }

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each reset pin goes through a two-flop synchronizer in each clock"

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched on the floorplan database"

# Port budgets the specification leaves implicit. The handshake returns and the
# scan ports take the budget of the interface or clock they belong to, and
# shift mode keeps the functional budgets.
[[timing.port]]
name = "point_ready"
modes = ["func", "shift"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "score_ready"
modes = ["func", "shift"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = "point_*"
modes = ["shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "score_*"
modes = ["shift"]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

[[timing.port]]
name = "scan_in[11]"
modes = ["func", "shift"]
input_ns = [0.0, 1.2]

[[timing.port]]
name = "scan_out[11]"
modes = ["func", "shift"]
output_ns = [0.0, 1.2]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
