# Diphda-KVC

Diphda-KVC is the sliding-window KV-cache ring of an LLM decode accelerator. It
keeps one KV head's rolling key and value windows for up to eight
local-attention layers, takes appends from the projection unit on its west
edge and streams a layer's window to the attention engine on its east edge,
with every key re-rotated to the layer's current offset and the layer's sink
tokens last. It is built in ASAP7 as four copies of one hardened partition
(`kvc_part`) and a top level (`kvc_top`), 37 SRAMs in all, for the
specification's core clock of 1.0 GHz, and signed off at a 1.1 GHz speed
grade (909 ps) that the same layout meets.

![Top level, routed, with its units in colour](runs/kvc_top_routed.png)

## Status

Release 1.4 of Diphda-KVC is a new base layout of release 1.3's function. It
is commit e6f9401 (tag `v1.4`). The DROPPED register and ID revision 2, which
release 1.3 added by an ECO on release 1.2's routed top, are in the RTL now,
and both levels are placed and routed afresh on release 1.2's outlines, pins,
partition places, bus plan and power plan, with spare cells in both levels,
new clock trees and scan chains of equal length. Each partition carries 286
spare cells in 13 clusters and the top 506 in 23, every placed cell lies
within 50 um of a cluster with two spare scan flops and 19 gates, and the
record `runs/spare_cells.rst` gives the plan, the figures against release
1.2, how release 1.3's change would have been made from the spares, and what
was left unchecked. The runs are part-24 and top-30; both whole sign-offs
ended SIGNOFF PASS with `--record`, and every project check of `make checks`
passed on their layouts (the clock report once its parser read the
partitions' internal clock delay, commit e6f9401). A fresh clone of commit
e6f9401 with no build folder then ran `make release` without an edit in 91
minutes: both whole sign-offs ended SIGNOFF PASS with the recorded figures
reproduced, `make checks` passed, both sign-offs with `--release` ended
SIGNOFF PASS with nothing open, and the clone had no changed file
(`runs/release.rst`). Later commits change only documents and run records. `tb/pending`, the bench's locked list of open items,
lists none.

Each release is named by its commit, since tags do not travel with every copy
of the repository: release 1.0 is commit dd022f1 (tag `v1.0`), release 1.1 is
commit 01f66b3 (tag `v1.1`), release 1.2 is commit f773240 (tag `v1.2`),
release 1.3 is commit 093b3ac (tag `v1.3`) and release 1.4 is commit e6f9401
(tag `v1.4`). To build one, `git clone` the repository, `git checkout` its
commit in a folder with no build folder, and run `make release` there.
Releases 1.0 and 1.1 are signed off at 1.0 GHz, the later ones at 909 ps.
Release 1.3's commit builds release 1.2's levels and then its ECO on the
routed top, with the ECO's patches, scripts and sign-off configuration,
which later commits no longer carry.

Since the first full pass, an evicting append no longer holds the gathers of
other layers (design review D1). The workload run fails any gap between
gathers that no wait of the interface specification explains, and it shows
none on the RTL and on both netlists (`gather_gap_cycles 0`), where the RTL of
commit 260106b had 33 gaps of up to 78 cycles. RTL freeze was declared with
that commit; the RTL changes after it name their reasons: commits 5e85c24
and 4e3b43b (the failing gap check, and a failing case of the evict run from
the protocol model), and commit d25f694, which folds in release 1.3's
DROPPED register, the change that the interface specification added in
release 1.3. The top's repair buffers were cut at their cause,
from 34,761 placed top cells to 26,873 (`runs/kvc_top_repair.rst`), and the
hold repair cells from 16,161 to 1,848 in release 1.1
(`runs/hold_recovery.rst`).

| target | specification | release 1.4 | release 1.2 | run |
|---|---|---|---|---|
| speed grade, slow corner (SS, 0.63 V, 100 C, 5% OCV) | 1.1 GHz (909 ps), setup slack >= 0 (the project's target) | partition +13.2 ps; top +43.4 ps; flat +17.9 ps | +20.2; +53.3; +28.4 ps | sign-off part-24 and top-30; flat timing of top-30 |
| hold, fast corner | >= 0 | partition +2.7 ps; top +3.3 ps; flat +2.7 ps | +3.6; +2.7; +2.7 ps | same runs |
| core clock 1.0 GHz | setup slack >= 0 | not timed at 1,000 ps in release 1.4; a full-cycle path gains 91 ps over 909 ps | partition +111.2, top +144.4, flat +119.4 ps | `runs/speed_grade.rst` (release 1.2) |
| partition budgets | minimum input delays held at all four placements | held at FF: u_part3 append +25.8 ps, notify +4.7 ps after its mean clock (budgets 20 and 0 ps) | +26.0, +1.3 ps | flat timing of top-30 |
| scan shift, 100 MHz | setup and hold >= 0, chains within one flop at each level | flat setup +454.2 ps, hold +4.4 ps; chains of 2,135 and 2,136 (partition), 1,575 and 1,576 (top); all 12 shift | chains of 2,122 and 2,123, 1,561 and 1,562 | flat timing and scan shift check of top-30 |
| spare cells | every cell within 50 um of a cluster of at least 2 scan flops and 8 gates; 1% to 2.5% of each level; none removed, resized or buffered; tied and open | partition 286 (1.36%), largest distance 30.7 um; top 506 (1.95%), 42.9 um; all as planned, tied and open | none | `make check-spares` on part-24 and top-30 |
| gather latency | at most 18 cycles | 16 cycles, RTL and both netlists | 16 | bench run workload; sign-off `gatesim` |
| token spacing | 16/N cycles with N = 4, no gaps | 4 cycles; no unexplained gap between gathers (`gather_gap_cycles 0`), RTL and both netlists | same | same runs |
| append visible to gathers | from t+6 | from t+0 (t+6 for a sink) | same | bench runs workload and sinks |
| coefficient rewrite | at most 80 cycles | 68 to 76 cycles | same | plan, section Latency, rewrite and visibility; pipeline model |
| rotators per partition | 2 to 4 | 4 | 4 | RTL |
| cells | about 104,000 placed; at most 108,700 without spares (the project's target) | 108,126 without spares: partition 20,677, top 25,418; 1,650 spares besides (109,776 in all) | 107,608 | `make check-outline` and `make repair-buffers` on part-24 and top-30 |
| hold repair cells | at most 3,700 (the project's target) | 3,074: 290 a partition, 1,914 in the top | 2,519 | `make check-hold-cells` |
| partition utilization | 54% at the start for the function cells | 54% at the start for the function cells; the spares add 0.13 points (1.0% of the cell area) | 54.0% | partition floorplan |
| outline | near 3:1, west to east; channels at most 12 um; at most 24,952 um2 and 160,150 um2 | partition 118.476 x 210.6 um, 24,951 um2; top 692.928 x 231.12 um, 160,150 um2, 3.0:1; the top's LEF equal to release 1.2's | same | sign-off `goals`, outline check, `make lef-compare` |
| SLVT share | at most 32% of cells, by timing repair only | 6.42% of the block: partition 1,711 of 20,963, top 201 of 25,924 | 6.7% | SLVT check of the routed layouts |
| static IR drop | 1% partition, 2% top | 0.36% partition, 1.23% top | 0.36%, 1.23% | sign-off `ir` |
| power at the sustained workload (estimate) | at 1.1 GHz at most 297 mW the block (the project's target) | 57.99 mW a partition, 272.95 mW the block | 58.0, 272.4 mW | sign-off `power` |
| clock, register insertion delay and skew | from the project's clock report, against release 1.2 | partition mean 285.4 ps SS, 175.7 ps FF, skew 17.2 and 20.7 ps; top mean 505.2 ps SS, 293.6 ps FF, skew 84.2 and 49.5 ps | partition 286.2, 175.3, 20.9, 21.0 ps; top 499.6 and 287.2 ps, skew 85.3 and 48.8 ps | `make clock-report` |
| mutants | 85% of 30, 70% of 20 control | top 93% and 100%; partition 93% and 80% | top 90% and 100%; partition 93% and 80% | sign-off `mutants` |
| line and branch coverage | 90% | top 99.3% and 99.1%; partition 100% | 99.3% and 99.1%; 100% | sign-off `coverage` |
| protocol models | pass in under 5 minutes each | pass, each within its 300 s limit (8.2 minutes for `make model` with its self-tests, on 2 cores) | pass, 162 s and 48 s | `make model` |

Timing and power figures that rest on an SRAM use the macros' typical-only
views (with a 10% timing derate) and are estimates. `runs/runs.csv` lists
every run, and `runs/` holds the run records, the sign-off and flat timing
excerpts, the hand-off read-back and the layout pictures.

What was not checked, or only in part:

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
- The spares have not been used: the record shows on paper how release 1.3's
  change maps onto the seven clusters around the register file, but no
  metal-only ECO was run on this layout.
- The top's spare flops in the north strip hang on a tree of the middle tap
  along the strip, which costs clock power (top clock power 3.37 mW
  against 2.89 mW in release 1.2).
- The block places 108,126 cells without spares, 4% over the estimate of
  about 104,000 (see the plan, section Cell counts). The top keeps 552 hold
  cells on its append port inputs, whose minimum delay of 0 the
  specification fixes, and 1,051 on the ingress outputs into `u_part3`, which
  hold that partition's minimum input delays.
- The scan chains follow the new clock trees, so a test program must be
  generated for this layout from the chains' order that the scan shift check
  writes.

## Using the repository

`make signoff` builds both levels from a clean checkout to GDS, runs each
level's whole sign-off in turn (the partition first, since the top's `levels`
check reads its run), and then the project's own checks (`make checks`):
SLVT share, outline and cell count, bus plan, spare cells, scan shift of
every chain, hold cells, flat timing of both levels, the clock report and the
read-back of the hand-off views. It takes about an hour and a half on this
machine, and a whole sign-off needs up to 36 GB. `make release` adds the two
sign-offs with `--release`, under which nothing may stand open. `make ci`
runs what continuous integration runs (`bash .ci/run` wraps it): sign-off's
function checks of both levels (bench, coverage and mutants), the partition
through placement, its equivalence with the RTL, the floorplan and scan
check, and the early sign-off of both levels. `make help` lists the other
targets: `make model` for the protocol models, `make cases` for the test
inputs, `make unit` and `make xcheck` for the simulator runs, and the flow
targets of both levels (`part-signoff`, `top-all`, `top-signoff`). Checks
that must be seen to fail on a bad input have targets of their own
(`spares-bad`, `clock-report-bad`, `repair-buffers-unknown`,
`top-handoff-readback-bad`, `scan-shift-cut`). `make top-all` also writes
the hand-off views into `build/kvc_top/handoff`: the merged GDS, the block's
LEF abstract, its Liberty timing model at the slow, typical and fast corners,
the netlists of both levels, the SPEF of each corner and the constraints of
both modes. The partition's own views are in `build/kvc_part/views`, the
spare plans in `build/kvc_part/spares.tsv` and `build/kvc_top/spares.tsv`,
the scan chains' order for the test program in
`build/checks/scan/chain_order.txt`, and the bus plan with the partition
budgets in `doc/`. The layout pictures are written into `build/pictures`;
`make pictures` copies them into `runs/`, so that no build changes a
committed file.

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
| `flow/` | flow settings and hooks of both levels |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `tools/` | everything that names the team's tools |
| `runs/` | run table, run records, layout pictures and report excerpts |
