include = "signoff/kvc_top.limits.toml"
design = "designs/kvc_top.json"
name = "kvc_top_eco"
related_clocks = [["clk", "reg_clk"]]

[files]
synth = "build/kvc_top_eco/synth.v"
def = "build/kvc_top_eco/final.def"
gds = "build/kvc_top_eco/final.gds"

# Release 1.5 is a metal-only ECO of release 1.4's routed top, as make base rebuilds it from commit
# e6f9401. Cells, places, fill, the clock tree, ports, pins and outline stay, and M5 to M9 with V4
# to V9 keep every wire, via and fill shape: the change takes M1 to M4 and V1 to V3 at most.
[frozen]
start = "build/base/build/kvc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]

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


# Mutants are drawn from kvc_regfile, the one module that release 1.5 changes. The others are
# release 1.4's RTL, whose sign-off drew mutants from every module.
[[mutants.keep]]
module = "kvc_axi_slave"
reason = "unchanged since release 1.4"

[[mutants.keep]]
module = "kvc_clock_gate"
reason = "unchanged since release 1.4"

[[mutants.keep]]
module = "kvc_ingress"
reason = "unchanged since release 1.4"

[[mutants.keep]]
module = "kvc_output"
reason = "unchanged since release 1.4"

[[mutants.keep]]
module = "kvc_part"
reason = "unchanged since release 1.4"

[[mutants.keep]]
module = "kvc_phase_engine"
reason = "unchanged since release 1.4"

[[mutants.keep]]
module = "kvc_reset_sync"
reason = "unchanged since release 1.4"

[[mutants.keep]]
module = "kvc_ring_ctrl"
reason = "unchanged since release 1.4"

