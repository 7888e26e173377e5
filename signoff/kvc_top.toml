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

[[macro]]
name = "kvc_part"
lef = "build/kvc_top/views/kvc_part.lef"
lib = { slow = "build/kvc_top/views/kvc_part_slow.lib", fast = "build/kvc_top/views/kvc_part_fast.lib", typical = "build/kvc_top/views/kvc_part_typical.lib" }

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
