Release 1.4: spare cells and a new base layout
===============================================

Release 1.4 is a new layout of release 1.3's function. The DROPPED register,
which release 1.3 added by an ECO on release 1.2's routed top, is part of the
RTL now, both levels are placed and routed afresh with spare cells, and the
clock trees and scan chains are built anew. The outlines, pins, pin order,
partition places, bus plan, power plan and layer use are release 1.2's, and
both levels are signed off at the 909 ps of the 1.1 GHz grade. The runs are
part-24 and top-30 in ``runs/runs.csv``, built by ``make`` from the committed
flow.


The fold-in
-----------

``rtl/`` is release 1.2's RTL with release 1.3's RTL patch applied and nothing
else. The bench, its model, the case generator and the unit tests took
release 1.3's bench and mutant-test patches, and the bench reads its cases
from ``tests/cases`` again (commit d25f694). Against the patched copy that
release 1.3's build made (``build/kvc_top_eco/src``), ``diff -r`` of ``rtl/``,
``tb/``, ``model/`` and ``tests/unit`` at that commit gave only the case
folder's path, besides ``tb/pending`` and the protocol models, which that
copy never held::

    diff -r build/kvc_top_eco/src/tb/kvc_tb.sv tb/kvc_tb.sv
    533c533
    <     $readmemh({"build/kvc_top_eco/src/tests/cases/", test_name, ".hex"}, memory);
    ---
    >     $readmemh({"tests/cases/", test_name, ".hex"}, memory);
    541c541
    <       $display("ERROR: build/kvc_top_eco/src/tests/cases/%s.hex is missing or not a case file", test_name);
    ---
    >       $display("ERROR: tests/cases/%s.hex is missing or not a case file", test_name);
    Only in tb: pending
    Only in model: protocol

The seven regenerated cases were equal to the copy's byte for byte; the
tests below changed five of them again. The ID still reads 0x4B564302.

Two weak points of release 1.3's tests were then closed:

- A dropped token was taken for a window token by the gap and first-cycle
  checks, so a gather held by one for up to h3+18 cycles passed. The
  generator now flags appends whose drop is certain, the bench lets no
  flagged token explain a wait, and the clear run sweeps gathers of the
  disabled layer and of another layer against dropped tokens. The planted
  hold ``tests/cases/faults/dropped_hold.patch`` (the ring controller takes a
  dropped token for a window token) fails the clear run ("held 1 cycles
  while a dropped token ... was on its way, which holds no gather"), which
  passes on the clean copy. With the old bench that run passed it. Sign-off's ``faults``
  check plants it on every whole run of the top.
- The DROPPED bound with a transaction ahead is now specified (interface
  specification, section Register map): the slave accepts a transaction only
  once the one before has been answered, so only a register-port reset can
  leave an access ahead, and an access accepted in cycle a behind it is
  performed in max(a, f)+3. The registers run queues a DROPPED read behind a
  LAYER_BASE write and a clearing write behind a read, swept against a drop
  over cycles t-3 to t+4, and fails unless t-1 and t are hit. The case with
  an access ahead after a register-port reset is specified but not tested
  at its edge, because the cycle f shows at no port.


Spare cells
-----------

The plan, section Spare cells, gives the kinds, the cluster of 22 cells and
the rules for tying, clocking and scanning them. The hook
``flow/scripts/spare_cells.tcl`` samples the free rows of a level every
4 um, chooses anchors greedily until every sample lies within the radius of
one (30 um in the partition, 40 um at the top), puts each cluster's cells on
the free sites nearest its anchor, fixed, and writes the plan
``spares.tsv``. No anchor goes in the partition's band between the bank rows
(a keep-out), and at the top only the west and east regions and the north
strip get clusters.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spares
     - Cells without spares
     - Share
     - Largest distance
   * - ``kvc_part`` (each copy)
     - 13
     - 286
     - 20,677
     - 1.36%
     - 30.7 um
   * - ``kvc_top``
     - 23
     - 506
     - 25,418
     - 1.95%
     - 42.9 um
   * - Block
     - 75
     - 1,650
     - 108,126
     - 1.50%
     -

The spare check (``make check-spares``, on the routed layouts) found every
spare at its planned place with its planned cell, every gate input and flop
D on its cluster's tie net with nothing else on that net, and every gate
output open. ``make spares-bad`` saw it fail on three copies of the
partition's layout made bad: one cluster removed (fails at distance), one
spare flop resized (plan), one buffer put between a tie cell and a spare gate
(ties). Sign-off needed to be told of no spare: structure, equivalence with
the synthesized netlist and with the RTL (scan_en held at 0), crossings and
the bench on both netlists passed with the spares in, so the configurations
list none.

The partition's 286 spares take 31.8 um2, 1.0% of its 3,236 um2 of cells,
and the top's 506 take 56.3 um2. The partition's core is still sized from the
synthesized netlist at 54% utilization, so the spares come on top of that.

.. image:: kvc_part_spares.png
   :width: 30%

.. image:: kvc_top_spares.png
   :width: 90%

The pictures show the spares alone in green (``PICTURE_SPARES=1`` with
``scripts/layout_picture.tcl`` and ``flow/scripts/top_picture.tcl`` on the
routed DEFs).


What the spares first cost, and the fix
---------------------------------------

The first layout (part-22) put five of 14 clusters in the band between the
bank rows, among the rotators, the collector and the coefficient banks, and
had the spare flops as sinks of the tree from the start. It signed off, with
setup +6.5 ps and hold +3.6 ps, but its mean register clock arrival was
291 ps at the slow corner against about 264 in release 1.2, it needed 527
hold cells against 288, and the block came to 109,430 cells, over the
target of 108,700. Taking the spare flops off the clock while the tree is
built, and hanging each on its nearest ungated leaf afterwards (part-23),
brought the arrival to 282 ps but left hold at -1.0 ps. With the band kept
free of anchors as well (part-24), the partition's tree, hold cells and cell
count came back to release 1.2's.

.. list-table::
   :header-rows: 1

   * - Run
     - Clusters
     - Mean clock arrival, SS / FF (stage report)
     - Hold cells
     - Cells without spares
     - Setup / hold (routed)
   * - part-22
     - 14, five in the band
     - 290.8 / 177.6 ps
     - 527
     - 21,049
     - +6.5 / +3.6 ps (sign-off)
   * - part-23
     - 14, spare flops off the tree
     - 281.6 / 172.0 ps
     - 591
     - 21,164
     - +2.1 / -1.0 ps
   * - part-24
     - 13, none in the band
     - 263.8 / 163.4 ps
     - 290
     - 20,677
     - +13.2 / +2.7 ps (sign-off)


Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.2 (part-21, top-27)
     - Release 1.4 (part-24, top-30)
   * - Partition setup at SS, hold at FF (sign-off)
     - +20.2 ps, +3.6 ps
     - +13.2 ps, +2.7 ps
   * - Top setup at SS, hold at FF (sign-off)
     - +53.3 ps, +2.7 ps
     - +43.4 ps, +3.3 ps
   * - Flat setup at SS, hold at FF
     - +28.4 ps, +2.7 ps
     - +17.9 ps, +2.7 ps
   * - u_part3 minimum inputs at FF, append and notify (budgets 20 and 0 ps)
     - +26.0 ps, +1.3 ps
     - +25.8 ps, +4.7 ps
   * - Flat shift mode, setup at SS, hold at FF
     - +449.7 ps, +2.7 ps
     - +454.2 ps, +4.4 ps
   * - Cells without spares: block, partition, top
     - 107,608; 20,725; 24,708
     - 108,126; 20,677; 25,418
   * - Spares: block, partition, top
     - none
     - 1,650; 286; 506
   * - Hold cells: block, partition, top
     - 2,519; 288; 1,367
     - 3,074; 290; 1,914
   * - SLVT share of the block's cells
     - 6.7%
     - 6.42%
   * - Power at the sustained workload, 1.1 GHz (estimate)
     - 58.0 mW a partition, 272.4 mW the block
     - 57.99 mW, 272.95 mW
   * - Top clock power (estimate)
     - 2.89 mW
     - 3.37 mW
   * - Static drop, partition and top (estimate)
     - 0.36%, 1.23%
     - 0.36%, 1.23%
   * - Scan chains, partition and top
     - 2,122 and 2,123; 1,561 and 1,562 (1,570 in release 1.3)
     - 2,135 and 2,136; 1,575 and 1,576
   * - Top's abstract ``kvc_top.lef``
     -
     - equal to release 1.2's byte for byte

The top's cells grew by 710 without spares: 147 more synthesized cells,
DROPPED's logic among them, 146 clock cells (the spare flops
of the north strip hang on a tree of the middle tap along it), and 547 hold
cells, of which 393 hold the ingress outputs into ``u_part3``, against
130 fewer setup repair cells. The top setup
margin is lower than release 1.2's by 10 ps but positive at every level and
in the flat timing; hold is as thin as before.


Clocks
------

