kvc_top from placement to GDS
=============================

This record follows the top level of Diphda-KVC from its placed database to
the routed layout, the GDS and sign-off. Each section below is a run that
decided something: what it showed, why, what was changed, and the figures
before and after. Rows of the run table ``runs.csv`` carry the same run names.

You run the flow with ``make top-all``. Each stage runs again only when the
content of its inputs changes:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Stage
   * - ``top-views``
     - Partition views: the routed LEF, Liberty per corner and GDS once all
       of them exist, else views written from the placed partition. The top
       takes the abstract with its obstructions cut back to the block's
       outline.
   * - ``top-synth`` to ``top-place``
     - Synthesis, floorplan with power grid and bumps, placement.
   * - ``top-cts``
     - Clock trunks, trees below the region taps, balance, timing repair.
   * - ``top-grt``
     - Global routing with repair, judged before detailed routing.
   * - ``top-route``
     - Detailed routing, antenna check, fillers; stops on router violations.
   * - ``top-eco``
     - Repair on extracted parasitics of the routed design, incremental
       routing of the touched nets.
   * - ``top-final``
     - Final database and DEF, timing of both modes at both corners on
       extracted parasitics, drop at the bumps.
   * - ``top-gds``
     - KLayout merge with the partition's GDS, pin shapes onto drawn metal.
   * - ``top-signoff``
     - The whole sign-off, one on the machine at a time.

The times below are wall times on four pinned cores. From synthesis to the
final report the top takes about two minutes.

Clock structure
---------------

The clock ``clk`` enters in the middle of the north edge. A root buffer at
the pin drives a centre buffer over the middle of the partition row, which
drives one buffer over the middle of each pair of partitions. Each pair's
buffer drives a tap just above each of its two partitions' clock pins, and a
feed to its region: the ingress in the west, everything else in the east. The
regions' taps stand in the north strip, and the tree builder builds the
regions' trees below them. The synchronizers in the middle of the north strip
have a tap of their own on the root. The register clock ``reg_clk`` has a root
at its pin, a feed over the east pair and a tap for the AXI slave, and a tap
for its synchronizer.

Because each region shares the trunk with its two neighbour partitions down to
the pair's buffer, clock reconvergence takes that part of the derate off the
paths between them. The trunk's cells and its nets down to the partitions'
pins are kept from the tree builder and from the repairs.

After the tree, a balance step delays the early groups at the slow corner
until each is within 5 ps of the latest: the partitions (pin arrival plus the
clock tree delay that their view gives), the west and east regions, the
middle synchronizers, and the register clock's east and middle groups. The
partitions take their delay at each of the four taps alike. Registers that
the tree clocks more than 30 ps ahead of their clock's mean then get a delay
buffer on their leaf net. The SRAMs' clock pins are taken off the clock before
the tree and hung on the east tree one level above the leaf nearest each
SRAM: the SRAMs ask 50 ps of hold on every input, and that clock gives it
without a hold chain on each input.

Runs with the placed partition views
-------------------------------------

These runs used views written from the placed partition, which has no clock
tree: its clock pin loads the top with 243 fF, and its clock tree delay is 0.

top-01: first global route
~~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing stopped before it began:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_part0/part_id[0] (kvc_part). 40 pins have none
   (kvc_part/clk N: 4, ... kvc_part/test_mode N: 4). 20 pins of blocks lie on no track of their layer

The partition is 118.584 um wide, an odd number of half M5 pitches, so every
other copy stood half a pitch off the M5 tracks. The other copies' north pins
were shut in by the abstract's obstructions, which reach 23 nm past the
block's outline because the partition's M5 supply straps do. The floorplan
now rounds the step from one partition to the next up to the M5 pitch
(channels of 12.024 um), and the top cuts the abstract's obstructions back to
the outline (``flow/scripts/top_lef_outline.tcl``). The straps themselves
still reach past the outline in the partition's layout.

top-02: the first route to the end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With a first trunk (regions fed from the root), the route was clean and met
timing, but repair had added 3,756 hold buffers after the tree and 3,788 more
at global routing, 19,976 repair buffers in all. Hold chains by endpoint:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Endpoints
     - Buffers
     - Cause
   * - ingress registers from ``app_data``
     - 2,554
     - input ports against the mean arrival, 5% derate on 400 ps of latency
   * - output registers from ``u_part0``
     - 1,584
     - the gated output branch clocked late, derate
   * - value SRAM ``wd_in``
     - 1,394
     - 50 ps SRAM hold, SRAM clocked at the leaves

