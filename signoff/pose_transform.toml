include = "signoff/pose_transform.limits.toml"
design = "designs/pose_transform.json"

[files]
synth = "build/pose_transform/1_synth.v"
odb = "build/pose_transform/6_final.odb"
gds = "build/pose_transform/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/port_drivers.sdc", "constraints/pose_transform_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/port_drivers.sdc", "constraints/pose_transform_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched on the floorplan database"
