Diphda-KVC integration guide
============================

You place Diphda-KVC on the accelerator as a hard block, ``kvc_top``, 32
copies to a chip. Each copy is 692.928 um by 231.12 um, takes appends on its
west edge and streams gathers from its east edge, and has its clock, reset,
test and register pins on its north edge. Supply enters on the block's own M9
straps. This guide gives what you need to place, feed, clock, reset, time and
test the block, and lists the hand-off views that describe it.

The figures in this guide come from runs top-27 and part-21 of release 1.2,
signed off with ``clk`` at 909 ps (a 1.1 GHz speed grade), and from the
hand-off views of run top-27. The same layout meets the specification's
1.0 GHz. Run top-27 is the top-level layout, built with the partitions of run
part-21. Release 1.2 changes no port, pin, outline or budget of the block, and
the section Release 1.2 compares it with release 1.1. Release 1.3 adds a
register by an ECO of that layout and keeps every pin, budget and outline;
its section gives what changed and where its views are. The last section lists
every figure with the run and the file or command that gave it, so that you
can check them against a later build. Timing and power that rest on an SRAM
use the macros' typical-only views (with a 10% timing derate) and are
estimates.

.. figure:: ../runs/kvc_top_routed.png
   :width: 100%

   Run top-27 of release 1.2, routed. The four partitions are the outlined
   blocks, the SRAMs of the east region are filled in the colour of their
   unit, and the grey cells are logic and repair buffers without a unit of
   their own (``make top-routed-picture``, copied into ``runs/`` by
   ``make pictures``).


Abstract
--------

The abstract ``kvc_top.lef`` describes one macro of class BLOCK, 692.928 um
by 231.12 um, with 612 input and 834 output pins and the supply pins
``VDD`` and ``VSS``. Signal pins stand on the west, east and north edges, and
the south edge has none.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Pins
     - Edge
     - Layer
     - Position (block frame, um)
   * - ``app_data[511:0]``
     - west
     - M6
     - y = 153.744 to 220.240, at the heights of the append pins of
       ``u_part3``
   * - ``app_valid``, ``app_first``, ``app_layer[2:0]``, ``app_ready``
     - west
     - M4
     - y = 103.692 to 123.660
   * - ``str_data[767:0]``, ``str_valid``
     - east
     - M6
     - y = 10.960 to 153.424, at the heights of the stream pins of
       ``u_part0``
   * - ``str_tag[7:0]``, ``str_last``, ``str_empty``
     - east
     - M4
     - y = 103.692 to 112.908
   * - ``req_valid``, ``req_ready``, ``req_layer[2:0]``, ``req_tag[7:0]``
     - east
     - M4
     - y = 114.060 to 126.540
   * - ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, ``test_mode``,
       ``scan_en``
     - north
     - M5
     - x = 344.508, 345.612, 345.996, 346.380, 346.764 and 347.148
   * - ``scan_in[2Q+1:2Q]``, ``scan_out[2Q+1:2Q]`` of ``u_partQ``
     - north
     - M5
     - above each partition: x = 502.7 to 504.4 (Q = 0), 372.2 to 374.0
       (Q = 1), 241.8 to 243.5 (Q = 2), 111.3 to 113.0 (Q = 3)
   * - ``scan_in[11:8]``, ``scan_out[11:8]``
     - north
     - M5
     - x = 575.9 to 583.2
   * - ``axi_*`` (106 pins)
     - north
     - M5
     - x = 583.932 to 691.260, above the east region

Pin shapes are 0.4 um deep into the block and one track wide: 32 nm on M6,
24 nm on M4 and M5.

The obstruction covers the whole block on every layer from M1 to M9, so you
cannot route over it, and every wire must reach its pin from outside the
outline. The obstruction and the layout's M5 to M7 strap ends reach 27 nm
past the north edge (to y = 231.147 um). The other three edges hold every
shape inside the outline, and the layout has no shape in the south strip
below y = 10.233 um.

When you place copies side by side, keep these distances:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Neighbour
     - Distance
   * - north of a copy
     - At least 27 nm from the copy's north edge, for the overhang. The
       neighbour's own south strip is empty, so the layouts do not meet, but
       the two obstructions must not overlap. Add the channel for the wires
       to the north pins of the lower copy.
   * - east or west of a copy
     - No halo for the layout. The bus pins of two copies do not stand at the
       same heights (``app_data`` over y = 153.7 to 220.2 um, ``str_data``
       over y = 11.0 to 153.4 um), so copies do not connect straight across,
       and you need a channel for the wires of the projection unit and the
       attention engine.

