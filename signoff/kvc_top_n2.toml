include = "signoff/kvc_top.limits.toml"
design = "designs/kvc_top_n2.json"
related_clocks = [["clk", "reg_clk"]]

# The two-rotator top's build folder (make n2-top-gds)
[vars]
top = "build/kvc_top_n2"

[files]
synth = "$top/synth.v"
def = "$top/final.def"
gds = "$top/final.gds"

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

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
to = ["u_reset_sync.u_core_sync.first_stage", "u_reset_sync.u_reg_sync.first_stage"]
reason = "asynchronous core and register-port resets, each into its two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[macro]]
name = "kvc_part_n2"
lef = "$top/views/kvc_part_n2.lef"
lib = { slow = "$top/views/kvc_part_n2_slow.lib", fast = "$top/views/kvc_part_n2_fast.lib", typical = "$top/views/kvc_part_n2_typical.lib" }
gds = "$top/views/kvc_part_n2.gds"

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

# Supply bumps of the power plan: 16 um pads in a 32.4 um grid, VDD and VSS in turn, each fed at
# four points on the M9 strap under it. The lists are copied from the sources.toml that the power
# plan writes, and make n2-top-bumps-check compares the two.
[power]
sources.VDD = [
  ["M9", 21.200, 12.360], ["M9", 21.200, 16.360], ["M9", 21.200, 20.360], ["M9", 21.200, 24.360],
  ["M9", 86.000, 12.360], ["M9", 86.000, 16.360], ["M9", 86.000, 20.360], ["M9", 86.000, 24.360],
  ["M9", 150.800, 12.360], ["M9", 150.800, 16.360], ["M9", 150.800, 20.360], ["M9", 150.800, 24.360],
  ["M9", 215.600, 12.360], ["M9", 215.600, 16.360], ["M9", 215.600, 20.360], ["M9", 215.600, 24.360],
  ["M9", 280.400, 12.360], ["M9", 280.400, 16.360], ["M9", 280.400, 20.360], ["M9", 280.400, 24.360],
  ["M9", 345.200, 12.360], ["M9", 345.200, 16.360], ["M9", 345.200, 20.360], ["M9", 345.200, 24.360],
  ["M9", 410.000, 12.360], ["M9", 410.000, 16.360], ["M9", 410.000, 20.360], ["M9", 410.000, 24.360],
  ["M9", 474.800, 12.360], ["M9", 474.800, 16.360], ["M9", 474.800, 20.360], ["M9", 474.800, 24.360],
  ["M9", 539.600, 12.360], ["M9", 539.600, 16.360], ["M9", 539.600, 20.360], ["M9", 539.600, 24.360],
  ["M9", 604.400, 12.360], ["M9", 604.400, 16.360], ["M9", 604.400, 20.360], ["M9", 604.400, 24.360],
  ["M9", 669.200, 12.360], ["M9", 669.200, 16.360], ["M9", 669.200, 20.360], ["M9", 669.200, 24.360],
  ["M9", 53.600, 44.760], ["M9", 53.600, 48.760], ["M9", 53.600, 52.760], ["M9", 53.600, 56.760],
  ["M9", 118.400, 44.760], ["M9", 118.400, 48.760], ["M9", 118.400, 52.760], ["M9", 118.400, 56.760],
  ["M9", 183.200, 44.760], ["M9", 183.200, 48.760], ["M9", 183.200, 52.760], ["M9", 183.200, 56.760],
  ["M9", 248.000, 44.760], ["M9", 248.000, 48.760], ["M9", 248.000, 52.760], ["M9", 248.000, 56.760],
  ["M9", 312.800, 44.760], ["M9", 312.800, 48.760], ["M9", 312.800, 52.760], ["M9", 312.800, 56.760],
  ["M9", 377.600, 44.760], ["M9", 377.600, 48.760], ["M9", 377.600, 52.760], ["M9", 377.600, 56.760],
  ["M9", 442.400, 44.760], ["M9", 442.400, 48.760], ["M9", 442.400, 52.760], ["M9", 442.400, 56.760],
  ["M9", 507.200, 44.760], ["M9", 507.200, 48.760], ["M9", 507.200, 52.760], ["M9", 507.200, 56.760],
  ["M9", 572.000, 44.760], ["M9", 572.000, 48.760], ["M9", 572.000, 52.760], ["M9", 572.000, 56.760],
  ["M9", 636.800, 44.760], ["M9", 636.800, 48.760], ["M9", 636.800, 52.760], ["M9", 636.800, 56.760],
  ["M9", 21.200, 77.160], ["M9", 21.200, 81.160], ["M9", 21.200, 85.160], ["M9", 21.200, 89.160],
  ["M9", 86.000, 77.160], ["M9", 86.000, 81.160], ["M9", 86.000, 85.160], ["M9", 86.000, 89.160],
  ["M9", 150.800, 77.160], ["M9", 150.800, 81.160], ["M9", 150.800, 85.160], ["M9", 150.800, 89.160],
  ["M9", 215.600, 77.160], ["M9", 215.600, 81.160], ["M9", 215.600, 85.160], ["M9", 215.600, 89.160],
  ["M9", 280.400, 77.160], ["M9", 280.400, 81.160], ["M9", 280.400, 85.160], ["M9", 280.400, 89.160],
  ["M9", 345.200, 77.160], ["M9", 345.200, 81.160], ["M9", 345.200, 85.160], ["M9", 345.200, 89.160],
  ["M9", 410.000, 77.160], ["M9", 410.000, 81.160], ["M9", 410.000, 85.160], ["M9", 410.000, 89.160],
  ["M9", 474.800, 77.160], ["M9", 474.800, 81.160], ["M9", 474.800, 85.160], ["M9", 474.800, 89.160],
  ["M9", 539.600, 77.160], ["M9", 539.600, 81.160], ["M9", 539.600, 85.160], ["M9", 539.600, 89.160],
  ["M9", 604.400, 77.160], ["M9", 604.400, 81.160], ["M9", 604.400, 85.160], ["M9", 604.400, 89.160],
  ["M9", 669.200, 77.160], ["M9", 669.200, 81.160], ["M9", 669.200, 85.160], ["M9", 669.200, 89.160],
  ["M9", 53.600, 109.560], ["M9", 53.600, 113.560], ["M9", 53.600, 117.560], ["M9", 53.600, 121.560],
  ["M9", 118.400, 109.560], ["M9", 118.400, 113.560], ["M9", 118.400, 117.560], ["M9", 118.400, 121.560],
  ["M9", 183.200, 109.560], ["M9", 183.200, 113.560], ["M9", 183.200, 117.560], ["M9", 183.200, 121.560],
  ["M9", 248.000, 109.560], ["M9", 248.000, 113.560], ["M9", 248.000, 117.560], ["M9", 248.000, 121.560],
  ["M9", 312.800, 109.560], ["M9", 312.800, 113.560], ["M9", 312.800, 117.560], ["M9", 312.800, 121.560],
  ["M9", 377.600, 109.560], ["M9", 377.600, 113.560], ["M9", 377.600, 117.560], ["M9", 377.600, 121.560],
  ["M9", 442.400, 109.560], ["M9", 442.400, 113.560], ["M9", 442.400, 117.560], ["M9", 442.400, 121.560],
  ["M9", 507.200, 109.560], ["M9", 507.200, 113.560], ["M9", 507.200, 117.560], ["M9", 507.200, 121.560],
  ["M9", 572.000, 109.560], ["M9", 572.000, 113.560], ["M9", 572.000, 117.560], ["M9", 572.000, 121.560],
  ["M9", 636.800, 109.560], ["M9", 636.800, 113.560], ["M9", 636.800, 117.560], ["M9", 636.800, 121.560],
  ["M9", 21.200, 141.960], ["M9", 21.200, 145.960], ["M9", 21.200, 149.960], ["M9", 21.200, 153.960],
  ["M9", 86.000, 141.960], ["M9", 86.000, 145.960], ["M9", 86.000, 149.960], ["M9", 86.000, 153.960],
  ["M9", 150.800, 141.960], ["M9", 150.800, 145.960], ["M9", 150.800, 149.960], ["M9", 150.800, 153.960],
  ["M9", 215.600, 141.960], ["M9", 215.600, 145.960], ["M9", 215.600, 149.960], ["M9", 215.600, 153.960],
  ["M9", 280.400, 141.960], ["M9", 280.400, 145.960], ["M9", 280.400, 149.960], ["M9", 280.400, 153.960],
  ["M9", 345.200, 141.960], ["M9", 345.200, 145.960], ["M9", 345.200, 149.960], ["M9", 345.200, 153.960],
  ["M9", 410.000, 141.960], ["M9", 410.000, 145.960], ["M9", 410.000, 149.960], ["M9", 410.000, 153.960],
  ["M9", 474.800, 141.960], ["M9", 474.800, 145.960], ["M9", 474.800, 149.960], ["M9", 474.800, 153.960],
  ["M9", 539.600, 141.960], ["M9", 539.600, 145.960], ["M9", 539.600, 149.960], ["M9", 539.600, 153.960],
  ["M9", 604.400, 141.960], ["M9", 604.400, 145.960], ["M9", 604.400, 149.960], ["M9", 604.400, 153.960],
  ["M9", 669.200, 141.960], ["M9", 669.200, 145.960], ["M9", 669.200, 149.960], ["M9", 669.200, 153.960],
  ["M9", 53.600, 174.360], ["M9", 53.600, 178.360], ["M9", 53.600, 182.360], ["M9", 53.600, 186.360],
  ["M9", 118.400, 174.360], ["M9", 118.400, 178.360], ["M9", 118.400, 182.360], ["M9", 118.400, 186.360],
  ["M9", 183.200, 174.360], ["M9", 183.200, 178.360], ["M9", 183.200, 182.360], ["M9", 183.200, 186.360],
  ["M9", 248.000, 174.360], ["M9", 248.000, 178.360], ["M9", 248.000, 182.360], ["M9", 248.000, 186.360],
  ["M9", 312.800, 174.360], ["M9", 312.800, 178.360], ["M9", 312.800, 182.360], ["M9", 312.800, 186.360],
  ["M9", 377.600, 174.360], ["M9", 377.600, 178.360], ["M9", 377.600, 182.360], ["M9", 377.600, 186.360],
  ["M9", 442.400, 174.360], ["M9", 442.400, 178.360], ["M9", 442.400, 182.360], ["M9", 442.400, 186.360],
  ["M9", 507.200, 174.360], ["M9", 507.200, 178.360], ["M9", 507.200, 182.360], ["M9", 507.200, 186.360],
  ["M9", 572.000, 174.360], ["M9", 572.000, 178.360], ["M9", 572.000, 182.360], ["M9", 572.000, 186.360],
  ["M9", 636.800, 174.360], ["M9", 636.800, 178.360], ["M9", 636.800, 182.360], ["M9", 636.800, 186.360],
  ["M9", 21.200, 206.760], ["M9", 21.200, 210.760], ["M9", 21.200, 214.760], ["M9", 21.200, 218.760],
  ["M9", 86.000, 206.760], ["M9", 86.000, 210.760], ["M9", 86.000, 214.760], ["M9", 86.000, 218.760],
  ["M9", 150.800, 206.760], ["M9", 150.800, 210.760], ["M9", 150.800, 214.760], ["M9", 150.800, 218.760],
  ["M9", 215.600, 206.760], ["M9", 215.600, 210.760], ["M9", 215.600, 214.760], ["M9", 215.600, 218.760],
  ["M9", 280.400, 206.760], ["M9", 280.400, 210.760], ["M9", 280.400, 214.760], ["M9", 280.400, 218.760],
  ["M9", 345.200, 206.760], ["M9", 345.200, 210.760], ["M9", 345.200, 214.760], ["M9", 345.200, 218.760],
  ["M9", 410.000, 206.760], ["M9", 410.000, 210.760], ["M9", 410.000, 214.760], ["M9", 410.000, 218.760],
  ["M9", 474.800, 206.760], ["M9", 474.800, 210.760], ["M9", 474.800, 214.760], ["M9", 474.800, 218.760],
  ["M9", 539.600, 206.760], ["M9", 539.600, 210.760], ["M9", 539.600, 214.760], ["M9", 539.600, 218.760],
  ["M9", 604.400, 206.760], ["M9", 604.400, 210.760], ["M9", 604.400, 214.760], ["M9", 604.400, 218.760],
  ["M9", 669.200, 206.760], ["M9", 669.200, 210.760], ["M9", 669.200, 214.760], ["M9", 669.200, 218.760]
]
sources.VSS = [
  ["M9", 48.200, 12.360], ["M9", 48.200, 16.360], ["M9", 48.200, 20.360], ["M9", 48.200, 24.360],
  ["M9", 113.000, 12.360], ["M9", 113.000, 16.360], ["M9", 113.000, 20.360], ["M9", 113.000, 24.360],
  ["M9", 177.800, 12.360], ["M9", 177.800, 16.360], ["M9", 177.800, 20.360], ["M9", 177.800, 24.360],
  ["M9", 242.600, 12.360], ["M9", 242.600, 16.360], ["M9", 242.600, 20.360], ["M9", 242.600, 24.360],
  ["M9", 307.400, 12.360], ["M9", 307.400, 16.360], ["M9", 307.400, 20.360], ["M9", 307.400, 24.360],
  ["M9", 372.200, 12.360], ["M9", 372.200, 16.360], ["M9", 372.200, 20.360], ["M9", 372.200, 24.360],
  ["M9", 437.000, 12.360], ["M9", 437.000, 16.360], ["M9", 437.000, 20.360], ["M9", 437.000, 24.360],
  ["M9", 501.800, 12.360], ["M9", 501.800, 16.360], ["M9", 501.800, 20.360], ["M9", 501.800, 24.360],
  ["M9", 566.600, 12.360], ["M9", 566.600, 16.360], ["M9", 566.600, 20.360], ["M9", 566.600, 24.360],
  ["M9", 631.400, 12.360], ["M9", 631.400, 16.360], ["M9", 631.400, 20.360], ["M9", 631.400, 24.360],
  ["M9", 15.800, 44.760], ["M9", 15.800, 48.760], ["M9", 15.800, 52.760], ["M9", 15.800, 56.760],
  ["M9", 80.600, 44.760], ["M9", 80.600, 48.760], ["M9", 80.600, 52.760], ["M9", 80.600, 56.760],
  ["M9", 145.400, 44.760], ["M9", 145.400, 48.760], ["M9", 145.400, 52.760], ["M9", 145.400, 56.760],
  ["M9", 210.200, 44.760], ["M9", 210.200, 48.760], ["M9", 210.200, 52.760], ["M9", 210.200, 56.760],
  ["M9", 275.000, 44.760], ["M9", 275.000, 48.760], ["M9", 275.000, 52.760], ["M9", 275.000, 56.760],
  ["M9", 339.800, 44.760], ["M9", 339.800, 48.760], ["M9", 339.800, 52.760], ["M9", 339.800, 56.760],
  ["M9", 404.600, 44.760], ["M9", 404.600, 48.760], ["M9", 404.600, 52.760], ["M9", 404.600, 56.760],
  ["M9", 469.400, 44.760], ["M9", 469.400, 48.760], ["M9", 469.400, 52.760], ["M9", 469.400, 56.760],
  ["M9", 534.200, 44.760], ["M9", 534.200, 48.760], ["M9", 534.200, 52.760], ["M9", 534.200, 56.760],
  ["M9", 599.000, 44.760], ["M9", 599.000, 48.760], ["M9", 599.000, 52.760], ["M9", 599.000, 56.760],
  ["M9", 663.800, 44.760], ["M9", 663.800, 48.760], ["M9", 663.800, 52.760], ["M9", 663.800, 56.760],
  ["M9", 48.200, 77.160], ["M9", 48.200, 81.160], ["M9", 48.200, 85.160], ["M9", 48.200, 89.160],
  ["M9", 113.000, 77.160], ["M9", 113.000, 81.160], ["M9", 113.000, 85.160], ["M9", 113.000, 89.160],
  ["M9", 177.800, 77.160], ["M9", 177.800, 81.160], ["M9", 177.800, 85.160], ["M9", 177.800, 89.160],
  ["M9", 242.600, 77.160], ["M9", 242.600, 81.160], ["M9", 242.600, 85.160], ["M9", 242.600, 89.160],
  ["M9", 307.400, 77.160], ["M9", 307.400, 81.160], ["M9", 307.400, 85.160], ["M9", 307.400, 89.160],
  ["M9", 372.200, 77.160], ["M9", 372.200, 81.160], ["M9", 372.200, 85.160], ["M9", 372.200, 89.160],
  ["M9", 437.000, 77.160], ["M9", 437.000, 81.160], ["M9", 437.000, 85.160], ["M9", 437.000, 89.160],
  ["M9", 501.800, 77.160], ["M9", 501.800, 81.160], ["M9", 501.800, 85.160], ["M9", 501.800, 89.160],
  ["M9", 566.600, 77.160], ["M9", 566.600, 81.160], ["M9", 566.600, 85.160], ["M9", 566.600, 89.160],
  ["M9", 631.400, 77.160], ["M9", 631.400, 81.160], ["M9", 631.400, 85.160], ["M9", 631.400, 89.160],
  ["M9", 15.800, 109.560], ["M9", 15.800, 113.560], ["M9", 15.800, 117.560], ["M9", 15.800, 121.560],
  ["M9", 80.600, 109.560], ["M9", 80.600, 113.560], ["M9", 80.600, 117.560], ["M9", 80.600, 121.560],
  ["M9", 145.400, 109.560], ["M9", 145.400, 113.560], ["M9", 145.400, 117.560], ["M9", 145.400, 121.560],
  ["M9", 210.200, 109.560], ["M9", 210.200, 113.560], ["M9", 210.200, 117.560], ["M9", 210.200, 121.560],
  ["M9", 275.000, 109.560], ["M9", 275.000, 113.560], ["M9", 275.000, 117.560], ["M9", 275.000, 121.560],
  ["M9", 339.800, 109.560], ["M9", 339.800, 113.560], ["M9", 339.800, 117.560], ["M9", 339.800, 121.560],
  ["M9", 404.600, 109.560], ["M9", 404.600, 113.560], ["M9", 404.600, 117.560], ["M9", 404.600, 121.560],
  ["M9", 469.400, 109.560], ["M9", 469.400, 113.560], ["M9", 469.400, 117.560], ["M9", 469.400, 121.560],
  ["M9", 534.200, 109.560], ["M9", 534.200, 113.560], ["M9", 534.200, 117.560], ["M9", 534.200, 121.560],
  ["M9", 599.000, 109.560], ["M9", 599.000, 113.560], ["M9", 599.000, 117.560], ["M9", 599.000, 121.560],
  ["M9", 663.800, 109.560], ["M9", 663.800, 113.560], ["M9", 663.800, 117.560], ["M9", 663.800, 121.560],
  ["M9", 48.200, 141.960], ["M9", 48.200, 145.960], ["M9", 48.200, 149.960], ["M9", 48.200, 153.960],
  ["M9", 113.000, 141.960], ["M9", 113.000, 145.960], ["M9", 113.000, 149.960], ["M9", 113.000, 153.960],
  ["M9", 177.800, 141.960], ["M9", 177.800, 145.960], ["M9", 177.800, 149.960], ["M9", 177.800, 153.960],
  ["M9", 242.600, 141.960], ["M9", 242.600, 145.960], ["M9", 242.600, 149.960], ["M9", 242.600, 153.960],
  ["M9", 307.400, 141.960], ["M9", 307.400, 145.960], ["M9", 307.400, 149.960], ["M9", 307.400, 153.960],
  ["M9", 372.200, 141.960], ["M9", 372.200, 145.960], ["M9", 372.200, 149.960], ["M9", 372.200, 153.960],
  ["M9", 437.000, 141.960], ["M9", 437.000, 145.960], ["M9", 437.000, 149.960], ["M9", 437.000, 153.960],
  ["M9", 501.800, 141.960], ["M9", 501.800, 145.960], ["M9", 501.800, 149.960], ["M9", 501.800, 153.960],
  ["M9", 566.600, 141.960], ["M9", 566.600, 145.960], ["M9", 566.600, 149.960], ["M9", 566.600, 153.960],
  ["M9", 631.400, 141.960], ["M9", 631.400, 145.960], ["M9", 631.400, 149.960], ["M9", 631.400, 153.960],
  ["M9", 15.800, 174.360], ["M9", 15.800, 178.360], ["M9", 15.800, 182.360], ["M9", 15.800, 186.360],
  ["M9", 80.600, 174.360], ["M9", 80.600, 178.360], ["M9", 80.600, 182.360], ["M9", 80.600, 186.360],
  ["M9", 145.400, 174.360], ["M9", 145.400, 178.360], ["M9", 145.400, 182.360], ["M9", 145.400, 186.360],
  ["M9", 210.200, 174.360], ["M9", 210.200, 178.360], ["M9", 210.200, 182.360], ["M9", 210.200, 186.360],
  ["M9", 275.000, 174.360], ["M9", 275.000, 178.360], ["M9", 275.000, 182.360], ["M9", 275.000, 186.360],
  ["M9", 339.800, 174.360], ["M9", 339.800, 178.360], ["M9", 339.800, 182.360], ["M9", 339.800, 186.360],
  ["M9", 404.600, 174.360], ["M9", 404.600, 178.360], ["M9", 404.600, 182.360], ["M9", 404.600, 186.360],
  ["M9", 469.400, 174.360], ["M9", 469.400, 178.360], ["M9", 469.400, 182.360], ["M9", 469.400, 186.360],
  ["M9", 534.200, 174.360], ["M9", 534.200, 178.360], ["M9", 534.200, 182.360], ["M9", 534.200, 186.360],
  ["M9", 599.000, 174.360], ["M9", 599.000, 178.360], ["M9", 599.000, 182.360], ["M9", 599.000, 186.360],
  ["M9", 663.800, 174.360], ["M9", 663.800, 178.360], ["M9", 663.800, 182.360], ["M9", 663.800, 186.360],
  ["M9", 48.200, 206.760], ["M9", 48.200, 210.760], ["M9", 48.200, 214.760], ["M9", 48.200, 218.760],
  ["M9", 113.000, 206.760], ["M9", 113.000, 210.760], ["M9", 113.000, 214.760], ["M9", 113.000, 218.760],
  ["M9", 177.800, 206.760], ["M9", 177.800, 210.760], ["M9", 177.800, 214.760], ["M9", 177.800, 218.760],
  ["M9", 242.600, 206.760], ["M9", 242.600, 210.760], ["M9", 242.600, 214.760], ["M9", 242.600, 218.760],
  ["M9", 307.400, 206.760], ["M9", 307.400, 210.760], ["M9", 307.400, 214.760], ["M9", 307.400, 218.760],
  ["M9", 372.200, 206.760], ["M9", 372.200, 210.760], ["M9", 372.200, 214.760], ["M9", 372.200, 218.760],
  ["M9", 437.000, 206.760], ["M9", 437.000, 210.760], ["M9", 437.000, 214.760], ["M9", 437.000, 218.760],
  ["M9", 501.800, 206.760], ["M9", 501.800, 210.760], ["M9", 501.800, 214.760], ["M9", 501.800, 218.760],
  ["M9", 566.600, 206.760], ["M9", 566.600, 210.760], ["M9", 566.600, 214.760], ["M9", 566.600, 218.760],
  ["M9", 631.400, 206.760], ["M9", 631.400, 210.760], ["M9", 631.400, 214.760], ["M9", 631.400, 218.760]
]


# Targets of the 1.1 GHz grade: setup met at the 909 ps period, and the block's power no more than
# the four-rotator block may take, release 1.1's 258.6 mW plus 15% (an estimate on the typical-only
# SRAM views)
[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 297.0

# A dropped token that held gathers like a window token would pass the release 1.3 bench
[[fault]]
patch = "tests/cases/faults/dropped_hold.patch"
fails = "bench:run/test=clear"

# Outline at the derivative's RTL freeze (commit 76d2493): 682.56 x 231.12 um, from four
# partitions at 54% utilization and the west and east regions
[[goal]]
figure = "die_area_um2"
max = 157754

# The four-rotator rewrite order planted at two rotators: the bench must catch it
[[fault]]
patch = "tests/cases/faults/n2_ascending_rewrite.patch"
fails = "bench:run/test=rotation"
