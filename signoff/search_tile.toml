include = "signoff/search_tile.limits.toml"
design = "designs/search_tile.json"

[files]
synth = "build/search_tile/1_synth.v"
odb = "build/search_tile/6_final.odb"
gds = "build/search_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/port_drivers.sdc", "constraints/search_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/port_drivers.sdc", "constraints/search_tile_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched on the floorplan database"
