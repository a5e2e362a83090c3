# doha_lkp: sign-off configuration

include = "signoff/doha_lkp.limits.toml"
design = "design.json"

[files]
synth = "build/doha_lkp/synth/doha_lkp.v"
def = "build/doha_lkp/6_final.def"
gds = "build/doha_lkp/6_final.gds"

# own behavioral models: a write replaces the word
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/doha_lkp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/doha_lkp_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement"
