Hold repair recovery (release 1.1)
==================================

Release 1.0 (commit dd022f1, runs part-17 and top-21) placed 119,253 cells,
16,161 of them hold repair cells: 3,082 in each of the four partitions and
3,833 in the top. This record follows the hold paths of each class to their
cause, the fixes that the paths justified, and the result. The RTL is that of
release 1.0 (commit 4e3b43b); only constraints and flow changed. The final
layouts are runs part-20 and top-25. Timing and power that rest on an SRAM
use the macros' typical-only views and are estimates.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.0 (part-17, top-21)
     - Release 1.1 (part-20, top-25)
   * - Hold cells, partition (each of four)
     - 3,082
     - 244
   * - Hold cells, top
     - 3,833
     - 872
   * - Hold cells, block
     - 16,161
     - 1,848
   * - Cells, partition; top; block
     - 23,095; 26,873; 119,253
     - 20,573; 24,315; 106,607
   * - Partition setup and hold slack (sign-off, SS and FF)
     - +3.9 ps, +9.6 ps
     - +16.8 ps, +4.2 ps
   * - Top setup and hold slack (sign-off)
     - +63.3 ps, +13.0 ps
     - +56.4 ps, +3.5 ps
   * - Flat setup at SS, functional; hold at FF (make flat-timing)
     - +18.5 ps; +9.6 ps
     - +29.0 ps; +2.1 ps
   * - TNS, setup and hold, every level and flat
     - 0
     - 0
   * - Power at the sustained workload, partition; block (estimates)
     - 55.5 mW; 260.4 mW
     - 55.0 mW; 258.6 mW
   * - Partition cell area
     - 3,497.9 um2
     - 3,217.8 um2

Hold cells by class, from ``scripts/repair_buffers.py`` (``make
repair-buffers``) on the routed layouts. The release 1.0 column comes from a
build of the tag ``v1.0`` on this machine (``make part-views top-all`` in a
checkout of its own), which placed the same 23,095 and 26,873 cells as runs
part-17 and top-21.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18

   * - Class
     - Release 1.0
     - Release 1.1
   * - Partition: append bus inputs
     - 954
     - 132
   * - Partition: scan
     - 989
     - 1
   * - Partition: partition logic
     - 929
     - 6
   * - Partition: broadcast bus inputs
     - 94
     - 92
   * - Partition: SRAM inputs
     - 78
     - 7
   * - Partition: other (stream, scan and test, part_id, reset inputs)
     - 38
     - 6
   * - Top: append port inputs
     - 1,457
     - 610
   * - Top: into ``u_part3``, append
     - 124
     - 97
   * - Top: scan
     - 1,202
     - 1
   * - Top: east-region logic
     - 569
     - 100
   * - Top: SRAM inputs
     - 287
     - 47
   * - Top: other (out of ``u_part0``, scan and test inputs, west region and more)
     - 194
     - 17

Where the cells came from
-------------------------

The partition flow repairs hold three times: after the tree on placement
estimates, on the global routes, and on the extracted routed wires. In the
release 1.0 flow these added 1,706, 1,082 and 300 hold cells. Four facts
explained nearly all of them.

1. The bus inputs. The partition's constraints let every bus input change at
   the mean clock arrival (``-min 0``), yet each is driven by a station
   register on the same clock. With the hold cells taken out of the placed
   tree (a probe on ``4_1_cts.odb``), the ends under the 5 ps margin at the
   fast corner were:

   .. code-block:: text

      probe: port append_in -> D      504 ends, mean need 17.2 ps
      probe: port broadcast_in -> D   267 ends, mean need 4.2 ps
      probe: port stream_in -> D      265 ends, mean need 13.6 ps
      probe: reg -> SI                202 ends, mean need 3.4 ps

   A typical path: the station register of ``append_out_data[354]`` hangs on
   a leaf 20 ps later than the mean, and the data, counted from the mean,
   reach it first.

2. The scan chains were stitched by placement strips before the tree: 1,776
   of the 4,243 links joined flops on one leaf. A link across branches
   carries the 5% derate of both uncommon clock paths and the 8 ps
   uncertainty, and the SI pins took 989 hold cells.