The SRAMs were moved one tree level up, and the regions' feeds onto the
pairs' buffers. The hold deficit to the output registers and the SRAM inputs
fell from 43 ns and 25 ns summed over their endpoints to under 1 ns.

top-03: the balance ran away, then missed the west region
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the regions below the pairs, delay added ahead of the centre buffer
raised the regions too, and the aim rose with each buffer (latencies of 735
to 892 ps). The partitions now take their delay at their four taps. The
regions were first told apart by place, but the placer had put the ingress's
clock gate and two of its registers in the north strip over ``u_part3``, so the
west feed reached 18 of the west region's 528 registers and its delay chain
grew to 17 buffers. The regions are now told apart by unit (``TOP_WEST_CELLS``,
``TOP_MIDDLE_CELLS``). The aim is now set once, from the latest group.

top-04: global routing stopped on the resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The judgement at global routing stopped the flow:

.. code-block:: text

   Global route: slow  setup wns  -0.064 tns   -0.126  hold wns   0.033 tns    0.000
   Startpoint: reg_rst_n (input port clocked by reg_clk)
   0.00  540.52 ^ input external delay ... 500.00 max_delay ... -74.77 slack (VIOLATED)

The resets had input delays against the registers' mean arrival, whose
latency (535 ps) counted into the 500 ps bound although the bound ignores
clock latency. The resets now take input delays against their clocks' edges
in both modes. Setup went from -0.075 ns after the tree to +0.058 ns.

top-05: the drop at the bumps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first bump plan (16 um pads 43.2 um apart) dropped 17.8 mV (2.5%) at the
slow corner's cell power, without the partitions' power, which the flow's
analysis does not see. Trials on the routed database:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Grid
     - Drop (mV)
     - Drop (%)
   * - M7 10.8 um, M8 and M9 21.6 um, bumps 43.2 um
     - 17.8
     - 2.5
   * - bumps 32.4 um
     - 14.2
     - 2.0
   * - M8 and M9 10.8 um
     - 14.9
     - 2.1
   * - M7 5.4 um
     - 11.1
     - 1.6
   * - M7 5.4 um, M8 and M9 10.8 um, bumps 32.4 um
     - 7.6
     - 1.1

The last grid was kept, with 140 bumps in 7 rows of 20, VDD and VSS in turn.
Sign-off gets four feed points on the M9 strap under each pad
(``scripts/check_bumps.py`` holds the configuration to the power plan).

top-06: north pins beside the strap stacks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With M7 straps every 2.7 um, the router left two spacing faults on M5 between
north pins (``scan_out[8]``, ``axi_wdata[1]``) and the M5 pads of the straps' via
stacks on the top row. North pins now keep off the tracks within 100 nm of an
M7 strap. Router violations went from 2 to 0.

top-07: overflow at global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final congestion report held 851 overflowing edges, 773 of them on M6,
although the route finished: the stream outputs cross the sink SRAMs on M6 to
the east edge, and a via stack from every SRAM supply bar to M7 shut a third of
the M6 tracks over them. The make include now fails on any overflow left.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Change
     - Overflow
     - Setup at global route (ns)
   * - none
     - 851
     - +0.088
   * - reserve 10% on M6 and M7
     - 91
     - +0.091
   * - SRAM bars joined through M5 and M6 straps
     - 4
     - +0.041
   * - M5 straps over SRAMs at 5.4 um, 100 congestion rounds
     - 2
     - +0.065
   * - stacks to M7 two cuts wide, placement density 0.45
     - 0
     - +0.050

With the narrower stacks the drop rose from 1.19% to 1.27%.

top-08: sign-off between layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/kvc_top.toml --only slack,electrical,clocks`` on this
layout: setup +0.061 ns, hold +0.015 ns. Port skew first failed at the slow
corner (``u_ingress.append_valid`` 65 ps ahead of the mean, limit 50 ps); the
step that delays early registers cured it. Left with these views:

* pulse width at every partition clock pin, from the placed view's
  ``min_pulse_width`` of 4.8 ns;
* slew at the partitions' clock pins (0.381 ns at the slow corner), from the
  placed view's pin load;
