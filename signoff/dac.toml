include = "signoff/dac.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dac/1_synth.v"
odb = "build/dac/6_final.odb"
gds = "build/dac/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/dac.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/dac.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis"