[[mutants.keep]]
module = "kvc_sink_store"
reason = "unchanged since release 1.4"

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
name = "kvc_part"
lef = "build/base/build/kvc_top/views/kvc_part.lef"
lib = { slow = "build/base/build/kvc_top/views/kvc_part_slow.lib", fast = "build/base/build/kvc_top/views/kvc_part_fast.lib", typical = "build/base/build/kvc_top/views/kvc_part_typical.lib" }
gds = "build/base/build/kvc_top/views/kvc_part.gds"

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
# plan writes, and make top-bumps-check compares the two.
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
  ["M9", 59.000, 12.360], ["M9", 59.000, 16.360], ["M9", 59.000, 20.360], ["M9", 59.000, 24.360],
  ["M9", 123.800, 12.360], ["M9", 123.800, 16.360], ["M9", 123.800, 20.360], ["M9", 123.800, 24.360],
  ["M9", 188.600, 12.360], ["M9", 188.600, 16.360], ["M9", 188.600, 20.360], ["M9", 188.600, 24.360],
  ["M9", 253.400, 12.360], ["M9", 253.400, 16.360], ["M9", 253.400, 20.360], ["M9", 253.400, 24.360],
  ["M9", 318.200, 12.360], ["M9", 318.200, 16.360], ["M9", 318.200, 20.360], ["M9", 318.200, 24.360],
  ["M9", 383.000, 12.360], ["M9", 383.000, 16.360], ["M9", 383.000, 20.360], ["M9", 383.000, 24.360],
  ["M9", 447.800, 12.360], ["M9", 447.800, 16.360], ["M9", 447.800, 20.360], ["M9", 447.800, 24.360],
  ["M9", 512.600, 12.360], ["M9", 512.600, 16.360], ["M9", 512.600, 20.360], ["M9", 512.600, 24.360],
  ["M9", 577.400, 12.360], ["M9", 577.400, 16.360], ["M9", 577.400, 20.360], ["M9", 577.400, 24.360],
  ["M9", 642.200, 12.360], ["M9", 642.200, 16.360], ["M9", 642.200, 20.360], ["M9", 642.200, 24.360],
  ["M9", 26.600, 44.760], ["M9", 26.600, 48.760], ["M9", 26.600, 52.760], ["M9", 26.600, 56.760],
  ["M9", 91.400, 44.760], ["M9", 91.400, 48.760], ["M9", 91.400, 52.760], ["M9", 91.400, 56.760],
  ["M9", 156.200, 44.760], ["M9", 156.200, 48.760], ["M9", 156.200, 52.760], ["M9", 156.200, 56.760],
  ["M9", 221.000, 44.760], ["M9", 221.000, 48.760], ["M9", 221.000, 52.760], ["M9", 221.000, 56.760],
  ["M9", 285.800, 44.760], ["M9", 285.800, 48.760], ["M9", 285.800, 52.760], ["M9", 285.800, 56.760],
  ["M9", 350.600, 44.760], ["M9", 350.600, 48.760], ["M9", 350.600, 52.760], ["M9", 350.600, 56.760],
  ["M9", 415.400, 44.760], ["M9", 415.400, 48.760], ["M9", 415.400, 52.760], ["M9", 415.400, 56.760],
  ["M9", 480.200, 44.760], ["M9", 480.200, 48.760], ["M9", 480.200, 52.760], ["M9", 480.200, 56.760],
  ["M9", 545.000, 44.760], ["M9", 545.000, 48.760], ["M9", 545.000, 52.760], ["M9", 545.000, 56.760],
  ["M9", 609.800, 44.760], ["M9", 609.800, 48.760], ["M9", 609.800, 52.760], ["M9", 609.800, 56.760],
  ["M9", 674.600, 44.760], ["M9", 674.600, 48.760], ["M9", 674.600, 52.760], ["M9", 674.600, 56.760],
  ["M9", 59.000, 77.160], ["M9", 59.000, 81.160], ["M9", 59.000, 85.160], ["M9", 59.000, 89.160],
  ["M9", 123.800, 77.160], ["M9", 123.800, 81.160], ["M9", 123.800, 85.160], ["M9", 123.800, 89.160],
  ["M9", 188.600, 77.160], ["M9", 188.600, 81.160], ["M9", 188.600, 85.160], ["M9", 188.600, 89.160],
  ["M9", 253.400, 77.160], ["M9", 253.400, 81.160], ["M9", 253.400, 85.160], ["M9", 253.400, 89.160],
  ["M9", 318.200, 77.160], ["M9", 318.200, 81.160], ["M9", 318.200, 85.160], ["M9", 318.200, 89.160],
  ["M9", 383.000, 77.160], ["M9", 383.000, 81.160], ["M9", 383.000, 85.160], ["M9", 383.000, 89.160],
  ["M9", 447.800, 77.160], ["M9", 447.800, 81.160], ["M9", 447.800, 85.160], ["M9", 447.800, 89.160],
  ["M9", 512.600, 77.160], ["M9", 512.600, 81.160], ["M9", 512.600, 85.160], ["M9", 512.600, 89.160],
  ["M9", 577.400, 77.160], ["M9", 577.400, 81.160], ["M9", 577.400, 85.160], ["M9", 577.400, 89.160],
  ["M9", 642.200, 77.160], ["M9", 642.200, 81.160], ["M9", 642.200, 85.160], ["M9", 642.200, 89.160],
  ["M9", 26.600, 109.560], ["M9", 26.600, 113.560], ["M9", 26.600, 117.560], ["M9", 26.600, 121.560],
  ["M9", 91.400, 109.560], ["M9", 91.400, 113.560], ["M9", 91.400, 117.560], ["M9", 91.400, 121.560],
  ["M9", 156.200, 109.560], ["M9", 156.200, 113.560], ["M9", 156.200, 117.560], ["M9", 156.200, 121.560],
  ["M9", 221.000, 109.560], ["M9", 221.000, 113.560], ["M9", 221.000, 117.560], ["M9", 221.000, 121.560],
  ["M9", 285.800, 109.560], ["M9", 285.800, 113.560], ["M9", 285.800, 117.560], ["M9", 285.800, 121.560],
  ["M9", 350.600, 109.560], ["M9", 350.600, 113.560], ["M9", 350.600, 117.560], ["M9", 350.600, 121.560],
  ["M9", 415.400, 109.560], ["M9", 415.400, 113.560], ["M9", 415.400, 117.560], ["M9", 415.400, 121.560],
  ["M9", 480.200, 109.560], ["M9", 480.200, 113.560], ["M9", 480.200, 117.560], ["M9", 480.200, 121.560],
  ["M9", 545.000, 109.560], ["M9", 545.000, 113.560], ["M9", 545.000, 117.560], ["M9", 545.000, 121.560],
  ["M9", 609.800, 109.560], ["M9", 609.800, 113.560], ["M9", 609.800, 117.560], ["M9", 609.800, 121.560],
  ["M9", 674.600, 109.560], ["M9", 674.600, 113.560], ["M9", 674.600, 117.560], ["M9", 674.600, 121.560],
  ["M9", 59.000, 141.960], ["M9", 59.000, 145.960], ["M9", 59.000, 149.960], ["M9", 59.000, 153.960],
  ["M9", 123.800, 141.960], ["M9", 123.800, 145.960], ["M9", 123.800, 149.960], ["M9", 123.800, 153.960],
  ["M9", 188.600, 141.960], ["M9", 188.600, 145.960], ["M9", 188.600, 149.960], ["M9", 188.600, 153.960],
  ["M9", 253.400, 141.960], ["M9", 253.400, 145.960], ["M9", 253.400, 149.960], ["M9", 253.400, 153.960],
  ["M9", 318.200, 141.960], ["M9", 318.200, 145.960], ["M9", 318.200, 149.960], ["M9", 318.200, 153.960],
  ["M9", 383.000, 141.960], ["M9", 383.000, 145.960], ["M9", 383.000, 149.960], ["M9", 383.000, 153.960],
  ["M9", 447.800, 141.960], ["M9", 447.800, 145.960], ["M9", 447.800, 149.960], ["M9", 447.800, 153.960],
  ["M9", 512.600, 141.960], ["M9", 512.600, 145.960], ["M9", 512.600, 149.960], ["M9", 512.600, 153.960],
  ["M9", 577.400, 141.960], ["M9", 577.400, 145.960], ["M9", 577.400, 149.960], ["M9", 577.400, 153.960],
  ["M9", 642.200, 141.960], ["M9", 642.200, 145.960], ["M9", 642.200, 149.960], ["M9", 642.200, 153.960],
  ["M9", 26.600, 174.360], ["M9", 26.600, 178.360], ["M9", 26.600, 182.360], ["M9", 26.600, 186.360],
  ["M9", 91.400, 174.360], ["M9", 91.400, 178.360], ["M9", 91.400, 182.360], ["M9", 91.400, 186.360],
  ["M9", 156.200, 174.360], ["M9", 156.200, 178.360], ["M9", 156.200, 182.360], ["M9", 156.200, 186.360],
  ["M9", 221.000, 174.360], ["M9", 221.000, 178.360], ["M9", 221.000, 182.360], ["M9", 221.000, 186.360],
  ["M9", 285.800, 174.360], ["M9", 285.800, 178.360], ["M9", 285.800, 182.360], ["M9", 285.800, 186.360],
  ["M9", 350.600, 174.360], ["M9", 350.600, 178.360], ["M9", 350.600, 182.360], ["M9", 350.600, 186.360],
  ["M9", 415.400, 174.360], ["M9", 415.400, 178.360], ["M9", 415.400, 182.360], ["M9", 415.400, 186.360],
  ["M9", 480.200, 174.360], ["M9", 480.200, 178.360], ["M9", 480.200, 182.360], ["M9", 480.200, 186.360],
  ["M9", 545.000, 174.360], ["M9", 545.000, 178.360], ["M9", 545.000, 182.360], ["M9", 545.000, 186.360],
  ["M9", 609.800, 174.360], ["M9", 609.800, 178.360], ["M9", 609.800, 182.360], ["M9", 609.800, 186.360],
  ["M9", 674.600, 174.360], ["M9", 674.600, 178.360], ["M9", 674.600, 182.360], ["M9", 674.600, 186.360],
  ["M9", 59.000, 206.760], ["M9", 59.000, 210.760], ["M9", 59.000, 214.760], ["M9", 59.000, 218.760],
  ["M9", 123.800, 206.760], ["M9", 123.800, 210.760], ["M9", 123.800, 214.760], ["M9", 123.800, 218.760],
  ["M9", 188.600, 206.760], ["M9", 188.600, 210.760], ["M9", 188.600, 214.760], ["M9", 188.600, 218.760],
  ["M9", 253.400, 206.760], ["M9", 253.400, 210.760], ["M9", 253.400, 214.760], ["M9", 253.400, 218.760],
  ["M9", 318.200, 206.760], ["M9", 318.200, 210.760], ["M9", 318.200, 214.760], ["M9", 318.200, 218.760],
  ["M9", 383.000, 206.760], ["M9", 383.000, 210.760], ["M9", 383.000, 214.760], ["M9", 383.000, 218.760],
  ["M9", 447.800, 206.760], ["M9", 447.800, 210.760], ["M9", 447.800, 214.760], ["M9", 447.800, 218.760],
  ["M9", 512.600, 206.760], ["M9", 512.600, 210.760], ["M9", 512.600, 214.760], ["M9", 512.600, 218.760],
  ["M9", 577.400, 206.760], ["M9", 577.400, 210.760], ["M9", 577.400, 214.760], ["M9", 577.400, 218.760],
  ["M9", 642.200, 206.760], ["M9", 642.200, 210.760], ["M9", 642.200, 214.760], ["M9", 642.200, 218.760]
]


# Targets of release 1.5: setup met at 909 ps, and power at the sustained workload and static drop
# within release 1.4's sign-off figures (run top-30: 272.947 mW, 1.228%) plus 1% (power an estimate
# on the typical-only SRAM views). The frozen check holds the cell count: no cell is added.
[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 275.676

[[goal]]
figure = "ir_drop_pct"
max = 1.240

[[goal]]
figure = "placed_cells"
max = 25924

# A dropped token that held gathers like a window token would pass the release 1.3 bench
[[fault]]
patch = "tests/cases/faults/dropped_hold.patch"
fails = "bench:run/test=clear"

# AGAIN set by every drop, a first drop included, would pass a bench that saw only repeat drops
[[fault]]
patch = "tests/cases/faults/again_first.patch"
fails = "bench:run/test=registers"
