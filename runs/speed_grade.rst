Speed grade of 1.1 GHz (release 1.2)
====================================

Release 1.1 (commit 01f66b3, runs part-20 and top-25) closes the
specification's 1.0 GHz with setup slack to spare and no SLVT cell. Release
1.2 signs the same outline, RTL and cycle behavior off at a core clock of
909 ps (1.1 GHz), with the register clock at half of it (1,818 ps). A layout
that meets 909 ps meets the specification's 1,000 ps too, so a chip can run
the block at either clock. Every other figure of the specification stays as
it was. The final layouts are runs part-21 and top-27. Timing and power that
rest on an SRAM use the macros' typical-only views and are estimates.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.1 (part-20, top-25)
     - Release 1.2 (part-21, top-27)
   * - Partition setup at SS, 909 ps; TNS
     - -62.0 ps; -10.6 ns over 379 ends (flat timing, each copy alike)
     - +20.2 ps; 0 (sign-off)
   * - Top setup at SS, 909 ps; TNS
     - -34.6 ps; -47.8 ps over 2 ends
     - +53.3 ps; 0 (sign-off)
   * - Flat setup at SS, 909 ps; TNS
     - -62.0 ps; -42.3 ns over 1,518 ends
     - +28.4 ps; 0 (``make flat-timing``)
   * - Setup at SS, 1,000 ps: partition; top; flat
     - +16.8 ps; +56.4 ps; +29.0 ps
     - +111.2 ps; +144.4 ps; +119.4 ps
   * - Hold at FF: partition; top; flat
     - +4.2 ps; +3.5 ps; +2.1 ps
     - +3.6 ps; +2.7 ps; +2.7 ps
   * - SLVT share: partition; top; block
     - 0%; 0%; 0%
     - 8.6%; 0.3%; 6.7% (at most 32%)
   * - Cells: partition; top; block
     - 20,573; 24,315; 106,607
     - 20,725; 24,708; 107,608 (at most 108,700)
   * - Hold repair cells: partition; top; block
     - 244; 872; 1,848
     - 288; 1,367; 2,519 (at most 3,700)
   * - Power at the sustained workload, partition; block (estimates)
     - 55.0 mW; 258.6 mW at 1.0 GHz
     - 58.0 mW; 272.4 mW at 1.1 GHz
   * - Static IR drop: partition; top
     - 0.31%; 1.17%
     - 0.36%; 1.23%

The setup figures of release 1.1 at 909 ps come from its routed databases and
sign-off parasitics, timed with the constraints of release 1.1 and only the
period changed (909 ps, register clock 1,818 ps). The figures at 1,000 ps of
release 1.2 come from its sign-off databases and parasitics, timed with the
constraints of release 1.2 and only the period changed back to 1,000 ps. All
other figures come from each level's whole sign-off and from ``make checks``.


Failing paths of release 1.1 at 909 ps
--------------------------------------

Flat timing of top-25 at SS put 1,518 endpoints below zero, 379 in each
partition and 2 in the top. No path between the levels failed: the least
slack of any path that crosses a partition's edge was +207 ps (the broadcast
from the ring controller to ``u_part3``'s capture registers), and the append
and stream stations kept +383 ps and more. The classes, with the worst path
of each from the same timing run:

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 12 12 24

   * - Class
     - Ends
     - Worst
     - Cell delay
     - Wire delay
     - Worst path
   * - Rotator stages
     - 484
     - -62.0 ps
     - 883.9 ps
     - 4.5 ps
     - ``shift_q`` to ``magnitude_q``, 25 cells, 8 of them a full-adder chain
   * - Coefficient select to rotator
     - 408
     - -55.6 ps
     - 862.3 ps
     - 17.2 ps
     - ``read_coef_select`` to ``big_significand_q``, 18 cells
   * - Rotator to stream station
     - 356
     - -58.6 ps
     - 862.3 ps
     - 22.3 ps
     - ``magnitude_q`` to ``stream_out_data``, 21 cells
   * - Rotator to key collector
     - 160
     - -30.6 ps
     - 820.4 ps, cells and wire
     -
     - ``magnitude_q`` to ``collector.keys``, 22 cells
   * - Eight-bank read mux to rotator
     - 108
     - -49.5 ps
     - 864.8 ps
     - 15.9 ps
     - ``u_bank_store.read_data`` to ``shift_q``, 20 cells
   * - Ring controller offset (top, east region)
     - 2
     - -34.6 ps
     - 856.6 ps
     - 2.5 ps
     - ``token_offset`` to ``token_offset_next``, 19 cells
   * - Coefficient broadcast to ``u_part3``
     - 0
     - +234.4 ps
     - 499.8 ps
     - 69.9 ps
     - launch register to a coefficient bank, 11 cells
   * - SRAM outputs (phase engine)
     - 0
     - +37.4 ps
     - 788.0 ps
     - 4.6 ps
     - accumulator SRAM to ``sum_odd``