The merged GDS ``kvc_top.gds`` has the same bounding box as the abstract's
shapes, (0, 0) to (692.928, 231.147) um. Its top cell is ``kvc_top``, and it
holds the partition ``kvc_part`` and the SRAMs ``fakeram7_256x256``,
``fakeram7_64x256`` and ``fakeram_256x64``.


Power
-----

The block routes signals on M1 to M7 and carries its supply grid on M8 and M9.
Its supply pins are the M9 straps:

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width
     - Pitch
     - Position
   * - ``VDD``
     - M9
     - 64
     - 1.6 um
     - 10.8 um
     - x = 9.6 + 10.8k um (left edge), y = 10.251 to 231.129 um
   * - ``VSS``
     - M9
     - 64
     - 1.6 um
     - 10.8 um
     - x = 4.2 + 10.8k um (left edge), y = 10.251 to 231.129 um

The M8 straps (1.6 um wide, 10.8 um apart, full width) are inside the
obstruction. The abstract shows them and the M1 and M2 rails only as short
stubs at the side edges, which are not meant for a connection.

The block was signed off with the supply fed on its M9 straps under 147 pads
of 16 um, 74 for ``VDD`` and 73 for ``VSS``, in 7 rows 32.4 um apart. Along
each row the pads stand on a 32.4 um grid, ``VDD`` and ``VSS`` in turn, and
each row starts with the other net, so the pads of one net are 64.8 um apart in
a row. Each pad feeds the M9 strap of its own net nearest its centre at four
points 4 um apart. The first ``VDD`` points are at x = 21.2 um,
y = 12.36 to 24.36 um, and the first ``VSS`` points at x = 59.0 um in the same
row. The sign-off configuration of ``kvc_top`` lists all 588 points. Feed the
straps at these points or closer together, because the drop below assumes
ideal supplies there.

The specification allows a static drop of 3% per rail. The drops of the two
levels add, so the top has 2%, from the supply points to the partitions' M6
pins, and a partition 1% inside it.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
     - Run
   * - Top, from the supply points
     - 2%
     - 1.23% (8.60 mV, at the coefficient SRAM), estimate
     - 1.10% (7.72 mV, at the accumulator SRAM), estimate
     - top-27
   * - Partition, from its M6 pins
     - 1%
     - 0.36% (2.51 mV), estimate
     - 0.31% (2.20 mV), estimate
     - part-21

The drop rests on the macros' stated power (272.4 mW for the block at the
typical corner on the workload at 1.1 GHz, run top-27), so it is an estimate.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional mode
     - Shift mode
   * - ``clk``
     - 1.1 GHz (909 ps) at the speed grade, 1.0 GHz by the specification
     - 100 MHz
   * - ``reg_clk``
     - half of ``clk`` (550 MHz at the speed grade, 500 MHz by the
       specification), derived from ``clk``, rising edges on every second
       ``clk`` rising edge
     - 100 MHz, edges coincident with ``clk``

The two clocks are synchronous. The register port and the core sample each
other's registers as timed paths, with 30 ps of setup and 8 ps of hold
uncertainty, so you must derive ``reg_clk`` from ``clk`` and deliver the
rising edges to both pins at the same time. Any skew between the two pins
adds to those paths.

The port budgets count from the mean clock arrival at the block's port
registers. Balance the chip's tree so that the registers that drive and
capture the block's ports see the block's clock edge at the pin delayed by
that mean. The table gives the arrival midway between early and late, and the
widest gap of a port register from the mean:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean arrival
     - ``clk`` port registers, widest gap
     - ``reg_clk`` mean arrival
     - ``reg_clk`` port registers, widest gap
   * - SS, 0.63 V, 100 C
     - 464.0 ps
     - 42.0 ps
     - 511.3 ps
     - 1.1 ps
   * - TT
     - 339.4 ps
     - 25.6 ps
     - 370.0 ps
     - 1.2 ps
   * - FF
     - 267.5 ps
     - 22.3 ps
     - 287.3 ps
     - 1.6 ps

