# Diphda-KVC

Diphda-KVC is the sliding-window KV-cache ring of an LLM decode accelerator. It
keeps one KV head's rolling key and value windows for up to eight
local-attention layers, takes appends from the projection unit on its west
edge and streams a layer's window to the attention engine on its east edge,
with every key re-rotated to the layer's current offset and the layer's sink
tokens last. It is built in ASAP7 at 1.0 GHz as four copies of one hardened
partition (`kvc_part`) and a top level (`kvc_top`), 37 SRAMs in all.

![Top level, routed](runs/kvc_top_routed.png)

## Status

The design is not signed off. Both levels have been routed to GDS and run
through the whole sign-off once. The partition passes 26 of its 28 checks,
DRC and LVS among them, and misses setup at the slow and typical corners
(`signoff/pending` lists each miss with its figure). The top's whole
sign-off ends SIGNOFF OPEN: 28 checks pass, and only `levels` stays open
until the partition passes. The RTL is not frozen yet, because the partition's setup miss needs
one more RTL change: four clock gates take their enables straight from input
pins and miss by up to 171 ps once the clock tree is built.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C, 5% OCV) | 1.0 GHz, setup slack >= 0 | partition -171 ps; top +80 ps | whole sign-off: partition run part-10, top run recorded in `runs/signoff.csv` |
| hold, fast corner | >= 0 | partition +1 ps; top +14 ps | same sign-off runs |
| gather latency | at most 18 cycles | 16 cycles | bench run workload |
| token spacing | 16/N cycles with N = 4 | 4 cycles, no gap inside a gather | bench run workload |
| append visible to gathers | from t+6 | from t+0 (t+6 for a sink) | bench runs workload and sinks |
| coefficient rewrite | at most 80 cycles | 69 cycles | unit test of the phase engine |
| rotators per partition | 2 to 4 | 4 | RTL |
| cells, partition and top | about 22,000 and 16,000 (estimates) | partition 14,722 synthesized, 23,422 routed; top 18,319 synthesized, 41,606 routed (16,100 of them repair buffers) | sign-off `size` and `placement` |
| partition utilization | 54% at the start | 54% core sizing, 60.0% routed | partition flow, sign-off |
| outline | near 3:1, west to east | 649.7 x 231.1 um, 2.81:1 | top floorplan, outline check (fails its 5% window) |
| SLVT share | at most 32% of cells | 0% | SLVT check on the placed layouts |
| static IR drop | 1% partition, 2% top | 0.38% partition, 1.12% top | sign-off `ir` |
| mutants | 85% of 30, 70% of 20 control | top 28/30 and 19/20; partition 27/30 and 14/20 | sign-off `mutants` |
| line and branch coverage | 90% | top 99.2% and 98.8%; partition 100% | sign-off `coverage` |
| protocol models | pass in under 5 minutes each | pass, 142 s and 139 s | `make model` |

Timing figures that cross an SRAM rest on the macros' typical-only views and
are estimates. The figures come from the layouts built from the RTL of
commit da48dcf, the flow files of this commit, and the runs named in
`runs/runs.csv`. Flat timing across both levels with extracted parasitics has
not been run yet (`make flat-timing` needs the routed partition's SPEF).

## Using the repository

`make ci` runs what continuous integration runs (`bash .ci/run` wraps it):
sign-off's function checks of both levels, the partition through placement,
its equivalence with the RTL, the floorplan and scan check, and the early
sign-off of both levels. `make help` lists the other targets: `make model` for
the protocol models, `make cases` for the test inputs, `make unit` and
`make xcheck` for the simulator runs, `make checks` for the project's own
checks, and the flow targets of both levels (`part-signoff`, `top-all`).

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