Every failing path was logic depth in cells of RVT and LVT, with under 25 ps
of wire. The worst rotator path runs through an eight-cell ripple of full
adders (FAx1, 36 to 48 ps each):

::

     16   12.2   78.5  110.1  399.0 v rotators[3].u_rotator.shift_q[1][0]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
      1    1.5   52.4   26.7  677.8 v _20999_/CON (FAx1_ASAP7_75t_L)
      1    1.5   69.3   43.6  721.5 ^ _21000_/CON (FAx1_ASAP7_75t_L)
      ...
      2    1.8   76.2   48.0  971.1 ^ _21006_/CON (FAx1_ASAP7_75t_L)
                11.6    0.0 1177.8 ^ rotators[3].u_rotator.magnitude_q[1][2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                            -62.0   slack (VIOLATED)

The station path also carried two delay cells (HB1xp67, 81 and 50 ps) that
the earlier repair had left on a path that met 1,000 ps.


Cause and fix
-------------

The netlists were built for 1,000 ps and the flow was barred from SLVT, so
the paths had no cells faster than LVT and were mapped for a looser clock.
One run of each level took every fix that these paths justify:

- The constraints give the 909 ps period (and the register clock 1,818 ps),
  so that synthesis, placement and every repair work to it. Synthesis runs at
  high effort, and its estimate met 909 ps within 9 ps, on the broadcast
  feedthrough that the flow buffers itself.
- SLVT is allowed in timing repair only: synthesis maps to RVT and LVT, and
  no step takes an SLVT buffer, delay cell or decap, so that SLVT lands on the
  cells of failing paths and never pads a short one. Fill takes the SLVT
  fillers that the placer needs beside SLVT cells.
- The partition budgets of the bus plan keep their absolute values (400 ps
  from a west pin to the station, 300 ps from the station to an east pin,
  150 ps through a feedthrough, 250 ps to a capture register), since the
  paths between the levels had over 200 ps to spare at 909 ps. The
  partition's input and output delays shrink by the 91 ps. The bus plan,
  section Port budgets, gives the derivation.
- The port skew limit is 5% of the period, 45.5 ps at 909 ps: the window of
  the top's lead registers goes from 48 ps to 42 ps.

The partition of run part-21 met 909 ps at global routing (+9.5 ps) and
after the routed repair (+8.7 ps), and signed off at +20.2 ps. The top of run
top-26 signed off at +48.7 ps, and top-27, which changed only the hold of the
partitions' inputs (below), at +53.3 ps. The partition takes 1,780 SLVT cells
(8.6% of its cells), the top 69. No RTL changed.

A first pass of part-21 stopped at fill (DPL-0050, no fillers for the SLVT
implant) with SLVT fillers left out of the list; the same run with them
routed clean. The routed picture of top-26 stopped at first because the
picture's cell abstracts left out the SLVT library.


Minimum input budgets at every placement
----------------------------------------

In release 1.1 the data of ``u_part3``'s append and notify inputs reached it
up to 17.4 ps and 4.3 ps before its mean clock arrival at FF, against the
partition's minimum input delays of 20 and 0 ps. The top's ingress registers
drive them, and these registers capture the top's append port inputs, so they
are clocked ahead of the mean (the lead feed of the top's tree). The top's
repair met hold there end by end against the partition's timing view, which
asks each input only for what the paths behind it need, not for the bus's
budget.

The partition's timing views now state the budget. After each view is
written, every hold requirement of an append, stream or broadcast input is
raised to the partition's mean clock arrival at that corner plus the bus's
minimum input delay, less the hold uncertainty that the top adds again, plus
a guard of 5 ps (at FF 154.5 + 20 - 8 + 5 = 171.5 ps for the append inputs). A top that meets the view
then meets the budget at every placement. The notify inputs only pass the
partition and have no hold arc, so the top's clock step puts a delay cell
before any partition notify input whose data change sooner than the
partition's mean clock arrival plus its minimum delay (with 8 ps for the
routes to come). ``make flat-timing`` lists no exemption any more: on the
layouts of release 1.1 it fails on exactly these two buses,

::

   flat_timing: minimum input budget contradicted: u_part3 append_in arrives -17.4 ps after the mean clock, before its budget of 20 ps, minimum input budget contradicted: u_part3 notify_in arrives -4.3 ps after the mean clock, before its budget of 0 ps
   flat_timing: FAIL (corner fast, mode func, extracted parasitics)

and on those of release 1.2 (top-27) it passes:

::

   flat_timing: minimum input u_part3 append_in: least arrival 319.2 ps at u_part3/input517/A, mean clock arrival 293.3 ps of 4245 registers, 26.0 ps after it; budget 20 ps
   flat_timing: minimum input u_part3 notify_in: least arrival 294.5 ps at u_part3/feed_buffer_in_notify_layer_1/A, mean clock arrival 293.3 ps of 4245 registers, 1.3 ps after it; budget 0 ps
   flat_timing: PASS (corner fast, mode func, extracted parasitics)

The other three partitions keep their inputs 44 ps and more after their mean
clock at FF on the append bus and 44 ps and more on the notify bus.

Run top-26 still missed both budgets by a little in the flat timing at FF:
``u_part3``'s append data arrived 18.4 ps after its mean clock and its notify
data 7.2 ps before it. The floors counted the mean from a sharp clock edge at
the partition's pin, and the repairs after the tree made the notify path
faster than the clock step had seen it. Run top-27 adds a guard of 5 ps to
the views' floors and holds the notify inputs again in the routed repair, on
the extracted wires with 3 ps of margin (one delay cell, before
``u_part3/notify_in_last_wait``, at 287.0 ps against a floor of 293.6 ps).
The top's hold cells into ``u_part3`` rose from 97 in release 1.1 to 659
(658 on the append inputs).


Power
-----

Power comes from sign-off's power check on the sustained workload at the
typical corner, an estimate on the SRAMs' typical-only views. The same
layouts at 1.0 GHz were measured by that check alone (``--only power``) on a
copy of the project whose design descriptions and functional constraints give
the 1,000 ps period, with the build folders of part-21 and top-27. At the top
that check counts the partitions as their views, which carry no power, so the
block at 1.0 GHz is the top's own 38.3 mW plus four times the partition's
55.0 mW.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Power (mW)
     - Release 1.1, 1.0 GHz
     - Release 1.2, 1.0 GHz
     - Release 1.2, 1.1 GHz
   * - Partition, in all
     - 55.04
     - 55.03
     - 58.00
   * - Partition internal; switching; leakage
     - 25.96; 4.03; 1.049
     - 25.92; 4.05; 1.060
     - 28.49; 4.45; 1.060
   * - Top without the partitions
     - 38.5
     - 38.3
     - 40.4
   * - Block
     - 258.6
     - 258.4
     - 272.4

At the same clock the new layout draws what release 1.1 drew: the 1,780 SLVT
cells of a partition add 0.011 mW of leakage. The 10% faster clock adds
2.96 mW a partition (internal 2.56, switching 0.40, leakage 0) and 14.0 mW to
the block, 5.4% (internal 12.1, switching 1.9, leakage 0: the top's own cells
add 1.84 mW internal and 0.30 mW switching), well within the targets of
63.3 mW and 297 mW. The top's
own figure for release 1.1 is its block power less four partitions.


Not checked
-----------

- The figures at 1,000 ps come from timing runs on the sign-off databases with
  the period changed, not from a sign-off run at 1,000 ps.
- No crosstalk analysis, as before. The top's hold slack at FF is +2.7 ps.
- Flat timing covers SS and FF; the typical corner is timed by sign-off alone.