These come from sign-off of run top-27, with the 1,335 port registers of
``clk`` and the 89 of ``reg_clk`` and a BUFx4_ASAP7_75t_R driving each clock
pin. Over all register clock pins of both levels, the hand-off read-back of
run top-27 measured these arrivals, with the 5% derate of the on-chip
variation:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, 23,175 pins, late
     - ``clk``, early
     - ``reg_clk``, 93 pins, late
     - ``reg_clk``, early
   * - SS
     - 461.5 to 560.9 ps, mean 518.0
     - 406.2 to 496.0 ps, mean 445.3
     - 545.9 to 560.7 ps, mean 547.1
     - 478.1 to 496.9 ps, mean 479.2
   * - TT
     - 332.7 to 398.3 ps, mean 381.6
     - 292.7 to 345.3 ps, mean 329.3
     - 387.4 to 396.6 ps, mean 395.0
     - 344.1 to 348.2 ps, mean 347.1
   * - FF
     - 258.8 to 321.7 ps, mean 304.2
     - 227.5 to 281.1 ps, mean 263.4
     - 288.9 to 308.2 ps, mean 306.3
     - 256.9 to 271.0 ps, mean 269.5

The timing models carry the block's insertion delay as clock tree paths
(``max_clock_tree_path`` and ``min_clock_tree_path``), so a chip-level timer
that reads them sees it without further input. The
clock pins load the chip's tree lightly (read-back of run top-27):

.. list-table::
   :header-rows: 1

   * - Pin
     - SS
     - TT
     - FF
   * - ``clk``
     - 2.65 fF
     - 2.81 fF
     - 3.07 fF
   * - ``reg_clk``
     - 2.62 fF
     - 2.78 fF
     - 3.04 fF


Resets
------

The resets are those of the interface specification, section Resets:

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 8 ``clk`` cycles
     - Every window is empty, every layer disabled, configuration registers
       and frequency words are 0. ``app_ready`` and ``req_ready`` are 0. No
       stream beat is driven, and a stream in progress is cut without
       ``str_last``. The SRAM contents survive but are not used until a layer
       is cleared. The AXI slave accepts nothing, and a transaction whose
       response it has not presented when it sees the core reset ends with
       SLVERR and read data 0. The ingress discards beats until one with
       ``app_first`` at 1.
   * - ``rst_n``, first cycles
     -
     - Cycle 1 is the first ``clk`` cycle in which ``rst_n`` is low.
       ``app_ready`` and ``req_ready`` can still be 1 in cycles 1 to 3, and a
       transfer in them is accepted and then lost in the reset. They are 0 from
       cycle 4. Stream beats can still come up to cycle 4, and ``str_valid`` is
       0 from cycle 5. ``axi_awready``, ``axi_wready`` and ``axi_arready`` can
       still be 1 up to cycle 4, depending on the phase of ``reg_clk``, and a
       transfer that the slave accepts after ``rst_n`` falls ends with SLVERR.
       Each of these can come one cycle later when ``rst_n`` changes close to a
       ``clk`` edge.
   * - ``reg_rst_n`` alone
     - 4 ``reg_clk`` cycles (8 ``clk`` cycles)
     - The AXI slave returns to idle with ``axi_bvalid`` and ``axi_rvalid`` at
       0. The core keeps running. A core access already started completes in
       the core, one that waits there included (a clear behind another clear,
       a table access behind a rewrite), and its response is lost. The slave
       works on through the first three ``reg_clk`` cycles in which
       ``reg_rst_n`` is low and is idle from the fourth. A transfer that it
       accepts in those cycles may get no response, and such a write may or
       may not take effect.
   * - Both
     - as above
     - Either order, any overlap. The result is that of both resets.

Both pins are active low and may change at any time. The block synchronizes
assertion and release to the clock of each domain, so you can drive them
from any source, in either order. A pulse shorter than the minimum is not
allowed. The constraints bound each reset to 500 ps from its pin to its
synchronizer and check no hold on it.


Timing at the ports
-------------------

