# Sign-off configuration of the flat block; the specification's limits come from the locked file.
include = ["signoff/maardu_ecmp.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/maardu_ecmp.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The project's models replace a word on a write; the timing and layout views are the kit's.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement; the RTL ties scan_out low"
