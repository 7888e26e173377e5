include = "signoff/kvc_top.limits.toml"
design = "designs/kvc_top.json"
related_clocks = [["clk", "reg_clk"]]

[files]
synth = "build/kvc_top/synth.v"
def = "build/kvc_top/final.def"
gds = "build/kvc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kvc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvc_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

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