3. Padding that sign-off does not ask for. laypnr pads ends that already meet
   the hold margin, for coupling and variation:

   .. code-block:: text

      [INFO RSZ-0033] No hold violations found.
      [INFO RSZ-9495] 1308 endpoints meet hold too narrowly for coupling and variation. They are padded
      for up to 0.6 % of the area (3 % under skew on purpose)
      [INFO RSZ-0032] Inserted 300 hold buffers.

   That was the whole of the routed repair of release 1.0. On the global
   routes, setup repair sized 4,399 cells (2,845 up) for 30 failing ends
   (``u_bank_store.read_data[76]`` at -37 ps), and the faster short paths
   then took 980 to 1,082 hold cells at a margin of 5 ps, for a total
   negative slack of -52 to -90 ps against that margin.

4. The cells. The flow barred every cell below x1 drive, the delay cells
   HB1xp67 to HB4xp67 too, so that hold repair strung BUFx2 cells, about
   16 ps each at FF, where one HB4xp67 gives 38 ps at less area. On the same
   placed tree, repair to 5 ps took 2,692 buffers without the delay cells and
   1,448 cells with them.

At the top, the append port inputs held 1,457 hold cells, most of them one or
two a bit to reach the flow's hold margin of 10 ps; sign-off read the routed
hold of top-21 within 1 ps of the flow (+15 ps after the routed repair, +14
ps at sign-off). The scan links took 1,202, the east region's logic 569 and
the SRAM inputs 287.

Fixes
-----

All fixes are in the constraints and the flow; the bus plan, section Minimum
input delays, gives the derivation of the budgets.

* Minimum input delays of 20 ps on the partition's append and stream inputs,
  in both modes (``constraints/kvc_part.sdc``, ``kvc_part_shift.sdc``,
  ``signoff/kvc_part.toml``). In the flat timing of release 1.0 at FF, these
  inputs of ``u_part0`` to ``u_part2`` changed 31.2 to 35.8 ps after their
  partition's mean clock arrival. The broadcast and notify inputs keep 0 (7.5
  and 0.9 ps least). ``u_part3``'s append inputs come from the top's ingress
  registers, which the top clocks ahead of the mean for its own append port
  inputs; they arrived 21.8 ps early. The top meets their hold end by end
  against the partition's timing view (97 hold cells, class into
  ``u_part3``, append, in top-25), but not the budget itself: see Open. ``make flat-timing``
  holds every layout to these budgets; on the layouts of release 1.0 it
  fails, as it must:

  .. code-block:: text

     flat_timing: minimum input u_part3 append_in: least arrival 281.3 ps at u_part3/input144/A, mean clock
     arrival 303.1 ps of 4245 registers, -21.8 ps after it; budget 20 ps
     flat_timing: minimum input budget contradicted: u_part3 append_in arrives -21.8 ps after the mean clock,
     before its budget of 20 ps
     flat_timing: FAIL (corner fast, mode func, extracted parasitics)

* The scan chains are ordered again after the tree
  (``flow/scripts/scan_order.tcl``), at both levels: in the depth-first order
  of the clock tree, each leaf's flops in a row, each chain keeping its scan
  input, length and output driver. Links within one leaf, partition 1,776 to
  4,091 of 4,243; top 2,570 to 5,663 of 6,243 (top-25). ``make scan-shift`` shifts all
  12 chains on the new netlists.

* Repair pads no end that meets its margin (``-hold_missed_only``), and
  sizes only the cells of failing paths on the global routes
  (``-few_cells``), both in ``tools/laypnr_repair.tcl``. No limit asks for
  coupling, and sign-off times none; the margins below stand in.

* Margins from what sign-off needs: the partition repairs hold to 5 ps after
  the tree, to 2 ps on the global routes and on the routed wires; the top
  repairs to 4 ps throughout, not 10. The partition's routed repair keeps
  4 ps of setup of its own.

* The delay cells HB1xp67 to HB4xp67 are free for the flow; the other cells
  below x1 drive stay barred.

