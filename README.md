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

Both levels are signed off. From one build of the committed files, the
partition's whole sign-off ends SIGNOFF PASS (run part-15, 27 checks) and the
top's ends SIGNOFF PASS with the partition's run counted in `levels` (run
top-17, 29 checks). The project's own checks pass on the routed layouts: flat
timing across both levels with extracted parasitics at SS and FF in both
modes, the SLVT share, the outline, channels and cell count, the bus plan
station for station, the scan shift through all 12 chains, and the four-state
check after reset. `signoff/pending` is empty.

A clean clone built everything with `make signoff`. Its partition sign-off
passed, and its top sign-off failed only on a stale row of `signoff/pending`,
which commit 892d3f9 removed; the top's sign-off and the project's checks then
passed in that same build, and sign-off's `record` found every recorded figure
reproduced (21 of the partition's and 23 of the top's).

RTL freeze is declared with the RTL of commit 260106b, the last RTL change,
which its commit message ties to the partition's sign-off slack report. From
here on an RTL change names its reason from a report, a review or a failing
test in its commit.

At the 54% starting utilization the partition's floorplan (run part-15) gives
a core and die of 118.476 x 210.6 um, 24,951.0 um2 (banks 11,235.8 um2 and
synthesized cells 2,237.6 um2). The top's die is 692.928 x 231.12 um,
160,149.5 um2. These outlines are not yet among the locked limits.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C, 5% OCV) | 1.0 GHz, setup slack >= 0 | partition +3.9 ps; top +73.2 ps; flat +18.5 ps | sign-off part-15 and top-17; flat timing of top-17 |
| hold, fast corner | >= 0 | partition +9.6 ps; top +13.2 ps; flat +9.6 ps | same runs |
| scan shift, 100 MHz | setup and hold >= 0 | flat setup +455 ps, hold +9.6 ps; 12 chains shift | flat timing and scan shift check of top-17 |
| gather latency | at most 18 cycles | 16 cycles, RTL and both netlists | bench run workload; sign-off `gatesim` of top-17 |
| token spacing | 16/N cycles with N = 4 | 4 cycles, no gap inside a gather, RTL and both netlists | same runs |
| append visible to gathers | from t+6 | from t+0 (t+6 for a sink) | bench runs workload and sinks |
| coefficient rewrite | at most 80 cycles | 69 cycles | unit test of the phase engine |
| rotators per partition | 2 to 4 | 4 | RTL |
| cells | about 104,000 placed; estimates 22,000 a partition and 16,000 top | 127,141: partition 23,095 (14,620 synthesized), top 34,761 (18,324 synthesized) | project cell count of top-17 and part-15 |
| partition utilization | 54% at the start | 54.0% at the start, 59.4% routed | partition floorplan, sign-off `placement` of part-15 |
| outline | near 3:1, west to east; channels at most 12 um | 692.928 x 231.12 um, 3.0:1; channels 11.988 um | outline check of top-17 |
| SLVT share | at most 32% of cells | 0% | SLVT check of the routed layouts |
| static IR drop | 1% partition, 2% top | 0.28% partition, 1.17% top | sign-off `ir` of part-15 and top-17 |
| mutants | 85% of 30, 70% of 20 control | top 90% and 95%; partition 90% and 75% | sign-off `mutants` |
| line and branch coverage | 90% | top 99.2% and 98.8%; partition 100% | sign-off `coverage` |
| protocol models | pass in under 5 minutes each | pass, 138 s and 137 s | `make model` |

Timing and power figures that rest on an SRAM use the macros' typical-only
views (with a 10% timing derate) and are estimates. The layouts were built
from the RTL of commit 260106b and the flow files of this commit;
`runs/runs.csv` lists every run, and `runs/` holds the run records, the
sign-off and flat timing excerpts and the layout pictures.

What was not checked, or only in part:

- Flat timing covers the slow and fast corners; the typical corner is timed
  by sign-off alone, level by level.
- The four-state check and the bench change the reset pins only at clock
  edges, so the asynchronous side of the reset synchronizers is not simulated
  (design review case C3).
- The wrap-hazard guard cannot fire at the ports under the present timing. It
  is tested in the write scheduler's unit test and ordered by the pipeline
  model, not by a top-level run.
- The cell count is 22% above the requirements' estimate of 104,000: clock
  tree, port, repair and hold buffers add 66% to the 76,804 synthesized cells.

## Using the repository

`make signoff` builds both levels from a clean checkout to GDS, runs each
level's whole sign-off in turn (the partition first, since the top's `levels`
check reads its run) and then the project's own checks (`make checks`). It
takes about an hour on this machine, and a whole sign-off needs up to 36 GB.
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
plan with the partition budgets in `doc/`.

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
