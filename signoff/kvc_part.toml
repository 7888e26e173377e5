include = "signoff/kvc_part.limits.toml"
design = "designs/kvc_part.json"

[files]
synth = "build/kvc_part/synth.v"
def = "build/kvc_part/final.def"
gds = "build/kvc_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kvc_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvc_part_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# top-level memories, needed only to simulate the top around u_part0
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