* A guard of 6 ps on the partition's minimum input delays during repair. The
  first layout with the budgets (part-18) failed sign-off's hold by 0.6 ps at
  the fast corner, in both modes, on ``append_in_data[354]``, ``[338]`` and
  ``[287]``, where the routed repair had read +4.7 ps: laypnr took
  ``collector[1].values[0]`` as the reference register of the port delays,
  sign-off ``stream_out_data[329]``. Repair now works to each minimum delay
  lowered by 6 ps; part-19 passed with +4.1 ps.

The top's lead on the ingress registers was tried at 0 beside the committed
36 ps, with the same partition (top-22 and a copy of it with
``TOP_LEAD_TIME=0``): the top then took 828 hold cells, against 870, but 650
on the append port inputs against 553, and the lead was kept.

* 20 ps of setup in the partition's routed repair. With the guard, part-19
  passed sign-off, but the flat timing read +16.0 ps at SS in the functional
  mode, below release 1.0's +18.5 ps, on a path inside every partition
  (``rotators[1].u_rotator.magnitude_q[1][1]``), which the partition alone
  reads alike. The routed repair now runs a second setup pass aimed at 20 ps
  that changes the cells of failing paths alone (21 cells resized in part-20).

* A buffer at every port. The top on part-19's views (top-23) failed
  sign-off's electrical check, ``1 ports meet logic with no buffer or pad
  between: req_valid``: the port's buffer was gone by the end of placement.
  The top's routed repair now puts a buffer back at each such port, as the
  partition's did already: ``req_valid`` and ``scan_out[8]``, behind its
  chain's inverter, in top-24; ``scan_out[8]`` and ``str_data[139]`` to
  ``[141]`` in top-25.

Runs
----

Partition development runs, each a full flow (``make part-views`` in a build
folder of its own), hold cells added by the repair after the tree, on the
global routes and on the routed wires, and the routed hold cells:

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 20

   * - Flow
     - Tree
     - Routes
     - Routed
     - Hold cells
     - Stage report, SS setup
   * - release 1.0, rebuilt
     - 1,706
     - 1,082
     - 300
     - 3,082
     - +0.9 ps
   * - delay cells, scan order
     - 745
     - 980
     - 165
     - 1,891
     - +0.5 ps
   * - and few-cell sizing on routes, routed setup margin 4 ps
     - 745
     - 855
     - 133
     - 1,734
     - -3.2 ps (an HB2 on a broadcast input)
   * - and the minimum input delays, route margin 2 ps
     - 179
     - 488
     - not run
     - 666 before the routed repair
     - +3.9 ps before it
   * - and no padding of ends that meet the margin (part-18)
     - 126
     - 1
     - 0
     - 128
     - +17.0 ps; sign-off hold -0.6 ps
   * - and the input guard of 6 ps (part-19)
     - 280
     - 11
     - 4
     - 244
     - +10.8 ps; flat +16.0 ps
   * - and a routed setup pass to 20 ps (part-20)
     - 280
     - 11
     - 4
     - 244
     - +15.7 ps

Open
----

* The minimum input delays are not met at ``u_part3``: in top-25 its append
  inputs change as early as 17.4 ps before its mean clock arrival at FF, and
  its notify inputs 4.3 ps before it, against budgets of 20 and 0 ps. Hold
  is met at every one of these ends in the flat timing (+2.1 ps worst over
  the design at FF), and ``make flat-timing`` lists the two buses as not held
  to their budgets (``FLAT_BUDGET_EXEMPT`` in ``scripts/checks.mk``); every
  other bus and partition is held to them. At SS, ``u_part3``'s append
  inputs arrive 4.5 ps after the mean, which the check names without judging,
  since the budgets are derived and judged at FF.

* No crosstalk analysis: sign-off times none and no limit asks for one. The
  hold margins of 2 ps (partition, routed) and 4 ps (top) stand in for
  laypnr's padding against coupling, which the flow no longer takes.
* The top's append path keeps 610 hold cells on its port inputs and 97 on
  the ingress outputs into ``u_part3``: the specification fixes the port's
  minimum delay at 0, and the ingress registers sit between the two.
* The partition's broadcast inputs keep 92 hold cells: their least arrival in
  release 1.0 was 7.5 ps after the mean (``u_part0``), too little for a
  budget above 0.
