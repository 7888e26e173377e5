include = "signoff/kvc_part.limits.toml"
design = "designs/kvc_part_n2.json"

# The two-rotator partition's build folder (make n2-part-gds)
[vars]
part = "build/kvc_part_n2"

[files]
synth = "$part/synth/kvc_part_n2.v"
def = "$part/final.def"
gds = "$part/final.gds"

# Partition port budgets from the bus plan, section Port budgets, with the minimum input delays of
# its section Minimum input delays, as for the four-rotator partition; the top's limits bind the
# top's own ports
[[timing.port]]
name = "append_in_*"
modes = ["shift"]
input_ns = [0.02, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "stream_in_*"
modes = ["shift"]
input_ns = [0.02, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "append_in_*"
modes = ["func"]
input_ns = [0.02, 0.509]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "stream_in_*"
modes = ["func"]
input_ns = [0.02, 0.509]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "broadcast_in_*"
modes = ["func"]
input_ns = [0.0, 0.659]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "notify_in_*"
modes = ["func"]
input_ns = [0.0, 0.659]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "append_out_*"
modes = ["func"]
output_ns = [0.0, 0.609]
load_ff = 10

[[timing.port]]
name = "stream_out_*"
modes = ["func"]
output_ns = [0.0, 0.609]
load_ff = 10

[[timing.port]]
name = "broadcast_out_*"
modes = ["func"]
output_ns = [0.0, 0.1]
load_ff = 10

[[timing.port]]
name = "notify_out_*"
modes = ["func"]
output_ns = [0.0, 0.1]
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.454]
output_ns = [0.0, 0.454]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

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

# Targets of the 1.1 GHz grade: setup met at the 909 ps period, and power no more than the
# four-rotator partition may take, release 1.1's 55.0 mW plus 15% (an estimate on the
# typical-only SRAM views)
[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 63.3

# Outline at the derivative's RTL freeze (commit 76d2493): 115.776 x 210.6 um at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 24383

# The four-rotator rewrite order planted at two rotators: the bench must catch it
[[fault]]
patch = "tests/cases/faults/n2_ascending_rewrite.patch"
fails = "bench:run/test=rotation"
