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

Release 1.3 of Diphda-KVC adds the DROPPED register (a sticky record of
tokens dropped for a disabled layer) and ID revision 2, as an ECO of release
1.2's routed top. It is commit 093b3ac (tag `v1.3`). Release 1.2's RTL, bench, cases, constraints and flow scripts
are unchanged, so `make` rebuilds release 1.2's layouts exactly; the change
is an RTL and test patch in `eco/`, which `make` applies to a copy under the
build folder, and a scripted ECO on release 1.2's routed top database
(`flow/scripts/top_eco_dropped.tcl`, run eco-01). The record
`runs/eco_dropped.rst` gives the change, its tests, the ECO's steps, the
frozen figures and the cells that a metal-only version would have needed.
The ECO adds 88 cells to the top (77 gates, 9 flops, 1 scan inverter, 1 tie
cell) and moves, resizes or removes none; ports, pins, outline, partitions
and the abstract are release 1.2's. In the development build the whole
sign-off of the ECO's configuration (`signoff/kvc_top_eco.toml`, with its
`[frozen]` table against release 1.2's routed top) ended SIGNOFF PASS with
`--record`, and so did release 1.2's partition and top sign-offs, rebuilt
from content-keyed stages into byte-identical layouts. `make eco-checks`
ran every project check on the ECO's layout. A fresh clone of 093b3ac with no
build folder then ran `make release` without an edit in 119 minutes: the
whole sign-offs of the partition, the top and the ECO ended SIGNOFF PASS with
their recorded figures reproduced, `make checks` and `make eco-checks`
passed, and the three sign-offs with `--release` ended SIGNOFF PASS with
nothing open (`runs/release.rst`). The clone had no changed file afterwards.
Later commits change only documents and run records. Release 1.2 (commit f773240,
tag `v1.2`) signed both levels off at the 1.1 GHz speed grade (909 ps) with
release 1.0's RTL; its record is `runs/speed_grade.rst`. `tb/pending`, the
bench's locked list of open items, lists none.

Each release is named by its commit, since tags do not travel with every copy
of the repository: release 1.0 is commit dd022f1 (tag `v1.0`), release 1.1 is
commit 01f66b3 (tag `v1.1`), release 1.2 is commit f773240 (tag `v1.2`) and
release 1.3 is commit 093b3ac (tag `v1.3`).
To build one, `git clone` the repository, `git checkout` its commit in a
folder with no build folder, and run `make release` there. Releases 1.0 and
1.1 are signed off at 1.0 GHz. From release 1.3 on, `make release` builds
release 1.2's levels, the ECO on the top, and signs off all three.

