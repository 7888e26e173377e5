kvc_top repair buffers
======================

The top level of Diphda-KVC placed 33,063 cells from 18,333 synthesized ones,
about twice its estimate of 16,000, while each partition stays near its own
(23,095 placed from 14,628). This record counts the cells that the flow adds to
each level by cause and by the nets they sit on, and follows the changes to the
clock structure and to the repair settings that removed most of them at the
top. All runs below used the RTL of commit 260106b and the partition's routed
views and GDS of run part-15.

Counting the repair cells
-------------------------

``scripts/repair_buffers.py`` reads a level's DEF (or its netlist), the LEFs of
its cells and macros and its synthesized netlist. Every instance is either in
the synthesized netlist, a tie, a macro, a physical cell, or named as a step of
the flow names its cells; the script fails on any other instance, and on a net
whose class it cannot tell. You run it on both routed levels with
``make repair-buffers``, which writes one table a level into
``build/checks``. ``make repair-buffers-unknown`` renames one hold buffer in a
copy of the top's DEF and must fail:

.. code-block:: text

   repair_buffers: instance spare_buffer (BUFx2_ASAP7_75t_R) is neither synthesized nor named as the flow names its cells
   repair_buffers: FAIL
   repair-buffers-unknown: the renamed cell fails, as it must

The cause follows from the cell's name:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Cause
     - Cells
   * - hold
     - ``hold*``, hold repair
   * - slew
     - ``load_slew*``, design repair
   * - wire length
     - ``max_length*``, ``wire*``, design repair of long wires
   * - setup
     - ``rebuffer*``, setup repair and the design repair of the timing-driven
       placement, which names its buffers alike; ``remap*`` counts as new
       logic of the setup repair
   * - port
     - ``input*``, ``output*``, the ECO's ``port_buffer_*``, the scan output
       drivers
   * - clock tree
     - ``clkbuf_*``, the trunk, taps, delay and raise buffers, the SRAMs'
       clock buffers

Capacitance and fanout repairs carry no name of their own in these layouts,
so they count under slew, wire length or setup. The net class comes from the
driver ahead of the cell's chain of flow cells and from the pins behind it:
a top port, a partition pin (into or out of each copy, or from one copy to
the next), an SRAM pin, scan-in and scan-enable pins alone, or else the logic
of the region whose named cell lies nearest.

Before
------

The routed top of the main build (from ``build/kvc_top/final.def``) held
14,075 cells of the flow besides 18,211 synthesized ones and 777 ties:

.. code-block:: text

   net class                hold  slew  wire length  setup  setup, new logic  port  clock tree    all
   east-region logic         587  1578            0    682               102     0           0   2949
   append port inputs       2081     1            0      1                 0   516           0   2599
   out of u_part0, append    267   934          160    599                 0     0           0   1960
   stream port outputs         0   734            0      0                 0   779           0   1513
   scan                     1032    58            0      0                 0     0           0   1090
   out of u_part0, stream      0   857           27     33                 0     0           0    917
   scan and test inputs       23   403            0    360                 0     8           0    794
   SRAM inputs               676    28            2     19                 0     0           0    725
   SRAM outputs                0     0          644      0                 0     0           0    644
   clock                       0     0            0      0                 0     0         590    590
   all classes              4686  4689          841   1723               109  1437         590  14075

The whole tables of both levels, before and after, are in
``repair_buffers.txt``. The partition was not changed.

Slew and wire-length buffers
----------------------------

Almost all of the 4,689 slew and 841 wire-length buffers went in at global
routing, on nets into and over the partitions:

.. code-block:: text

   [INFO RSZ-9972] Found 4510 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 5315 buffers in 4496 nets.

That is the repair's cure for noise that switching neighbours might throw
onto long nets. No limit asks for it, and sign-off does not time crosstalk.
The real slew and capacitance violations were 13 and 1 at placement. The top's
placement hook in ``tools/`` now leaves these cures out from the
first placement on. Slew buffers fell to 32 and wire-length buffers to 0, and
the timing-driven placement's own buffers on the append bus out of ``u_part0``
fell from 599 to 136. Sign-off's electrical check passes on the routed layout
(13 of 13 items). The faster wires left more paths short of hold, chiefly
from ``u_part0`` into the value SRAM of the sink store (244 hold buffers to
875).