The ``axi_`` ports are timed against ``reg_clk`` and every other port against
``clk``. The budgets below are the external
delays that the block was built for, counted from the mean clock arrival
given in section Clocks. The block takes the rest of the cycle. Every input is
driven by a BUFx4_ASAP7_75t_R and every output loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Ports
     - Functional, input delay
     - Functional, output delay
     - Shift, input delay
     - Shift, output delay
   * - ``app_``
     - 400 ps
     - 400 ps
     - 5 ns
     - 5 ns
   * - ``req_``
     - 400 ps
     - 400 ps
     - 5 ns
     - 5 ns
   * - ``str_``
     -
     - 500 ps
     -
     - 5 ns
   * - ``axi_``
     - 1.0 ns
     - 1.0 ns
     - 5 ns
     - 5 ns
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - 100 ps, held at 0 except ``scan_in``
     - 100 ps (``scan_out``)
     - 5 ns, held at 1 except ``scan_in``
     - 5 ns (``scan_out``)
   * - ``rst_n``, ``reg_rst_n``
     - 0, at most 500 ps to the synchronizer
     -
     - 0, at most 500 ps to the synchronizer
     -

Every minimum delay is 0. The hand-off read-back of run top-27 timed both
netlists flat with their SPEF against these budgets and found this slack left
at each port group in the functional mode:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``app_`` inputs
     - 106.5 ps
     - 19.3 ps
     - 267.2 ps
     - 9.0 ps
   * - ``app_ready``
     - 207.5 ps
     - 219.9 ps
     - 362.1 ps
     - 95.5 ps
   * - ``req_`` inputs
     - 90.0 ps
     - 30.3 ps
     - 255.6 ps
     - 17.4 ps
   * - ``req_ready``
     - 190.0 ps
     - 246.4 ps
     - 335.8 ps
     - 117.5 ps
   * - ``str_`` outputs
     - 78.2 ps
     - 126.5 ps
     - 244.9 ps
     - 53.9 ps
   * - ``axi_`` inputs
     - 379.6 ps
     - 30.5 ps
     - 582.1 ps
     - 6.1 ps
   * - ``axi_`` outputs
     - 579.5 ps
     - 129.1 ps
     - 686.7 ps
     - 61.8 ps
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - 402.4 ps
     - 27.0 ps
     - 593.4 ps
     - 16.9 ps
   * - ``scan_out``
     - 381.6 ps
     - 189.9 ps
     - 570.1 ps
     - 81.8 ps
   * - ``rst_n``, ``reg_rst_n`` (bound)
     - 449.3 ps
     -
     - 474.2 ps
     -

Over the whole design the same read-back found setup slack of +16.1 ps at SS,
+184.8 ps at TT and +244.9 ps at FF, and hold slack of +19.3 ps, +13.6 ps and
+3.7 ps. Sign-off of run top-27, which times the top by the partition's
timing models, found setup slack of +53.3 ps, +187.1 ps and +242.5 ps and hold
slack of +24.7 ps, +10.6 ps and +2.7 ps at SS, TT and FF in the functional
mode at 909 ps. These figures cover the paths at the SRAMs, which rest on their
typical-only views, so they are estimates. No port path passes an SRAM.

Paths through the block
~~~~~~~~~~~~~~~~~~~~~~~

Every port is registered inside the block, so no path runs from an input to
an output. The timing models of run top-27 have no such arc, and the
read-back found none. ``req_ready`` is a register, as the interface
specification, section Gather request, describes it. It depends on the
request only through that register, so ``req_valid`` and ``req_layer`` of one
cycle set ``req_ready`` of the next, and each leg has its own budget. How long
a request waits when you first present it while another layer is held is given
in that section alone.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - Functional mode
     - Setup slack, SS (run top-27)
   * - ``req_valid``, ``req_layer[2:0]`` to the ready register
     - 400 ps input delay
     - 90.0 ps (all ``req_`` inputs)
   * - ready register to ``req_ready``
     - 400 ps output delay
     - 190.0 ps


Timing models
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - View
     - Corner
     - Use
   * - ``kvc_top_slow.lib``
     - SS, 0.63 V, 100 C
     - setup, with 5% on-chip variation
   * - ``kvc_top_typical.lib``
     - TT
     - typical timing and power
   * - ``kvc_top_fast.lib``
     - FF
     - hold

Each model was written in a session of its own, from the routed and extracted
block with its clock trees propagated and no latency from outside the block.
Load each into its own corner; with several corners in one session a model can
take another corner's delays. The models keep the arcs of ``test_mode`` and
``scan_en``, which the block's constraints hold at 0 in the functional mode.
Hold them at 0 in your functional timing as well. Every port is registered
inside the block, so no arc of the models passes an SRAM.


