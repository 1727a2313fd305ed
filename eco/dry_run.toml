include = "signoff/dac.limits.toml"
name = "dac-spare-dry-run"
design = "design.json"

[vars]
start = "build/eco_dry_run/start.odb"
result = "build/eco_dry_run/orfs/results/asap7/dac/spare/6_final"

[files]
odb = "$result.odb"
gds = "$result.gds"

[frozen]
start = "$start"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only fix connects spare cells in the routed layout and changes no cell, place, port or pin"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]