Hold on the append inputs
-------------------------

The append inputs have a minimum input delay of 0 counted from the mean clock
arrival of the registers. The timer launches them at the early arrival of the
mean and captures them at the late arrival of the ingress register, with 5%
derate on each of about 520 ps of latency and no common path between the two.
With the hold buffers taken out, the append data registers missed hold by up
to 58 ps at the slow corner and 28 ps at the fast one, and the repair put
about four buffers on every bit (2,076 on 512 bits at global routing).

The 512 append data registers sit behind one clock gate,
``u_ingress.u_data_gate``. The trunk now gives every clock gate of ``clk``
whose registers all capture a lead input (``TOP_LEAD_INPUTS``, the append
inputs) a feed of its own from its pair buffer. The balance step delays that
feed towards the aim less ``TOP_LEAD_TIME``, then trims the size of one of its
delay buffers so that the earliest of those registers stands ``TOP_LEAD_TIME``
(36 ps) ahead of the mean of the registers at the slow corner, which is what
the port skew limit counts from. A delay cell steps by 18 ps or more, so the
balance also tries two cells in a row:

.. code-block:: text

   Trunk: clock gate u_ingress.u_data_gate.u_cell of 512 registers takes the lead feed
   Balance: lead 420.9 to 487.6 ps by BUFx4_ASAP7_75t_R and BUFx4_ASAP7_75t_R, aim 505.6
   Balance: lead 487.6 to 506.2 ps by BUFx6f_ASAP7_75t_R, aim 505.6
   Balance: lead trimmed, clk_delay_lead4330 from BUFx4_ASAP7_75t_R to BUFx10_ASAP7_75t_R, 0.5 ps from its aim 500.0

The lead is bounded by sign-off's port skew limit of 50 ps, and sign-off reads
it about 7 ps larger than the balance does. An earliest register 46.8 ps ahead
of the mean in the balance read 51.3 ps in sign-off and failed the check for 59
registers. The committed 36 ps (35.1 ps in the balance) reads 41.6 ps at SS,
38.6 ps at TT and 37.1 ps at FF. The
append inputs keep about 1,400 hold buffers, mostly one or two a bit to reach
the flow's hold margin of 10 ps at the slow corner. The ungated ingress
registers that capture ``app_valid``, ``app_first`` and ``app_layer`` stay
with the west region, because the tree builder clocked such registers on the
lead tap about 30 ps apart from the gated branch.

SRAM clocks and tree skew
-------------------------