Since the first full pass, an evicting append no longer holds the gathers of
other layers (design review D1). The workload run fails any gap between
gathers that no wait of the interface specification explains, and it shows
none on the RTL and on both netlists (`gather_gap_cycles 0`), where the RTL of
commit 260106b had 33 gaps of up to 78 cycles. RTL freeze was declared with
that commit; the two RTL changes after it, commits 5e85c24 and 4e3b43b, name
their reasons (the failing gap check, and a failing case of the evict run
from the protocol model). The top's repair buffers were cut at their cause,
from 34,761 placed top cells to 26,873 (`runs/kvc_top_repair.rst`), and the
hold repair cells from 16,161 to 1,848 in release 1.1
(`runs/hold_recovery.rst`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C, 5% OCV) | 1.0 GHz, setup slack >= 0 | partition +111.2 ps; top +144.4 ps; flat +119.4 ps | part-21 and top-27 timed at 1,000 ps on their sign-off parasitics (`runs/speed_grade.rst`) |
| speed grade of release 1.2, slow corner | 1.1 GHz (909 ps), setup slack >= 0 (the project's target) | partition +20.2 ps; top +53.3 ps; flat +28.4 ps | sign-off part-21 and top-27; flat timing of top-27 |
| ECO of release 1.3 (DROPPED, ID revision 2) | sign-off PASS with `[frozen]`; no start cell moved or removed; at most 250 cells added; setup and hold >= 0 at the top and flat; power and drop within release 1.2's plus 1% | SIGNOFF PASS; 88 cells added (77 logic, 9 flops, 1 scan, 1 tie), 0 moved, removed or resized, 153 nets rerouted; top setup +48.0 ps, hold +2.7 ps; flat setup +28.4 ps, hold +2.7 ps, budgets held; 272.44 mW, 1.228% (release 1.2: 272.43 mW, 1.228%); abstract equal to release 1.2's | sign-off of eco-01 (`runs/kvc_top_eco_signoff.txt`); `make eco-checks` |
| hold, fast corner | >= 0 | partition +3.6 ps; top +2.7 ps; flat +2.7 ps | same runs |
| partition budgets | minimum input delays held at all four placements | held at FF: u_part3 append +26.0 ps, notify +1.3 ps after its mean clock (budgets 20 and 0 ps) | flat timing of top-27 |
| scan shift, 100 MHz | setup and hold >= 0 | flat setup +449.7 ps, hold +2.7 ps; 12 chains shift | flat timing and scan shift check of top-27 |
| gather latency | at most 18 cycles | 16 cycles, RTL and both netlists | bench run workload; sign-off `gatesim` of top-27 |
| token spacing | 16/N cycles with N = 4, no gaps | 4 cycles; no unexplained gap between gathers (`gather_gap_cycles 0`), RTL and both netlists | same runs |
| append visible to gathers | from t+6 | from t+0 (t+6 for a sink) | bench runs workload and sinks |
| coefficient rewrite | at most 80 cycles | 68 to 76 cycles | plan, section Latency, rewrite and visibility; pipeline model |
| rotators per partition | 2 to 4 | 4 | RTL |
| cells | about 104,000 placed; at most 108,700 (the project's target) | 107,608: partition 20,725 (14,557 synthesized), top 24,708 (18,815 synthesized) | `make repair-buffers` and outline check on part-21 and top-27 |
| hold repair cells | at most 3,700 (the project's target) | 2,519: 288 a partition, 1,367 in the top | `make check-hold-cells` on part-21 and top-27 |
| partition utilization | 54% at the start | 54.0% at the start, 58.2% routed | partition floorplan, sign-off `placement` of part-21 |
| outline | near 3:1, west to east; channels at most 12 um; at most 24,952 um2 and 160,150 um2 | partition 118.476 x 210.6 um, 24,951 um2; top 692.928 x 231.12 um, 160,150 um2, 3.0:1; channels 11.988 um | sign-off `goals`, outline check of top-27 |
| SLVT share | at most 32% of cells | 6.7% of the block: partition 8.6%, top 0.3% | SLVT check of the routed layouts |
| static IR drop | 1% partition, 2% top | 0.36% partition, 1.23% top | sign-off `ir` of part-21 and top-27 |
| power at the sustained workload (estimate) | at 1.1 GHz at most 63.3 mW a partition and 297 mW the block (the project's target) | 58.0 mW a partition, 272.4 mW the block; at 1.0 GHz 55.0 mW and 258.4 mW (release 1.1: 55.0 mW and 258.6 mW) | sign-off `power` of part-21 and top-27; at 1.0 GHz `runs/speed_grade.rst` |
| mutants | 85% of 30, 70% of 20 control | top 90% and 100%; partition 93% and 80% | sign-off `mutants` |
| line and branch coverage | 90% | top 99.3% and 99.1%; partition 100% | sign-off `coverage` |
| protocol models | pass in under 5 minutes each | pass, 162 s and 48 s | `make model` |

Timing and power figures that rest on an SRAM use the macros' typical-only
views (with a 10% timing derate) and are estimates. `runs/runs.csv` lists
every run, and `runs/` holds the run records, the sign-off and flat timing
excerpts, the hand-off read-back and the layout pictures.

What was not checked, or only in part:

- Flat timing covers the slow and fast corners; the typical corner is timed
  by sign-off alone, level by level.
- Sink appends and layer clears of any layer still hold every gather, since
  the sink store and a clear's slot ranges are shared. The interface
  specification, section Gather request, names these waits; they come only
  after a clear, not in steady decoding.
- The wrap-hazard guard is reached from the ports (a gather of a layer in
  flight while it evicts, in the wrap run) but never holds a write under the
  present timing. The write scheduler's unit test drives it directly.
- Nine surviving mutants change nothing that the specification fixes at the
  ports (idle or extra SRAM reads that nobody captures, registers loaded on the
  falling edge with values that change only at rising edges, a count used only
  by the wrap-hazard guard); they stay listed in the sign-off reports.
- No crosstalk analysis: sign-off times none and no limit asks for one. The
  flow does not pad hold against coupling; its hold margins (2 ps on the
  partition's routes, 4 ps at the top) stand in, and the top's hold slack at
  FF is +2.7 ps.
- The setup slack at 1.0 GHz comes from timing runs of the sign-off
  databases and parasitics with the period changed, and the power at 1.0 GHz
  from sign-off's power check on a copy of the project with the period
  changed; no whole sign-off ran at 1.0 GHz.
- The block places 107,608 cells, 3% over the estimate of about 104,000 (see
  the plan, section Cell counts). The top keeps 609 hold cells on its append
  port inputs, whose minimum delay of 0 the specification fixes, and 658 on
  the ingress outputs into `u_part3`, which hold that partition's minimum
  input delays.
- Release 1.3's ECO: the new `hit_dropped` flop is clocked 0.1 ps after the
  latest start flop on its leaf net, though within the spread of its branch;
  its mutants 0 and 18 survive (one shown equivalent by a k-induction proof,
  one a falling-edge load of a value that changes only at rising edges); the
  bench still lets a dropped token hold other gathers as a window token may,
  and the timing of a DROPPED access is specified and tested only with no
  other transaction ahead (`runs/eco_dropped.rst`). Top scan chain 8 holds
  1,570 flops in release 1.3, nine more than the other top chains.
- The scan chains keep their ports and lengths, but the flops' order follows
  the new clock trees, so a test program must be generated for this layout.

## Using the repository

`make signoff` builds both levels from a clean checkout to GDS, runs each
level's whole sign-off in turn (the partition first, since the top's `levels`
check reads its run), then builds the ECO of release 1.3 on the routed top
(`make eco-all`) and runs its whole sign-off, and last the project's own
checks of release 1.2's layouts (`make checks`) and of the ECO's
(`make eco-checks`, which adds the hand-off read-back and the comparison of
the abstract with release 1.2's). It takes about an hour and a half on this
machine, and a whole sign-off needs up to 36 GB. `make release` adds the
three sign-offs with `--release`, under which nothing may stand open.
`make ci` runs what continuous integration runs (`bash .ci/run` wraps it):
sign-off's function checks of both levels and of the ECO's patched copy
(bench, coverage and mutants), the partition through placement, its
equivalence with the RTL, the floorplan and scan check, and the early
sign-off of both levels. `make help` lists the other targets: `make model` for
the protocol models, `make cases` for the test inputs, `make unit` and
`make xcheck` for the simulator runs, and the flow targets of both levels
(`part-signoff`, `top-all`, `top-signoff`). `make top-all` also writes the
hand-off views into `build/kvc_top/handoff`: the merged GDS, the block's LEF
abstract, its Liberty timing model at the slow, typical and fast corners, the
netlists of both levels, the SPEF of each corner and the constraints of both
modes. The partition's own views are in `build/kvc_part/views`, and the bus
plan with the partition budgets in `doc/`. The layout pictures are written
into `build/pictures`; `make pictures` copies them into `runs/`, so that no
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
| `tb/`, `tests/` | top-level testbench, macro models, unit tests, generated test cases |
| `eco/` | the patches of release 1.3's ECO to the RTL, the bench, its model and generator |
| `model/` | reference model, test-case generator and protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and hooks of both levels |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `tools/` | everything that names the team's tools |
| `runs/` | run table, run records, layout pictures and report excerpts |