* slew at each partition's ``scan_out[1]`` (0.374 ns) and at ``append_in_data``
  bits 64 to 70 (up to 0.327 ns against the view's 0.274 ns), driven from
  inside the partition straight across a channel with no rows.

Runs with the routed partition views
-------------------------------------

The routed views load the top's clock tap with 9.3 fF, and give the partition's
own clock tree as a table over the pin's slew: 267 to 296 ps early and 309 to
337 ps late at the slow corner, 167 to 204 ps at the fast one. The balance step
takes the mean of the two at the slew of each clock pin.

top-09: routed views, before the partition's GDS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions came out within 2 ps of the east region without a delay buffer
(slow corner, partition pin arrival plus its tree, against the east registers):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Corner
     - Partitions
     - West
     - East
     - Middle
     - ``reg_clk`` east
     - ``reg_clk`` middle
   * - slow, before
     - 497.6
     - 436.8
     - 500.7
     - 59.7
     - 216.0
     - 67.1
   * - slow, after
     - 495.7
     - 502.3
     - 499.4
     - 498.9
     - 500.0
     - 501.2
   * - fast, after
     - 301.1
     - 282.6
     - 291.4
     - 258.7
     - 282.3
     - 259.2

Latencies are in ps, midway between early and late. At the fast corner the
partitions stand 10 to 40 ps after the regions; the step balances at the slow
corner only. Sign-off between layouts passed slack (setup +0.088 ns, hold
+0.016 ns) and clocks. Electrical failed only on pins that the partition
drives: each ``scan_out[1]`` (0.400 ns at the slow corner against 0.32 ns) and
``stream_in_data`` bits 23, 28, 75 and 287 (up to 0.284 ns against the view's
0.233 ns). Those nets run from one partition straight into the next across a
channel, where the top has no rows for a buffer. The partition's next views
passed them.

top-10: first whole sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/kvc_top.toml --out
build/signoff_kvc_top`` took 27 minutes. 23 checks passed (setup +0.069 ns,
hold +0.015 ns, drop within the 2% limit, routing, clocks, electrical, power
38.4 mW). It failed:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Check
     - Report
     - Cause and fix
   * - gatesim, rtl
     - ``admission`` fails on both netlists; ``u_ring_ctrl.req_ready`` differs
       from the RTL
     - The ring controller's RTL changed after the top was synthesized. The
       top was synthesized and laid out again.
   * - lvs, drc
     - ``kvc_part is not drawn as in its library``; 17,000 M4 markers inside the
       partitions (M4.W.3, M4.AUX.3, M4.S.1)
     - The flow's merge read the top's DEF and the partition's GDS into one
       layout, and their via cells of the same generated names ran together
       (14,878 pieces of M4 differed). The top's GDS is now merged with an
       empty partition cell, and ``flow/scripts/top_gds_merge.py`` places the
       partition's own GDS in it with its via cells renamed, and checks that
       the partition is drawn as in its GDS.
   * - crossings
     - ``rst_n`` and ``reg_rst_n`` into their synchronizers have no entry
     - Both listed as reset crossings in ``signoff/kvc_top.toml``.
   * - levels
     - the partition's own sign-off says FAIL
     - The partition's.
   * - record
     - ``runs/signoff.csv`` has no row for ``kvc_top``
     - The next whole run is made with ``--record``.

top-11: whole sign-off after the fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the top synthesized from the current RTL, the new GDS merge and the reset
crossings listed, the same command with ``--record`` passed 28 checks in 13
minutes: drc and lvs clean, setup +0.021 ns at the slow corner, hold +0.013 ns
at the fast one, drop 0.99%. Only levels failed, on the partition's own
sign-off.

top-12: the partition's last views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition then wrote new views and a new GDS, and the top was built again.
Global routing stopped on one overflowing M3 edge beside the sink SRAMs'
pins (capacity 28, usage 29). With a sixth of the lower layers' tracks in
reserve instead of a fifth, the overflow was 0 and the route clean.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Setup slow (ns)
     - Hold slow (ns)
     - Setup fast (ns)
     - Hold fast (ns)
   * - after the tree and repair
     - +0.026
     - +0.026
     - +0.276
     - +0.010
   * - global route
     - +0.067
     - +0.035
     - +0.297
     - +0.010
   * - routed, extracted
     - +0.079
     - +0.030
     - +0.300
     - +0.005
   * - after the ECO (hold margin 10 ps)
     - +0.079
     - +0.037
     - +0.300
     - +0.015
   * - sign-off, SS and FF
     - +0.080
     - +0.037
     - +0.313
     - +0.014

The ECO found hold under its 10 ps margin at the fast corner, added hold
buffers and routed 1,796 nets again with no violation left. The shift mode
has +0.455 ns of setup and the same hold. The top has 41,606 cells without
fill (5,181 um2), of which 16,100 are repair buffers: 3,882 hold buffers went
in after the tree and 2,251 at global routing, most of them on the 512 append
inputs, which the 5% derates on 500 ps of clock latency leave short of hold.

The whole sign-off (``--record``, 15 minutes) ended OPEN: every check passed
but levels, which is on ``signoff/pending`` because the partition's own
sign-off fails. Excerpts are in ``kvc_top_signoff.txt``. Sign-off counts each
partition with its own run's power: 252 mW in all, 244 mW of it in macros,
and the drop at the bumps stays at 1.12% against the limit of 2%.

Outline at 3:1 and the partition's new layout (top-13 to top-17)
----------------------------------------------------------------

The die of top-12 was 649.7 x 231.1 um, 2.81:1, outside the outline check's
window around the specified 3:1. The west region grew from 25 to 41 um and the
east region from 90 to 118 um. The first run with the wider die (top-13, with
the views of partition run part-14) stopped at global routing:

::

  Clock tree: built slow  setup wns  -1.065 tns   -4.514  hold wns  -0.071 tns  -20.797
  Endpoint: u_part3 (rising edge-triggered flip-flop clocked by clk)
                       -1419.56 -272.11   library setup time
                                -978.32   slack (VIOLATED)

The partition, whose functional mode now holds ``scan_en`` at 0, no longer
repairs the scan enable's setup, and its view asks 1.4 ns at that pin. The top's
functional mode now holds ``scan_en`` and ``test_mode`` at 0 as well, and its
flow leaves them free for hold repair from the tree on. Top-14 then met timing
at global routing (+91 ps), and its power plan laid new bumps, whose feed
points went into the sign-off configuration.

With the views of the passing partition (part-15) the die came out at
693.36 um with 12.036 um channels (top-15): rounding the step between
partitions up to the M5 grid made the channels wider than the specified
12 um. The step is now rounded down, which gives 11.988 um channels and a die
of 692.928 x 231.12 um, 3.0:1 (top-16). Top-16 passed its whole sign-off, but
flat timing failed:

.. list-table::
   :header-rows: 1

   * - Flat timing, SS, functional
     - top-16
     - top-17
   * - Setup WNS
     - -21.7 ps (notify through four feedthroughs to ``req_ready``)
     - +18.5 ps
   * - Hold WNS
     - -6.7 ps (``u_part0``'s coefficient registers)
     - +26.6 ps
   * - Partition registers against the top's launch register
     - 211 ps later
     - balanced

The partition's views had been written after extraction without reading its
result, so they carried no wire delay: a feedthrough's arc read 33 ps where the
flat design spends about 85 ps, and the clock-tree path was short, so the
balance step put six delay buffers (200 ps) ahead of the partitions. With the
extracted wires read into the views (clock-tree path 255 ps at SS), the
balance moved the top's own groups to the partitions instead
(``Balance: after slow partitions 526.2 ... register_middle 528.4``).

Final layout and sign-off (top-17)
----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 692.928 x 231.12 um, 160,150 um2, 3.0:1; channels 11.988 um
   * - Cells, placed
     - 33,063 (18,324 synthesized), 4,713 um2; 75,611 cells over both levels
       in sign-off's count, 127,141 in the project's (4 x 23,095 + 34,761)
   * - Router violations, DRC
     - 0, 0
   * - Sign-off setup slack, SS / TT / FF
     - +73.2 ps / +230.7 ps / +314.5 ps
   * - Sign-off hold slack, SS / TT / FF
     - +37.0 ps / +23.3 ps / +13.2 ps
   * - Clock latency, skew, slew, port skew
     - 501 ps, 79 ps, 30 ps, 29 ps
   * - Static IR drop, power
     - 1.17% of 2%, 257 mW (the SRAMs' share from the stated macro power)
   * - Mutants, coverage
     - 90% and 95% control; 99.2% lines, 98.8% branches
   * - Flat timing, SS / FF, functional
     - setup +18.5 ps / +307.0 ps, hold +26.6 ps / +9.6 ps
   * - Flat timing, SS / FF, shift
     - setup +455.0 ps / +475.9 ps, hold +30.5 ps / +9.6 ps

The whole sign-off (``--record``, 19 minutes) passed: SIGNOFF PASS, 29 checks,
levels included. Excerpts are in ``kvc_top_signoff.txt`` and
``flat_timing.txt``. Timing through the SRAMs rests on their typical-only
views with a 10% derate and is an estimate to that extent, and so is the power
of the SRAMs.

Appends that hold only their own layer (top-18 to top-20)
----------------------------------------------------------

The sign-off bench of top-17 printed ``gather_gap_cycles 79``: in the
workload run a gather of one layer waited behind another layer's evicting
append, whose coefficient rewrite held every gather. The bench's new gap check
fails that RTL (commit 260106b) with 33 unexplained gaps, the worst 78 cycles.
The RTL now holds only the appending layer's gathers and shares the
coefficient SRAM's port between the rewrite and the gathers.

top-18 selected each layer's hold by ``req_layer`` in the request's own cycle,
which put a path from an input pin to an output pin into one cycle. Its global
route stopped on that path:

::

  Global route: slow  setup wns  -0.044 tns   -0.044  hold wns  -0.004 tns   -0.004
  Startpoint: req_layer[0] (input port clocked by clk)
  Endpoint: req_ready (output port clocked by clk)
                        554.9  554.9   clock network delay (propagated)
                        400.0  954.9 v input external delay
                        477.8 1477.8   clock network delay (propagated)
                       -400.0 1047.8   output external delay
                              -43.4   slack (VIOLATED)

Of the 170 ps that the two 400 ps budgets and the uncertainty leave, the 5%
derate on the reference register's clock latency takes 77 ps at the two ends,
and the input buffer, two gates and the output buffer need 136 ps. The design
review found the same path (case P2). ``req_ready`` is a register again: while
a layer is held it rises only for a request presented in the cycle before,
whose layer then cannot change.

top-19 (RTL of commit 5e85c24) and top-20 (commit 4e3b43b, which starts the
rewrite one cycle earlier) went from synthesis to GDS in about five minutes
each. top-20's whole sign-off passed every check but two: ``levels``, since
the partition's run at that time still had a testbench older than the RTL, and
``record``, since the bench's figures changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-17
     - top-18
     - top-20
   * - Synthesized cells
     - 18,324
     - 18,930
     - 18,899
   * - ``gather_gap_cycles`` (worst unexplained gap)
     - 79 (all gaps counted)
     - not simulated
     - 0
   * - Worst own-layer wait, worst short-spacing wait
     - (not classified)
     -
     - 57 and 2 cycles
   * - Global route, setup and hold at SS
     - (not kept)
     - -44 ps, -4 ps
     - +69 ps, +30 ps
   * - Sign-off setup, SS; hold, FF
     - +73.2 ps, +13.2 ps
     -
     - +69.1 ps, +14.0 ps

The gate-level runs of sign-off (``gatesim``, synthesized and routed
netlists) passed the workload with ``gather_gap_cycles 0``, a latency of 16
cycles and one token every 4 cycles.

Open points
-----------

* The top is signed off only against the partition's views and GDS as they
  stand; each new partition run sends the top through the flow and sign-off
  again (``make top-all``, then ``make top-signoff``).
* The balance step works at the slow corner. At the fast corner the
  partitions stand up to 20 ps after the east region and 40 ps after the
  synchronizers; sign-off's port skew (45 ps against 50 ps) passes.
* The abstract's obstructions are cut back to the outline in the top's copy
  of the LEF, which sign-off takes; the partition's M5 supply straps still
  reach 23 nm past its edge in its layout.
* Sign-off times the top by the partition's Liberty views. The project's flat
  timing checks both levels together at SS and FF in both modes; the typical
  corner is not timed flat.
* The flow repairs hold at two corners only; the typical corner is seen only
  by sign-off.
* The repair buffers nets into and over the partitions for sharper edges
  (about 6,400 buffers at global routing), which no limit asks for.