Test
----

The block is full scan with 12 chains. Every flop is a scan flop except the
four stages of the reset synchronizers.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan-in, scan-out
     - Flops
     - Pins (x, um)
   * - 0, 1
     - ``scan_in[1:0]``, ``scan_out[1:0]`` (``u_part0``)
     - 2,122 and 2,123
     - 502.7 to 504.4
   * - 2, 3
     - ``scan_in[3:2]``, ``scan_out[3:2]`` (``u_part1``)
     - 2,122 and 2,123
     - 372.2 to 374.0
   * - 4, 5
     - ``scan_in[5:4]``, ``scan_out[5:4]`` (``u_part2``)
     - 2,122 and 2,123
     - 241.8 to 243.5
   * - 6, 7
     - ``scan_in[7:6]``, ``scan_out[7:6]`` (``u_part3``)
     - 2,122 and 2,123
     - 111.3 to 113.0
   * - 8 to 11
     - ``scan_in[11:8]``, ``scan_out[11:8]`` (top)
     - 1,561, 1,562, 1,562 and 1,562 (release 1.3: 1,570, 1,562, 1,562 and
       1,562)
     - 575.9 to 583.2

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - Functional
     - 0
     - 0
     - ``clk`` 1.1 GHz (1.0 GHz by the specification), ``reg_clk`` half of
       ``clk``
   * - Scan shift
     - 1
     - 1
     - both 100 MHz, coincident edges

``test_mode`` is static and switches off the chip enable of every SRAM.
``scan_en`` drives the test enable of every clock gate, so gated flops shift.
The longest chain loads in 2,123 cycles, 21.2 us at 100 MHz. The project's
scan shift check of run top-27 shifted a pattern through all 12 chains in the
routed netlists (23,227 scan flops). The constraints time the functional and
the shift mode, and a capture cycle (``test_mode`` at 1, ``scan_en`` at 0) has
no constraints of its own. The shift mode holds the scan flops' SE pins at 1,
not the ``scan_en`` port: held at 1 at a clock gate's SE pin, it would leave
the timer the ICGx1's conditional clock arc alone, which passes only the
falling edge, and no register behind a gate would be timed. ``scan_en``
reaches the clock gates and the partitions as data, with the scan inputs' port
delays. The constraints find the scan flops as the cells named ``SDF*``; keep
this form in a chip-level shift mode. ``make check-shift-clocks``
counts the scan flops that the shift-mode timer clocks with a rising edge at
each level; it must equal the number of scan flops.


Hand-off views
--------------

``make handoff`` writes the views into ``build/kvc_top/handoff`` from a clean
checkout. It builds the partition and its views first and then runs
``make top-handoff``, which builds the top to the merged GDS and writes the
views. Once the partition is built, ``make top-handoff`` alone does the same.
The logs and the views' own constraints stay in
``build/kvc_top/handoff_work``, outside the folder that you take.

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - File
     - Content
     - Read back with
   * - ``kvc_top.gds``
     - merged layout of the top with the partition's own GDS
     - KLayout: top cell, cells, layers, bounding box against the LEF
   * - ``kvc_top.lef``
     - abstract
     - OpenROAD: the block in an empty die in a test top
   * - ``kvc_top_slow.lib``, ``kvc_top_typical.lib``, ``kvc_top_fast.lib``
     - timing models, one a corner
     - OpenROAD: each with the LEF in the test top, pins against the LEF,
       arcs and clock pin loads
   * - ``kvc_top.v``, ``kvc_part.v``
     - routed netlists of the top and of the partition
     - OpenSTA: linked flat with both SPEF and an SDC
   * - ``kvc_top_slow.spef``, ``kvc_top_typical.spef``,
       ``kvc_top_fast.spef``
     - the top's extracted wires, each corner
     - OpenSTA, one corner a session
   * - ``kvc_part_slow.spef``, ``kvc_part_typical.spef``,
       ``kvc_part_fast.spef``
     - the partition's extracted wires, each corner, read once for each copy
     - OpenSTA, with the top's SPEF of the same corner
   * - ``kvc_top.sdc``, ``kvc_top_shift.sdc``
     - constraints of the functional and the shift mode
     - OpenSTA: read alone, ``check_setup``, setup and hold
   * - ``SHA256SUMS``
     - checksums of the files above
     -