``make clock-report`` gives each level's register clock pins at both
corners, with propagated clocks on the sign-off parasitics. Release 1.2's
figures come from the same script run on release 1.2's routed layouts and
parasitics.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - ``clk``, registers
     - Release 1.2
     - Release 1.4
   * - Partition: register pins
     - 4,245
     - 4,271 (26 spare flops)
   * - Partition: mean insertion delay, SS / FF
     - 286.2 / 175.3 ps
     - 285.4 / 175.7 ps
   * - Partition: skew over all register pins, SS / FF
     - 20.9 / 21.0 ps
     - 17.2 / 20.7 ps
   * - Top: register pins
     - 6,158
     - 6,213 (46 spare flops)
   * - Top: mean insertion delay, SS / FF
     - 499.6 / 287.2 ps
     - 505.2 / 293.6 ps
   * - Top: skew over all register pins, SS / FF
     - 85.3 / 48.8 ps
     - 84.2 / 49.5 ps

The top's latest register at SS is a spare flop of the north strip
(spare_c08_1, 547.8 ps), which is within the spread of the other registers.
The partition's spare flops hang on their nearest ungated leaf after the
tree is built, so its tree is built for the function's registers alone; the
top's are sinks of the region and middle trees. The clock power of the
partition is 1.94 mW in release 1.4; release 1.2's was not recorded.


Scan
----

Every flop is a scan flop but the reset synchronizers' stages, the spare
flops included. The partition's chains hold 2,135 and 2,136 flops (4,271
flops, 26 of them spares), and the top's 1,575 and 1,576 (6,302, 46 spares),
each within one flop of the others at its level. The scan shift check
shifted a pattern through all 12 chains of the netlists of both routed
layouts and passed. It writes the order of every chain, scan_in first
(``build/checks/scan/chain_order.txt``, 23,386 flops), which the test
program must be generated from, because the order follows the new clock
trees.


The 1.3 change on these spares
------------------------------

Release 1.3's change needed 9 scan flops and 77 gates near the register file
and the ring controller (x = 590 to 635 um, y = 175 to 205 um at the top),
and one gate input re-tied for the ID's bit 0. Five top clusters lie within
70 um of that area (clusters 13, 16, 17, 18 and 21, 13 to 69 um away), with 10
flops and 95 gates, and two more within 110 um (clusters 15 and 20).

.. list-table::
   :header-rows: 1

   * - Cell
     - Needed
     - In the five clusters
     - In seven clusters
   * - SDFHx1
     - 9
     - 10
     - 14
   * - NOR2
     - 28
     - 20
     - 28
   * - AND4
     - 11
     - 5
     - 7
   * - INV
     - 9
     - 15
     - 21
   * - OA21
     - 8
     - 5
     - 7
   * - OR2
     - 8
     - 5
     - 7
   * - NAND2
     - 4
     - 15
     - 21
   * - AND2, AND3
     - 3 each
     - 5 each
     - 7 each

With the seven clusters the change could have been made in metal alone: the
four AND4, one OA21 and one OR2 that are short are rebuilt from the spare
NAND2, NOR2 and INV cells, which remain in excess. The spare flops are on
their leaves and in the chains already, so neither the tree nor the chains
change, and only their D and QN wiring is new. The wiring takes M1 to M7, as
the router routes any net of the top, so every metal and via mask changes but
no base layer. Within 70 um it could not have been done: NOR2 and AND4 run
short by 8 and 6. The planned clusters therefore serve a change of about a
third of that size from the nearest clusters, and the 1.3 change from the
seven around the register file.


What failed or went unchecked
-----------------------------

- No metal-only ECO was run on the spares. The mapping of the 1.3 change
  above counts cells and distances only, and its routing and timing were not
  tried.
- The spare check measures centre-to-centre distances and the tie and open
  rules on the DEF; it does not time a spare or simulate one. Equivalence and
  the netlist simulations hold scan_en at 0, where the spare flops load the
  tie's 0 and drive only the next flop's scan input.
- The top's spare flops in the north strip are clocked from a tree of the
  middle tap along the strip (the check names each cluster's leaf). The top's
  clock power rose from 2.89 mW to 3.37 mW; how much of that the
  spare flops cause alone was not measured.
- The partition's keep-out and the split of the top into regions rest on
  release 1.2's and this run's placement: a cell that a later run places
  in the top's south strip or channels would have no cluster within 50 um,
  and the spare check would fail.
- The first layouts (part-22, part-23, top-28, top-29) stay in
  ``runs/runs.csv``; top-29 signed off but failed the flat timing at -8.6 ps
  on the request port's paths, which the top's routed repair now meets with
  a 30 ps setup margin (top-30).

