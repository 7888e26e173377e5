# Diphda-KVC

Diphda-KVC is the sliding-window KV-cache ring of an LLM decode accelerator. It
keeps one KV head's rolling key and value windows for up to eight
local-attention layers, takes appends from the projection unit on its west
edge and streams a layer's window to the attention engine on its east edge,
with every key re-rotated to the layer's current offset and the layer's sink
tokens last. It is built in ASAP7 at 1.0 GHz as four copies of one hardened
partition (`kvc_part`) and a top level (`kvc_top`), 37 SRAMs in all.

![Top level, routed, with its units in colour](runs/kvc_top_routed.png)

## Status

Release 1.1 of Diphda-KVC, the hold repair recovery, is commit 01f66b3,
tagged `v1.1`; its figures below come from the development build of runs
part-20 and top-25, which its release build reproduced, and the release record
`runs/release.rst` gives them beside release 1.0's. The RTL is that of release 1.0 (commit 4e3b43b);
constraints and flow changed. The block places 106,607 cells, 1,848 of them
hold repair cells, where release 1.0 (commit dd022f1, tag `v1.0`) placed
119,253 with 16,161: the partition's bus inputs have minimum input delays from
the flat timing of release 1.0, the scan chains are ordered by clock branch
after the tree, hold repair takes the kit's delay cells, pads no end that
meets its margin, and works to margins from what sign-off needs
(`runs/hold_recovery.rst`). In the development build both levels' whole
sign-off ended SIGNOFF PASS with `--record` (runs part-20 and top-25 in
`runs/signoff.csv`). The project's checks passed there: flat timing across
both levels with extracted parasitics at SS and FF in both modes on top-25,
with the partitions' minimum input delays held to the flat design except at
`u_part3`'s append and notify inputs (see below), and the hold cell count on
top-25; the SLVT share, the outline, channels and cell count, the bus plan
station for station and the scan shift through all 12 chains ran on top-24,
the layout before the last partition change. A fresh clone of 01f66b3 with no
build folder then ran `make release` without an edit in 71 minutes: both
levels' whole sign-off ended SIGNOFF PASS (the partition's 27 and the top's
29 recorded figures reproduced, the goals of release 1.1 met), every project
check passed on the release layouts (SLVT, outline, bus plan, scan shift of
all 12 chains, hold cells, flat timing), and each level's sign-off with
`--release` ended SIGNOFF PASS with nothing open. The clone had no changed
file afterwards. Later commits change only documents and run records. `tb/pending`, the
bench's locked list of open items, lists none.

Release 1.0 stays buildable from its tag: `git clone` the repository,
`git checkout v1.0` in a folder with no build folder, and run `make release`
there. `signoff lock` on such a checkout of `v1.0` passes against the limits
locked today (32 files, and no pending row off the locked list).

Since the first full pass, an evicting append no longer holds the gathers of
other layers (design review D1). The workload run fails any gap between
gathers that no wait of the interface specification explains, and it shows
none on the RTL and on both netlists (`gather_gap_cycles 0`), where the RTL of
commit 260106b had 33 gaps of up to 78 cycles. RTL freeze was declared with
that commit; the two RTL changes after it, commits 5e85c24 and 4e3b43b, name
their reasons (the failing gap check, and a failing case of the evict run
from the protocol model). The top's repair buffers were cut at their cause,
from 34,761 placed top cells to 26,873 (`runs/kvc_top_repair.rst`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C, 5% OCV) | 1.0 GHz, setup slack >= 0 | partition +16.8 ps; top +56.4 ps; flat +29.0 ps | sign-off part-20 and top-25; flat timing of top-25 |
| hold, fast corner | >= 0 | partition +4.2 ps; top +3.5 ps; flat +2.1 ps | same runs |
| scan shift, 100 MHz | setup and hold >= 0 | flat setup +449.5 ps, hold +3.5 ps; 12 chains shift | flat timing and scan shift check of top-25 |
| gather latency | at most 18 cycles | 16 cycles, RTL and both netlists | bench run workload; sign-off `gatesim` of top-25 |
| token spacing | 16/N cycles with N = 4, no gaps | 4 cycles; no unexplained gap between gathers (`gather_gap_cycles 0`), RTL and both netlists | same runs |
| append visible to gathers | from t+6 | from t+0 (t+6 for a sink) | bench runs workload and sinks |
| coefficient rewrite | at most 80 cycles | 68 to 76 cycles | plan, section Latency, rewrite and visibility; pipeline model |
| rotators per partition | 2 to 4 | 4 | RTL |
| cells | about 104,000 placed; estimates 22,000 a partition and 16,000 top | 106,607: partition 20,573 (14,620 synthesized), top 24,315 (18,841 synthesized); hold repair cells 1,848 (release 1.0: 16,161) | `make repair-buffers` on part-20 and top-25 |
| partition utilization | 54% at the start | 54.0% at the start, 58.3% routed | partition floorplan, sign-off `placement` of part-20 |
| outline | near 3:1, west to east; channels at most 12 um; at most 24,952 um2 and 160,150 um2 | partition 118.476 x 210.6 um, 24,951 um2; top 692.928 x 231.12 um, 160,150 um2, 3.0:1; channels 11.988 um | sign-off `goals`, outline check of top-25 |
| SLVT share | at most 32% of cells | 0% | SLVT check of the routed layouts |
| static IR drop | 1% partition, 2% top | 0.31% partition, 1.17% top | sign-off `ir` of part-20 and top-25 |
| power at the sustained workload (estimate) | no higher than release 1.0: 55.5 mW a partition, 260.4 mW the block | 55.0 mW a partition, 258.6 mW the block | sign-off `power` of part-20 and top-25 |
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
- The partition's minimum input delays hold at `u_part0` to `u_part2`, but
  not at `u_part3`, whose append and notify inputs come from the top's
  ingress registers: they change up to 17.4 ps before its mean clock arrival
  at FF (budgets 20 and 0 ps). Hold is met there end by end in the flat
  timing, and `make flat-timing` lists the two buses as not held to their
  budgets (the bus plan, section Minimum input delays).
- No crosstalk analysis: sign-off times none and no limit asks for one. The
  flow no longer pads hold against coupling; its hold margins (2 ps on the
  partition's routes, 4 ps at the top) stand in.
- The block places 106,607 cells, 2% over the estimate of about 104,000 (see
  the plan, section Cell counts). The top keeps 610 hold cells on its append
  port inputs, whose minimum delay of 0 the specification fixes, and 97 on
  the ingress outputs into `u_part3`, which meet that partition's minimum
  input delay.
- The integration guide's figures come from run top-21 of release 1.0, except
  where it names top-25; the interface, outline, pins, budgets and clocking
  are those of release 1.1 too.

## Using the repository

`make signoff` builds both levels from a clean checkout to GDS, runs each
level's whole sign-off in turn (the partition first, since the top's `levels`
check reads its run) and then the project's own checks (`make checks`). It
takes about an hour on this machine, and a whole sign-off needs up to 36 GB.
`make release` adds each level's sign-off with `--release`, under which
nothing may stand open, and takes about half an hour more.
`make ci` runs what continuous integration runs (`bash .ci/run` wraps it):
sign-off's function checks of both levels, the partition through placement,
its equivalence with the RTL, the floorplan and scan check, and the early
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
| `model/` | reference model, test-case generator and protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and hooks of both levels |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `tools/` | everything that names the team's tools |
| `runs/` | run table, run records, layout pictures and report excerpts |