ASAP7 has one set of extraction rules, so the SPEF of the three corners
differ only in the small changes of the extraction. ``kvc_top.v`` holds the
fill, decap and tap cells as well, which have no timing view, so a timer reads
them as black boxes.

The constraints stand alone. The block's own constraints count the port
delays from the mean clock arrival through a procedure of the sign-off tools. The
hand-off copies name instead a register clock pin near that mean as
``-reference_pin``, found on the routed top at the slow corner, and set the
clocks propagated. A comment above each reference gives the mean and the
pin's own arrival (466.1 ps and 466.2 ps for ``clk``, 538.1 ps and 538.1 ps
for ``reg_clk``, run eco-03). The reference is the sign-off procedure's pin
unless a clock gate feeds it, and then the register without a clock gate
nearest the mean (for ``clk`` of the ECO'd top a spare flop,
``spare_c04_1``). It is found at the slow corner and serves every corner. At
the fast corner it lies 3.7 ps after the top's mean, and the read-back's hold
on the scan inputs there, +6.0 ps, rests on that: with the gated register
nearest the mean, which lies 0.8 ps before it at the fast corner, the
read-back read -1.2 ps (run eco-03). The shift-mode constraints hold the scan
flops' SE pins at 1 and leave ``scan_en`` free at the clock gates, so every
register, gated or not, has its rising clock edge in the shift mode too
(section Test).

When you time both netlists flat, derate the partitions' banks
(``fakeram_256x128``) by 10% as well, early and late, because their only
Liberty view is typical and the top's constraints derate only the top's own
SRAMs.

``make top-handoff-readback`` reads every view back once, each in a fresh
session, and fails if any session fails: a missing or empty file, a view
that does not read, a LEF without ``kvc_top``, pins that differ between LEF
and Liberty, a netlist that does not link, a combinational loop or unclocked
register, a port group without a timed path, negative slack, or a GDS box
other than the LEF's.
``make top-handoff-readback-bad`` runs it on a copy with the partition's LEF
in place of the block's and the slow model cut short, and passes only when
the read-back fails. The read-back record of run top-27 is
``runs/handoff_readback.txt``.


Release 1.2
-----------

The hand-off views of release 1.2 are written from run top-27, with the
partition of run part-21. Both levels are signed off with ``clk`` at 909 ps,
and the block's power is taken on the workload at 1.1 GHz.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.1 (top-25)
     - Release 1.2 (top-27)
   * - Sign-off setup and hold slack of the top (estimates)
     - +56.4 ps at 1,000 ps, +3.5 ps
     - +53.3 ps at 909 ps, +2.7 ps
   * - Block power at the sustained workload (estimate)
     - 258.6 mW at 1.0 GHz
     - 272.4 mW at 1.1 GHz
   * - Static drop of the top (estimate)
     - 1.17%
     - 1.23%

The scan chains keep their ports and lengths. The layout of run top-27 orders
each chain again along its new clock tree, so take the order of flops from the
netlists of release 1.2.


Release 1.3
-----------

Release 1.3 adds the DROPPED register at 0x008 and reads revision 2 in the
ID register (0x4B564302). Software can tell the two releases apart by the ID's
bits 7:0. The register is described in the interface specification, sections
Register map and Where requests meet. The block is release 1.2's layout
changed by an ECO (run eco-01): 88 cells were added to the top, and no cell
was moved or removed. Ports, pins and their order, the outline, the supply
straps and the partitions are unchanged, and the abstract ``kvc_top.lef``
written from the ECO's database equals release 1.2's byte for byte
(``make eco-lef-compare``). The constraints are release 1.2's.

``make eco-all`` writes release 1.3's hand-off views into
``build/kvc_top_eco/handoff``, under the same file names as release 1.2's,
and ``make eco-readback`` reads them back as section Hand-off views
describes. Take the timing models, netlists, SPEF and GDS from there. The
partition's netlist and SPEF are release 1.2's.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.2 (top-27)
     - Release 1.3 (eco-01)
   * - Sign-off setup and hold slack of the top, 909 ps (estimates)
     - +53.3 ps, +2.7 ps
     - +48.0 ps, +2.7 ps
   * - Block power at the sustained workload, 1.1 GHz (estimate)
     - 272.4 mW
     - 272.4 mW
   * - Static drop of the top (estimate)
     - 1.23%
     - 1.23%
   * - Cells placed in the top
     - 24,708
     - 24,796

