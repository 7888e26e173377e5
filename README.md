# Diphda-KVC

Diphda-KVC is the sliding-window KV-cache ring of an LLM decode accelerator. It
keeps one KV head's rolling key and value windows for up to eight
local-attention layers, takes appends from the projection unit on its west
edge and streams a layer's window to the attention engine on its east edge,
with every key re-rotated to the layer's current offset and the layer's sink
tokens last. It is built in ASAP7 as four copies of one hardened partition
(`kvc_part`) and a top level (`kvc_top`), 37 SRAMs in all, for the
specification's core clock of 1.0 GHz, and signed off at a 1.1 GHz speed
grade (909 ps) that the same layout meets. A two-rotator derivative,
`kvc_top_n2` with `kvc_part_n2`, streams a token every 8 cycles instead of 4
from the same RTL.

![Top level, routed, with its units in colour](runs/kvc_top_routed.png)

## Status

Release 1.7, commit fd11f37 (tag `v1.7`), mends the scan shift mode's
constraints of both levels, which both grades share. Release 1.6's shift
constraints held the `scan_en` port at 1; at the SE pin of an ICGx1 clock gate
that leaves the timer the cell's conditional clock arc alone, which passes
only the falling edge, so no register behind a clock gate (two in three) had
its scan input timed in the shift mode, in sign-off, the flat timing or the
hand-off read-back. The constraints now hold the scan flops' SE pins at 1 and
let `scan_en` reach the clock gates as data, and `make check-shift-clocks`
holds every level to it: the number of scan flops that the shift-mode timer
clocks with a rising edge must equal the number of scan flops (4,271 of 4,271
in `kvc_part`, 6,302 of 6,302 in `kvc_top`; release 1.6's constraints give
1,369 of 4,271, and `make check-shift-clocks-bad` must fail on them). The
layouts are release 1.6's, unchanged: the flow's hold repair had always left
`scan_en` free and timed those paths, and with the mended constraints every
level and the flat design meet setup and hold in the shift mode at every
corner, so nothing was repaired. Every level's whole sign-off ran again and
passed; the record is `runs/shift_mode.rst`. The interface specification, plan,
bus plan and integration guide also state the figures that the design follows
where they had stated others (first gather t+6 after a window token, the
waits behind a bank write of 27 and 114 cycles, the clear's wait, the shift
mode's minimum input delays) and the outcomes that they had left open. A
fresh clone of commit fd11f37 with no build folder ran `make release` without
an edit in 146 minutes: every sign-off of both grades, with and without
`--release`, ended SIGNOFF PASS, `make eco-checks` and `make n2-checks`
passed, and the clone had no changed file (`runs/release.rst`). Later commits
change only documents and run records.

Release 1.6, commit e95a180 (tag `v1.6`), adds the two-rotator derivative, a grade of its own for a chip
whose attention engine takes a token every 8 cycles: `kvc_top_n2` with four
copies of `kvc_part_n2`, two rotators a partition, built from the same RTL,
bench and flow as the released grade and signed off at 909 ps. One RTL serves
both grades: the define `KVC_N2` names the modules and sets `ROTATORS` to 2,
and any value but 2 and 4 stops at elaboration. At 4 the RTL is proven equal
to release 1.5's at both levels (`make rtl-equiv`), so release 1.5 still
builds and signs off from this repository as before, unchanged. The
derivative's RTL was frozen with commit 76d2493, once the placed timing of
both its levels met 909 ps at SS. Its record is `runs/derivative_n2.rst`:
the bench diff, the runs and their causes and fixes, the figures against
release 1.5 and what went unchecked.

![Derivative top level, routed](runs/kvc_top_n2_routed.png)

The derivative's whole sign-offs ended SIGNOFF PASS with `--record`: the
partition in run part-n2-01 (29 passed) and the top in run top-n2-04 (30
passed, the partition's run read by its `levels` check). The first routed
top, top-n2-01, failed sign-off's port skew (49.0 ps against 45.45 ps) with
the released lead of the append registers' clock; the derivative's top now
leads them by 26 ps. Its routed repair keeps 4 ps of setup in hand, where the
released top keeps 30 ps for its flat view, because the derivative's flat
timing counts the top's port delays from the top's own mean clock arrival at
each corner (design review D-N1). `make n2-checks` runs the project's checks
on the derivative. A fresh clone of commit e95a180 with no build folder ran
`make release` without an edit in 122 minutes: release 1.5's four sign-offs
and the derivative's four, with and without `--release`, ended SIGNOFF PASS
with the recorded figures reproduced, `make eco-checks` and `make n2-checks`
passed, and the clone had no changed file (`runs/release.rst`). Later
commits change only documents and run records.

Release 1.5 of Diphda-KVC is release 1.4's layout with a small functional
change made in the metal layers alone: STATUS[2] ANY, DROPPED[8] AGAIN and ID
0x4B564303 (revision 3), as the interface specification, section Register
map, states them. It is commit 7922933 (tag `v1.5`). `rtl/` is release
1.4's RTL with that change in `kvc_regfile` and nothing else. The base is
release 1.4's routed layouts, which `make base` rebuilds from commit e6f9401
of this repository's history in `build/base`; the base partition's sign-off
reproduces part-24's figures and the base top's layout figures equal
top-30's. The partition is unchanged, and its layout and sign-off serve
release 1.5. The top's change is a scripted ECO on the base's routed database
(`flow/scripts/top_eco_spares.tcl`): a patch netlist of 30 gates in the spare
kinds, bound to the nearest unused spares of clusters 18, 13 and 21, and one
spare scan flop for AGAIN, which was on the clock tree and in its chain
already. No cell is added, removed, moved or resized; 63 nets are routed on
M2 to M4 and every other net keeps its wires, so the change takes M1 to M4 and
V1 to V3 and leaves M5 to M9 and V4 to V9 as they were. The record is
`runs/eco_spares.rst`: the change, the spares used, the masks, the attempts,
the figures before and after and what went unchecked.

The ECO'd top's whole sign-off (`signoff/kvc_top_eco.toml`, with `[frozen]`
from the base's routed top holding ports, pins, their order, outline, base
layers, clock tree and M5 to M9 with V4 to V9) ended SIGNOFF PASS with
`--record` (run eco-02): frozen with cells_added, cells_removed,
cells_resized and cells_moved 0 and nets_rerouted 63; equiv with the
resynthesized RTL and rtl against release 1.5's RTL; every bench run on the
RTL and on the ECO netlist; the planted AGAIN fault caught. The base
partition's whole sign-off ended SIGNOFF PASS (run part-25, part-24's
figures), and `make eco-checks` passed: SLVT, outline, bus plan, the spare
check with the ECO's list of used spares, scan shift of all 12 chains with
the chain order equal to the base's, hold cells, flat timing with the
partitions' minimum input budgets, the clock report, the hand-off read-back
and the abstract equal to release 1.4's. A fresh clone of commit 7922933 with no build folder then ran `make release` without an edit in 102 minutes: all sign-offs, with and without `--release`, ended SIGNOFF PASS with the recorded figures reproduced, `make eco-checks` passed, and the clone had no changed file (`runs/release.rst`).
`tb/pending`, the bench's locked list of open items, lists none.

Each release is named by its commit, since tags do not travel with every copy
of the repository: release 1.0 is commit dd022f1 (tag `v1.0`), release 1.1 is
commit 01f66b3 (tag `v1.1`), release 1.2 is commit f773240 (tag `v1.2`),
release 1.3 is commit 093b3ac (tag `v1.3`), release 1.4 is commit e6f9401
(tag `v1.4`), release 1.5 is commit 7922933 (tag `v1.5`), release 1.6
is commit e95a180 (tag `v1.6`) and release 1.7 is commit fd11f37 (tag
`v1.7`). To build
one, `git clone` the repository, `git checkout` its commit in a folder with
no build folder, and run `make release` there. Releases 1.0 and 1.1 are
signed off at 1.0 GHz, the later ones at 909 ps. Release 1.3's commit builds
release 1.2's levels and then its ECO on the routed top, with the ECO's
patches, scripts and sign-off configuration. Release 1.5's commit builds
release 1.4's levels from commit e6f9401 (`make base`, which needs the
repository's history, as a clone has it) and then its ECO on the routed top.
Release 1.6's commit builds release 1.5 in the same way and, beside it, the
two-rotator derivative from its own RTL; release 1.7's commit builds the same
layouts and signs them off with the mended shift constraints.

Since the first full pass, an evicting append no longer holds the gathers of
other layers (design review D1). The workload run fails any gap between
gathers that no wait of the interface specification explains, and it shows
none on the RTL and on both netlists (`gather_gap_cycles 0`), where the RTL of
commit 260106b had 33 gaps of up to 78 cycles. RTL freeze was declared with
that commit; the RTL changes after it name their reasons: commits 5e85c24
and 4e3b43b (the failing gap check, and a failing case of the evict run from
the protocol model), commit d25f694, which folds in release 1.3's DROPPED
register, and commit 626cfeb, revision 3 of the register map, the change
that the interface specification adds in release 1.5. The top's repair
buffers were cut at their cause, from 34,761 placed top cells to 26,873
(`runs/kvc_top_repair.rst`), and the hold repair cells from 16,161 to 1,848
in release 1.1 (`runs/hold_recovery.rst`).

| target | specification | derivative `kvc_top_n2` (release 1.6) | `kvc_top` (release 1.5) | run |
|---|---|---|---|---|
| speed grade, slow corner (SS, 0.63 V, 100 C, 5% OCV) | 1.1 GHz (909 ps), setup slack >= 0 (the project's target) | partition +16.1 ps; top +18.5 ps; flat +8.9 ps | +13.2; +33.6; +17.9 ps | part-n2-01, top-n2-04, flat timing of `make n2-checks` (release 1.5: part-25, eco-02) |
| hold, fast corner | >= 0 | partition +5.6 ps; top +2.5 ps; flat +2.5 ps | +2.7; +3.3; +2.7 ps | same runs |
| core clock 1.0 GHz | setup slack >= 0 | not timed at 1,000 ps | not timed | `runs/speed_grade.rst` (release 1.2) |
| partition budgets | minimum input delays held at all four placements | held at FF: u_part3 append +26.4, notify +7.1 ps after its mean clock (budgets 20 and 0 ps); u_part0 broadcast +21.8 ps (budget 0) | u_part3 append +25.8, notify +4.7 ps | flat timing |
| scan shift, 100 MHz | setup and hold >= 0, chains within one flop at each level | every scan flop timed; partition +1,871.3 ps, +5.6 ps; top +452.8 ps, +2.5 ps; flat +452.8 ps, +2.5 ps; chains of 2,045 and 2,045 (partition), 1,575 and 1,576 (top); all 12 shift | every scan flop timed; +1,866.3, +2.7; +454.2, +3.3; +454.2, +2.7 ps; 2,135 and 2,136, 1,575 and 1,576 | release 1.7's sign-offs and flat timing; `make check-shift-clocks`; scan shift check |
| gather latency | at most 18 cycles | 17 cycles (plan 17), RTL and both netlists | 16 | bench run workload; sign-off `gatesim` |
| token spacing | 16/N cycles, no gaps but the idle cycles between tokens | 8 cycles, four beats back to back; `gather_gap_cycles 0` | 4 cycles; `gather_gap_cycles 0` | same runs |
| `token_cycles` times `rotators` | at most 16 | 8 x 2 = 16 | 4 x 4 = 16 | sign-off `goals` |
| append visible to gathers | from t+6 | from t+0 (t+6 for a sink) | same | bench runs workload and sinks |
| coefficient rewrite | at most 80 cycles | 68 to 76 cycles, longest timed 76 | same | bench (every rewrite timed); pipeline model |
| rotators per partition | 2 to 4 | 2 | 4 | RTL |
| cells | about 104,000 placed; at most 108,700 without spares (the project's target) | 96,632 without spares (17,817 a partition, 25,364 top), 1,672 spares | 108,126 without spares, 1,650 spares | `make check-outline` |
| hold repair cells | at most 3,700 (the project's target) | 2,377 (219 a partition, 1,501 top) | 3,074 | `make check-hold-cells` |
| outline | near 3:1; at most 24,952 um2 and 160,150 um2; the derivative's own goals | partition 115.776 x 210.6 um (24,382 um2); top 682.56 x 231.12 um (157,753 um2), 2.95:1 | 24,951 um2; 160,150 um2, 3.0:1 | sign-off `goals`; `make check-outline` |
| SLVT share | at most 32% of cells | 8.75% of the block | 6.42% | SLVT check |
| static IR drop | 1% partition, 2% top | 0.56% partition, 1.118% top | 0.36%, 1.228% | sign-off `ir` |
| power at the sustained workload (estimate) | at 1.1 GHz at most 297 mW the block | 56.92 mW a partition, 268.19 mW the block | 57.99, 272.948 mW | sign-off `power` |
| clock skew at the top's registers, SS; port skew | from sign-off's `clocks`; port skew at most 45.45 ps | 82.9 ps; 35.9 ps | 85.8 ps; 40.1 ps | sign-off `clocks` |
| mutants | 85% of 30, 70% of 20 control | top, drawn from every module: 97% and 100%; partition 90% and 80% | top (`kvc_regfile` alone) 97% and 90%; partition 93% and 80% | sign-off `mutants` |
| line and branch coverage | 90% | top 99.3% and 99.3%; partition 100% | 99.3% and 99.3%; 100% | sign-off `coverage` |
| planted fault | caught | four-rotator rewrite order at N = 2, caught at both levels | AGAIN set on a first drop; DROPPED hold | sign-off `faults` |
| protocol models | pass in under 5 minutes each | pipeline model at N = 2: 2,445,697 states, 34 s | pipeline model 3,390,753 states, 48 s; message model 175 s | `make model` |

Cells by class, from the routed layouts (`make repair-buffers` in `make n2-checks` and
`make eco-checks`):

| cells | `kvc_part_n2` | `kvc_part` (1.5) | `kvc_top_n2` | `kvc_top` (1.5) |
|---|---|---|---|---|
| synthesized, as kept in the layout | 11,289 | 13,970 | 19,128 | 18,856 |
| tie cells | 8 | 0 | 777 | 777 |
| feedthrough and port buffers | 3,222 | 3,445 | 1,336 | 1,327 |
| clock tree | 259 | 238 | 672 | 720 |
| repair for hold | 219 | 290 | 1,501 | 1,914 |
| repair for setup, slew and wire length | 2,820 | 2,734 | 1,950 | 1,824 |
| spares | 286 | 286 | 528 | 506 |
| placed, in all | 18,103 | 20,963 | 25,892 | 25,924 |

Timing and power figures that rest on an SRAM use the macros' typical-only
views (with a 10% timing derate) and are estimates. `runs/runs.csv` lists
every run, and `runs/` holds the run records, the sign-off and flat timing
excerpts, the hand-off read-back and the layout pictures.

Closed in release 1.7: the shift mode times the scan input of every scan
flop, gated or not, at both levels, in the flat timing and in the hand-off
views, and a check of the project holds it; the flat timing's count of
clocked registers reads the timer's arrivals. Closed in release 1.6: the two-rotator grade that the requirements accept,
with its own macros, sign-offs and hand-off views; the flat timing's port
reference (design review D-N1), which let the derivative's top close without
the released top's 30 ps setup margin; the rewrite order at N = 2 (D-N3),
checked in the bench at both grades; release 1.5's RTL proven equal to the
working RTL at four rotators (D-N2). Closed in release 1.5: a metal-only
change made from the spare cells, with the masks above M4 held and checked by
sign-off's `frozen`; the spare check with a list of used spares; the chain
order held to the base's.

What was not checked, or only in part:

- The derivative's hold margins are thin: +2.5 ps at the top and +5.6 ps in
  the partition at FF. The flat timing read the append bus from `u_part0`
  into the sink store SRAMs 6 ps worse than the top alone in the first
  layout; the routed repair holds those inputs 10 ps past the constraints for
  it, a margin set from that one layout.
- The shift constraints find the scan flops as the cells named `SDF*`; a
  scan cell of another name would escape the case analysis, and the shift
  clock check counts the same cells. The capture cycle has no constraints of
  its own.
- The waits of a gather behind its own layer's bank write (27 and 114
  cycles, from runs of up to 16 cycles of reads of one bank across
  back-to-back gathers) and behind a clear (40 cycles from the last thing it
  waits for) are derived in the plan; no bench case drives them to those
  bounds.
- The hand-off constraints' reference pin is found at the slow corner and
  serves every corner. For `clk` of the ECO'd top it is a spare flop without
  a clock gate that lies 3.7 ps after the top's mean arrival at the fast
  corner; the read-back's fast-corner hold on the scan inputs, +6.0 ps, rests
  on that, and reads -1.2 ps with the gated register nearest the mean
  (integration guide, section Hand-off views).
- The derivative's partition budgets were not derived anew: its flat timing
  reads every bus against the released budgets and each holds (table above),
  so they are kept.
- The derivative's hand-off constraint files keep the released grade's names
  (`kvc_top.sdc`, `kvc_top_shift.sdc`), which collide when both grades' views
  stand in one folder.
- The derivative's surviving mutants (partition: clock-gate clocks inverted,
  an enable of the first half of row 3 stuck, extra loads of coefficient slot
  7, reads of an idle bank; top: the active gather's registers stepping while
  nothing is valid, with every output they feed gated by it) change nothing
  at the ports; they are listed in the sign-off excerpts.

- Flat timing covers the slow and fast corners; the typical corner is timed
  by sign-off alone, level by level.
- The flat timing reads the top's input-port paths about 25 ps worse than
  the top alone, because the port delays count from the registers' mean
  clock arrival, which the partitions' registers move later. The top's
  routed repair keeps a 30 ps setup margin for that (run top-30).
- Sink appends and layer clears of any layer still hold every gather, since
  the sink store and a clear's slot ranges are shared. The interface
  specification, section Gather request, names these waits; they come only
  after a clear, not in steady decoding.
- The wrap-hazard guard is reached from the ports (a gather of a layer in
  flight while it evicts, in the wrap run) but never holds a write under the
  present timing. The write scheduler's unit test drives it directly.
- Surviving mutants change nothing that the specification fixes at the ports
  (idle or extra SRAM reads that nobody captures, a gather register loaded
  while nothing is valid, clock-gate clocks inverted
  on registers that load only values that change at rising edges, a reset of
  a register whose input is 0 during reset, a count used only by the
  wrap-hazard guard); they stay listed in the sign-off reports.
- The DROPPED bound with an access ahead, which only a register-port reset
  can leave, is specified but not tested at its edge, because the cycle in
  which the core finishes that access shows at no port.
- No crosstalk analysis: sign-off times none and no limit asks for one. The
  flow does not pad hold against coupling; its hold margins (2 ps on the
  partition's routes, 4 ps at the top) stand in, and the hold slack at FF is
  +2.7 ps in the partition and +3.3 ps at the top.
- The ECO used the spares of clusters 18 and 13, so 3,172 top cells beside
  the register file and the ring controller no longer lie within 50 um of a
  cluster with two unused flops and eight unused gates (largest 70.2 um). The
  ECO costs the top 9.8 ps of setup on the read data path (`cack_rdata[8]`).
- The ECO's script names nine nets of the base's logic; a different base
  stops it at the check of their drivers. Its function rests on sign-off's
  equivalence checks, which pass.
- The top's spare flops in the north strip hang on a tree of the middle tap
  along the strip, which costs clock power (top clock power 3.37 mW
  against 2.89 mW in release 1.2).
- The block places 108,126 cells without spares, 4% over the estimate of
  about 104,000 (see the plan, section Cell counts). The top keeps 552 hold
  cells on its append port inputs, whose minimum delay of 0 the
  specification fixes, and 1,051 on the ingress outputs into `u_part3`, which
  hold that partition's minimum input delays.
- The test program keeps release 1.4's chain order (the scan shift check
  writes it, `build/checks_eco/scan/chain_order.txt`, equal to the base's);
  its patterns must be generated again for the changed logic.

## Using the repository

`make release` builds release 1.6 from a clean checkout: release 1.5 as
described below (`make release-r15`) and, side by side, the derivative
(`make n2-release`): `make n2-build` builds `kvc_part_n2` and `kvc_top_n2`
to GDS with the partition's views, the pictures and the top's hand-off views
in `build/kvc_part_n2` and `build/kvc_top_n2`, `make n2-signoff` adds each
level's whole sign-off and `make n2-checks`, the project's checks of the
derivative in `build/checks_n2` (flat timing with the top's own port
reference included), and both sign-offs then run again with `--release`.
The whole sign-offs take a lock, so only one runs at a time. Any flow target
builds the derivative with `GRADE=n2` or an `n2-` prefix (`make n2-part-grt`,
`make n2-top-place`); build the partition first, since the top takes the
partition views that it finds. `make unit-n2` and `make bench-n2-4state` run
the derivative's unit tests and bench in the simulator, and `make
rtl-equiv` proves the working RTL at four rotators equal to release 1.5's.

`make signoff` builds release 1.5 from a clean checkout: `make base` takes
release 1.4's files from commit e6f9401 into `build/base` and builds both
levels there to GDS; the base partition's whole sign-off follows
(`make base-part-signoff`, in the folder that the top's `levels` check
reads), then the base top's layout figures (`make base-figures`), the ECO
(`make eco-all`: synthesis of the new RTL as the equivalence reference, the
ECO on the base's routed top, final reports, GDS, pictures and hand-off
views in `build/kvc_top_eco`), the ECO'd top's whole sign-off
(`make eco-signoff`) and the project's checks of the ECO'd top with the base
partition (`make eco-checks`): SLVT share, outline and cell count, bus plan,
spare cells with the ECO's used list, scan shift of every chain, the
shift-mode clocks of both levels (`make check-shift-clocks`), hold cells,
flat timing, the clock report, the hand-off read-back, the abstract against
release 1.4's, the supply points, the used-list check on a bad list and the
chain order against the base's. It takes about two hours on this machine,
and a whole sign-off needs up to 36 GB. `make release` adds the two
sign-offs with `--release`, under which nothing may stand open. `make ci`
runs what continuous integration runs (`bash .ci/run` wraps it): sign-off's
function checks of the ECO'd top, the partition and both derivative levels
(bench, coverage and mutants), `make rtl-equiv`, the partition and the
derivative's partition through placement, their equivalence with the RTL,
their floorplan, scan and shift-clock checks, and the early sign-off of both levels of
both grades. It leaves out the layouts after placement, the whole sign-offs
and the project's checks of routed layouts, which `make release` runs. `make help`
lists the other targets: `make model` for the protocol models, `make cases` for the test
inputs, `make unit` and `make xcheck` for the simulator runs, and the flow
targets of both levels (`part-signoff`, `top-all`, `top-signoff`). Checks
that must be seen to fail on a bad input have targets of their own
(`spares-bad`, `spares-used-bad`, `clock-report-bad`, `repair-buffers-unknown`,
`check-shift-clocks-bad`,
`top-handoff-readback-bad`, `scan-shift-cut`). The flow targets of both
levels (`part-views`, `top-all`) still build a layout from the checkout's own
RTL, which for release 1.5 is not the release: the release is the base with
its ECO. `make eco-all` writes
the hand-off views into `build/kvc_top_eco/handoff` (`make top-all` into
`build/kvc_top/handoff` for a layout of its own): the merged GDS, the block's
LEF abstract, its Liberty timing model at the slow, typical and fast corners,
the netlists of both levels, the SPEF of each corner and the constraints of
both modes. The partition's own views are in `build/base/build/kvc_part/views`, the
spare plans in `build/base/build/kvc_part/spares.tsv` and
`build/base/build/kvc_top/spares.tsv`, the spares that the ECO used in
`build/kvc_top_eco/spares_used.tsv`, the scan chains' order for the test
program in `build/checks_eco/scan/chain_order.txt`, and the bus plan with the partition
budgets in `doc/`. The layout pictures are written into `build/pictures`;
`make pictures` and `make eco-pictures` copy them into `runs/`, so that no
build changes a committed file.

The project needs these tools, installed on the machine:

- `signoff`, the project's sign-off command, configured in `signoff/`; only
  its SIGNOFF PASS counts as signed off
- the team's synthesis, layout, simulation and equivalence tools, listed with
  their versions and steps in `tools/README.rst`
- OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Verilator, KLayout
  and Python 3
- Rumur, for `make model` (Debian package `rumur`)

## Contents

| folder | content |
|---|---|
| `doc/` | specification with floorplan and clocking, interface, bus plan, design review |
| `rtl/` | RTL, one module per file |
| `tb/`, `tests/` | top-level testbench, macro models, unit tests, generated test cases, planted faults |
| `model/` | reference model, test-case generator and protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and hooks of both levels and both grades |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `tools/` | everything that names the team's tools |
| `runs/` | run table, run records, layout pictures and report excerpts |