The SRAMs ask 50 ps of hold on every input. They now hang two levels above
the nearest leaf of the east tree (``TOP_SRAM_CLOCK_LEVELS``) instead of one,
which took the hold buffers into the coefficient and accumulator SRAMs' write
data and from ``u_part0`` into the value SRAM from 1,585 to 432. Three
levels, at the tap itself, cost more than they saved: the SRAMs' read data
then missed hold at the east registers (1,493 hold buffers in the east
region's logic). The tree builder spent skew on timing, and a skew bound of
20 ps (``TOP_CTS_ARGS`` in the make include) saved a further 185 cells.

Setup buffers
-------------

The timing-driven placement's design repair had already put in 1,780 rebuffer
cells before any setup repair, and the later repairs left 1,723 of them. With all changes 1,283 remain at global routing: the
fanout tree of ``scan_en`` (356, for about 6,000 scan-enable pins), the
decode and select nets of the east region (717), and the append bus out of
``u_part0`` across the east region (125). Setup itself has 125 ps to spare,
so these were left.

Results at global routing
-------------------------

Each row adds one change to the row above. The three rows with the lead feed
before the last one counted a lead of 43 ps from the aim; the last row is the
committed setting, 36 ps from the registers' mean. Slack is in ps, and every
TNS is 0.

.. list-table::
   :header-rows: 1
   :widths: 22 9 8 7 7 7 7 7 13 13

   * - Run
     - Cells
     - Hold
     - Slew
     - Wire
     - Setup
     - Port
     - Clock
     - Setup SS / FF
     - Hold SS / FF
   * - committed flow
     - 32,554
     - 4,177
     - 4,689
     - 841
     - 1,832
     - 1,437
     - 590
     - +72 / +290
     - +35 / +11
   * - noise cures left out
     - 28,062
     - 5,593
     - 32
     - 0
     - 1,327
     - 1,438
     - 621
     - +106 / +311
     - +29 / +11
   * - lead feed
     - 26,669
     - 4,197
     - 28
     - 0
     - 1,331
     - 1,438
     - 619
     - +104 / +311
     - +34 / +10
   * - SRAMs two levels up
     - 25,725
     - 3,230
     - 26
     - 0
     - 1,322
     - 1,438
     - 632
     - +100 / +287
     - +32 / +10
   * - skew bound 20 ps
     - 25,540
     - 3,139
     - 34
     - 0
     - 1,249
     - 1,438
     - 600
     - +82 / +303
     - +30 / +10
   * - lead from the mean
     - 25,614
     - 3,193
     - 26
     - 0
     - 1,303
     - 1,438
     - 600
     - +125 / +305
     - +29 / +10

Setup counts the rebuffer cells and the new logic of the setup repair. Hold
buffers by class, at global routing:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Committed flow
     - Noise cures left out
     - All changes
   * - append port inputs
     - 2,076
     - 2,510
     - 1,482
   * - out of ``u_part0``, append (sink SRAMs)
     - 244
     - 875
     - 229
   * - SRAM inputs
     - 673
     - 668
     - 292
   * - east-region logic
     - 517
     - 779
     - 588
   * - scan
     - 629
     - 710
     - 546

Routed layout
-------------

With all changes the routed top holds 26,385 cells (18,277 synthesized,
777 ties, 7,331 of the flow) against 33,063, and the project's count falls
from 125,443 to 118,765. The ECO's hold repair on the extracted wires adds
573 hold buffers on the scan paths (403 with the committed flow).

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed flow (top-17)
     - All changes
   * - Cells, top
     - 33,063
     - 26,385
   * - Router violations
     - 0
     - 0
   * - Sign-off setup slack, SS
     - +73.2 ps
     - +129.1 ps
   * - Sign-off hold slack, SS / TT / FF
     - +37.0 / +23.3 / +13.2 ps
     - +40.5 / +23.9 / +14.8 ps
   * - Port skew, SS / TT / FF
     - 29 ps at SS
     - 41.6 / 38.6 / 37.1 ps
   * - Clock latency, skew
     - 501 ps, 79 ps
     - 527 ps, 90 ps

``signoff run signoff/kvc_top.toml --only slack,clocks`` and
``--only electrical`` passed on this layout. The whole sign-off, the flat
timing across both levels and the other project checks were not run.

Open points
-----------

* The hold margin of 10 ps at the slow corner sets most of the append
  inputs' remaining hold buffers. The port skew limit leaves no room for a
  larger lead.
* Each partition holds 954 hold buffers on its append inputs and 989 on its
  scan paths, likely for the same reason at its own level. That was not
  examined, and the partition was not changed.
* 769 ties drive ``stream_in`` of ``u_part3``, one for each pin.
* The partition's hold buffers were left as they are, to keep its
  signed-off layout.

Sign-off with the present RTL (top-21)
--------------------------------------

With the RTL of commit 4e3b43b, whose east region has changed, the same flow
files ran unchanged to the routed layout of run top-21: 26,873 top cells
(18,830 synthesized kept, 777 ties, 1,438 port buffers, 548 clock-tree cells,
3,833 hold and 1,447 setup, slew and wire-length buffers). Its whole sign-off
(``--record``) ended SIGNOFF PASS: setup +63.3 ps at SS, hold +13.0 ps at FF,
port skew within 50 ps at every corner, IR drop 1.17%, 260 mW. The block then
places 119,253 cells (4 x 23,095 + 26,873), 15% above the estimate of
104,000, against 127,141 in run top-17.