The nine flops of the new register join one top chain ahead of a register
file flop, with an inverter that keeps the chain non-inverting, so chain 8
holds 1,570 flops (section Test). Generate the test program from
the netlist of release 1.3.


Release 1.4
-----------

Release 1.4 has release 1.3's function and ID (0x4B564302) in a new layout of
both levels. Ports, pins and their order, the outline, the supply straps and
bumps, the partition places and the constraints are release 1.2's, and the
abstract ``kvc_top.lef`` equals release 1.2's byte for byte
(``make lef-compare``). ``make top-all`` writes the hand-off views into
``build/kvc_top/handoff`` under the same file names, and
``make top-handoff-readback`` reads them back.

Both levels carry spare cells for a later metal-only fix: 286 in each
partition (13 clusters) and 506 in the top (23 clusters), each cluster with
two scan flops, 19 gates and a tie cell, listed with their places in
``build/kvc_part/spares.tsv`` and ``build/kvc_top/spares.tsv``. The spare
flops are on the clock trees and in the scan chains already, so a change
that uses them needs no new clock or scan wiring. Keep the spares' names
when you flatten or rename the netlist, because the plan refers to them.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.3 (eco-01)
     - Release 1.4 (part-24, top-30)
   * - Sign-off setup and hold slack of the top, 909 ps (estimates)
     - +48.0 ps, +2.7 ps
     - +43.4 ps, +3.3 ps
   * - Block power at the sustained workload, 1.1 GHz (estimate)
     - 272.4 mW
     - 272.95 mW
   * - Static drop of the top (estimate)
     - 1.23%
     - 1.23%
   * - Cells placed in the top, spares included
     - 24,796
     - 25,924
   * - Scan chains, partition and top
     - 2,122 and 2,123; 1,561 to 1,570
     - 2,135 and 2,136; 1,575 and 1,576

The chains keep their ports, and every chain's order follows the new clock
trees. Generate the test program from release 1.4's netlists; the scan shift
check writes each chain's order (``build/checks/scan/chain_order.txt``).


Release 1.5
-----------

Release 1.5 is release 1.4's layout with revision 3 of the register map
(ID 0x4B564303, STATUS[2] ANY, DROPPED[8] AGAIN; interface specification,
section Register map), made by a metal-only ECO of the top from its spare
cells. The partition is release 1.4's, unchanged: take its views and its
sign-off from release 1.4, or from ``build/base/build/kvc_part`` after
``make base``. At the top, the cells, their places, the fill, the clock tree,
the scan chains and their order, the ports, pins and outline, and every wire
on M5 to M9 with V4 to V9 are release 1.4's; only M1 to M4 and V1 to V3
change, on 63 nets. The abstract ``kvc_top.lef`` equals release 1.4's byte
for byte (``make eco-lef-compare``). ``make eco-all`` writes the hand-off
views into ``build/kvc_top_eco/handoff`` under the same file names, and
``make eco-readback`` reads them back.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.4 (top-30)
     - Release 1.5 (eco-02)
   * - Sign-off setup and hold slack of the top, 909 ps (estimates)
     - +43.4 ps, +3.3 ps
     - +33.6 ps, +3.3 ps
   * - Block power at the sustained workload, 1.1 GHz (estimate)
     - 272.947 mW
     - 272.948 mW
   * - Static drop of the top (estimate)
     - 1.228%
     - 1.228%
   * - Cells placed in the top, spares included
     - 25,924
     - 25,924 (31 spares in use)
   * - Scan chains, partition and top
     - 2,135 and 2,136; 1,575 and 1,576
     - the same chains in the same order

Software tells revision 3 by the ID's last byte. The test program keeps
release 1.4's chain order; generate its patterns again from release 1.5's
netlist, whose 31 used spares (``build/kvc_top_eco/spares_used.tsv``) change
the logic that the patterns cover. A later metal-only change near the
register file or the ring controller finds clusters 18 and 13 used; the
spare check of ``make eco-checks`` lists the cells that are no longer within
50 um of a cluster with two unused flops and eight unused gates.


Release 1.6: the two-rotator derivative
---------------------------------------

