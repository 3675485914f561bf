include = "signoff/bfe_lane.limits.toml"
design = "designs/bfe_lane.json"
patience = 2

[files]
synth = "build/bfe_lane/1_synth.v"
odb = "build/bfe_lane/6_final.odb"
gds = "build/bfe_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bfe_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfe_lane.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched into the placed design"