Release 1.6 adds a second grade of the block for a chip whose attention
engine takes a token every 8 cycles: ``kvc_top_n2``, with four copies of the
partition ``kvc_part_n2``, which has two rotators instead of four. Both grades
can stand in one library, since every macro and view has a name of its own.
The derivative has the same ports, pin layers, pin edges and pin heights, the
same register map and ID (revision 3), the same clocks, modes, port budgets,
supply plan and test ports. Read the sections above for it as written, with
these differences.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``kvc_top`` (release 1.5)
     - ``kvc_top_n2`` (release 1.6)
   * - Outline
     - 692.928 um by 231.12 um
     - 682.56 um by 231.12 um
   * - Partition outline
     - 118.476 um by 210.6 um
     - 115.776 um by 210.6 um
   * - Gather stream
     - beat x in a+16+x, no gaps
     - beat q of token j in a+17+8j+q, four beats back to back every 8 cycles
   * - Stream rule of gather admission
     - a >= a_prev + 4 max(1, n + S')
     - a >= a_prev + 8 max(1, n + S')

The hand-off views of the derivative are built by ``make n2-build`` into
``build/kvc_top_n2/handoff`` (``kvc_top_n2.gds``, ``kvc_top_n2.lef``,
``kvc_top_n2`` Liberty at the slow, typical and fast corners, the netlists of
both levels, the SPEF of each corner and the constraints of both modes, which
keep the file names ``kvc_top.sdc`` and ``kvc_top_shift.sdc`` of the released
grade), and the partition's own views into ``build/kvc_part_n2/views``. The
figures of the derivative are in its run record, ``runs/derivative_n2.rst``,
with the sign-off of each level; timing and power that rest on an SRAM are
estimates, as for the released grade.


Figures and their sources
-------------------------

Every figure above is listed here with the run that made it and where it can
be read again. After a new build, take the new value from the same place.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Figure
     - Run
     - Source
   * - Outline, pins, obstruction, supply straps
     - top-27
     - ``kvc_top.lef`` of the hand-off
   * - GDS cells, layers and bounding box
     - top-27
     - read-back, session ``gds``
   * - Supply points, 147 pads
     - top-27
     - sign-off configuration of ``kvc_top``, section power
   * - Static drop of the top
     - top-27
     - sign-off of ``kvc_top``, check ``ir``
   * - Static drop of a partition
     - part-21
     - sign-off of ``kvc_part``, check ``ir``
   * - Block power, 272.4 mW
     - top-27
     - sign-off of ``kvc_top``, check ``power``
   * - Mean clock arrival and widest gap at the port registers
     - top-27
     - sign-off of ``kvc_top``, check ``clocks``, port skew items
   * - Clock arrival at all register pins of both levels
     - top-27
     - read-back, sessions ``netlist_func_slow``, ``_typical``, ``_fast``
   * - Clock pin loads
     - top-27
     - read-back, sessions ``model_slow``, ``_typical``, ``_fast``
   * - Port budgets
     - top-27
     - ``kvc_top.sdc`` and ``kvc_top_shift.sdc`` of the hand-off
   * - Port slack and whole-design slack
     - top-27
     - read-back, sessions ``netlist_func_slow``, ``_typical`` and ``_fast``
   * - Sign-off slack at each corner
     - top-27
     - sign-off of ``kvc_top``, check ``slack``
   * - Paths through the block
     - top-27
     - read-back, sessions ``model_slow``, ``_typical``, ``_fast``
   * - Chain lengths and the shift of all chains
     - top-27
     - ``make scan-shift``
   * - Register clock pins with a rising edge in the shift mode
     - eco-03
     - read-back, session ``netlist_shift_slow``; ``make check-shift-clocks``
   * - Reference pins of the hand-off constraints
     - eco-03
     - comments in ``kvc_top.sdc`` and ``kvc_top_shift.sdc`` of the hand-off
   * - Picture of the routed top
     - top-27
     - ``make top-routed-picture``, then ``make pictures``, ``runs/kvc_top_routed.png``
   * - Figures of section Release 1.3, chain 8's length
     - eco-01
     - sign-off of ``kvc_top_eco`` (``runs/kvc_top_eco_signoff.txt``), ``make eco-checks``
   * - The abstract of release 1.3 against release 1.2's
     - eco-01
     - ``make eco-lef-compare``
