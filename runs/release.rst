Release 1.7
===========

Release 1.7 of Diphda-KVC is commit fd11f37, tagged ``v1.7``: release 1.6's
layouts of both grades, rebuilt unchanged from their sources, signed off with
the mended shift-mode constraints (``runs/shift_mode.rst``). Its ``make
release`` is release 1.6's: release 1.5's chain and, beside it, the
derivative's, with the shift-mode clock check and its bad input now in
``make eco-checks`` and ``make n2-checks``.


The build
---------

A fresh clone of commit fd11f37, placed where sign-off's ``lock`` check
compares the locked limits, models and cases, with no build folder, ran
``make release`` once, without an edit, on 2026-12-25 from 17:08:11 to
19:33:51 (146 minutes, 15 cores, 47 GB), and no step failed. After the
build, ``git status`` in the clone showed no changed file.

.. list-table::
   :header-rows: 1
   :widths: 52 16

   * - Step
     - Ended
   * - Release 1.5 base: partition, synthesis to GDS, views, picture
     - 17:19:21
   * - Derivative: partition, synthesis to GDS, views, picture
     - 17:23:34
   * - Release 1.5 base: top, synthesis to GDS, hand-off views
     - 17:26:16
   * - Derivative: top, synthesis to GDS, hand-off views, pictures
     - 17:32:23
   * - Release 1.5 base: partition whole sign-off
     - 17:38:23
   * - Derivative: partition whole sign-off
     - 17:50:46
   * - Release 1.5 base: top layout figures
     - 17:59:29
   * - Release 1.5: ECO, final reports, GDS, pictures, hand-off views
     - 18:04:34
   * - Derivative: top whole sign-off
     - 18:17:39
   * - Release 1.5: ECO'd top whole sign-off
     - 18:33:54
   * - Derivative: partition sign-off with ``--release``
     - 18:46:58
   * - Derivative: top sign-off with ``--release``
     - 19:04:19
   * - Release 1.5: partition sign-off with ``--release``
     - 19:14:57
   * - Release 1.5: ECO'd top sign-off with ``--release``
     - 19:33:51

The times come from the build's stamps and the sign-off folders' reports.

Verdicts: release 1.5's base partition whole and ``--release`` sign-off
SIGNOFF PASS (29 passed); its ECO'd top whole and ``--release`` sign-off
SIGNOFF PASS (32 passed, ``record`` included, ``levels`` reading the base
partition's run, both faults caught); ``make eco-checks`` PASS, with the
shift-mode clocks of both levels (4,271 of 4,271 and 6,302 of 6,302 scan
flops), the bad constraints failing as they must (1,369 of 4,271) and flat
timing clocking 23,427 of 23,427 register pins in every session. The
derivative's partition whole and ``--release`` sign-off SIGNOFF PASS (30
passed); its top whole and ``--release`` sign-off SIGNOFF PASS (31 passed);
``make n2-checks`` PASS (4,090 of 4,090 and 6,303 of 6,303; bad input 1,386 of
4,090; flat 22,704 of 22,704). Shift-mode slack equals the development runs
part-26, eco-03, part-n2-02 and top-n2-05: setup at SS +1,866.3, +454.2,
+1,871.3 and +452.8 ps, hold at FF +2.7, +3.3, +5.6 and +2.5 ps; flat shift
hold at FF +2.7 ps (released grade) and +2.5 ps (derivative). The continuous
integration run of commit fd11f37 passed 11 of 11 steps before the build.


Release 1.6
===========

Release 1.6 of Diphda-KVC is commit e95a180, tagged ``v1.6``: release 1.5,
rebuilt from its own sources as before, and beside it the two-rotator
derivative ``kvc_part_n2`` and ``kvc_top_n2`` (``runs/derivative_n2.rst``,
runs part-n2-01 and top-n2-04). Its ``make release`` runs release 1.5's
chain (``make release-r15``: the base from commit e6f9401, the base
partition's sign-off, the base top's figures, the ECO, the ECO'd top's
sign-off, ``make eco-checks``, both sign-offs with the release bars) and,
beside it, the derivative's (``make n2-release``: both levels to GDS and
hand-off views, each level's whole sign-off, ``make n2-checks``, both
sign-offs with the release bars). Every whole sign-off takes the lock, so
only one runs at a time.


The build
---------

A fresh clone of commit e95a180, placed where sign-off's ``lock`` check
compares the locked limits, models and cases, with no build folder, ran
``make release`` once, without an edit, on 2026-12-25 from 04:56:26 to
06:58:06 (122 minutes, 15 cores, 47 GB), and no step failed. A first fresh
clone, of commit a074f42, stopped in its first two minutes: its ``make
release`` ran the two lanes with ``make -j2``, whose job server reached the
flow's own make, which then ran the floorplan's steps at once
(``2_4_floorplan_pdn.odb`` missing). Commit e95a180 runs the lanes as two
makes of their own, and the build above is the one of record. The
continuous integration run of commit e95a180 ran on other cores of the same
machine from 05:36 to 05:55.

.. list-table::
   :header-rows: 1
   :widths: 52 16 12

   * - Step
     - From
     - Minutes
   * - Release 1.5 base: partition, synthesis to GDS, views, picture
     - 04:56:28
     - 8.0
   * - Derivative: partition, synthesis to GDS, views, picture
     - 04:56:28
     - 11.0
   * - Release 1.5 base: top, synthesis to GDS, hand-off views
     - 05:04:28
     - 5.8
   * - Derivative: top, synthesis to GDS, hand-off views, pictures
     - 05:07:29
     - 6.2
   * - Release 1.5 base: partition whole sign-off (part-25's figures)
     - 05:10:15
     - 9.7
   * - Derivative: partition whole sign-off (part-n2-01's figures)
     - 05:19:59
     - 10.0
   * - Release 1.5 base: top layout figures (top-31's)
     - 05:30:00
     - 7.5
   * - Release 1.5: ECO, final reports, GDS, pictures, hand-off views
     - 05:37:28
     - 5.9
   * - Derivative: top whole sign-off (top-n2-04's figures)
     - 05:37:28
     - 18.0
   * - Release 1.5: ECO'd top whole sign-off (eco-02's figures)
     - 05:55:27
     - 15.8
   * - Derivative: ``make n2-checks``
     - 05:55:27
     - 12.0
   * - Derivative: partition sign-off with ``--release``
     - 06:11:14
     - 10.4
   * - Release 1.5: ``make eco-checks``
     - 06:11:14
     - 15.5
   * - Derivative: top sign-off with ``--release``
     - 06:21:35
     - 14.5
   * - Release 1.5: partition sign-off with ``--release``
     - 06:36:06
     - 8.4
   * - Release 1.5: ECO'd top sign-off with ``--release``
     - 06:44:29
     - 13.6

The times come from the build's stamps and the sign-off folders' last files.

Verdicts: release 1.5's base partition whole and ``--release`` sign-off
SIGNOFF PASS (29 passed, part-25's figures); its ECO'd top whole and
``--release`` sign-off SIGNOFF PASS (32 passed, ``record`` included: eco-02's
figures reproduced, ``levels`` reading the base partition's run; frozen 0
cells added, removed, resized or moved, 63 nets rerouted; both faults
caught); the base top's figures equal top-31's; ``make eco-checks`` PASS.
The derivative's partition whole and ``--release`` sign-off SIGNOFF PASS (30
passed, ``record`` included: part-n2-01's figures reproduced, the planted
rewrite order caught); its top whole and ``--release`` sign-off SIGNOFF PASS
(31 passed, ``record`` included: top-n2-04's figures reproduced, ``levels``
reading the partition's run, the planted faults caught); ``make n2-checks``
PASS (SLVT, outline, bus plan, spares, scan shift of all 12 chains, hold
cells, flat timing with the top's own port reference and the partition
budgets held, clock report, hand-off read-back). After the build, ``git status`` in the clone showed no
changed file.


Release 1.5
===========

Release 1.5 of Diphda-KVC is commit 7922933, tagged ``v1.5``: release 1.4's
layout with revision 3 of the register map made by a metal-only ECO of the
top from its spare cells (``runs/eco_spares.rst``, runs part-25, top-31 and
eco-02). Its ``make release`` rebuilds release 1.4's levels from commit
e6f9401 (``make base``), signs the base partition off, reads the base top's
figures, makes the ECO, signs the ECO'd top off, runs ``make eco-checks`` and
then both sign-offs with the release bars.


The build
---------

A fresh clone of commit 7922933, placed where sign-off's ``lock`` check
compares the locked limits, models and cases, with no build folder, ran
``make release`` once, without an edit, on 2026-12-24 from 23:24:40 to
01:06:28 (102 minutes, 15 cores, 47 GB), and no step failed. After the
build, ``git status`` in the clone showed no changed file. An earlier fresh
clone of commit 5e89eba stopped at the ECO's routed report, which looked for
the supply bump sources under ``build/kvc_top`` (PSM-0089); commit 7922933
names the base's folder, and the build above is the one of record.

.. list-table::
   :header-rows: 1
   :widths: 46 18 12

   * - Step
     - From
     - Minutes
   * - Base: partition, synthesis to GDS, views, picture
     - 23:24:40
     - 9.5
   * - Base: top, synthesis to GDS, hand-off views
     - 23:34:10
     - 6.5
   * - Base: partition whole sign-off (part-25's figures)
     - 23:40:42
     - 11.6
   * - Base: top layout figures (top-31's)
     - 23:52:16
     - 7.3
   * - ECO: synthesis, ECO, final reports, GDS, pictures, hand-off views
     - 23:59:36
     - 4.6
   * - ECO'd top: whole sign-off
     - 00:04:09
     - 18.4
   * - ``make eco-checks``
     - 00:22:30
     - 18.0
   * - Partition: sign-off with ``--release``
     - 00:40:30
     - 9.4
   * - ECO'd top: sign-off with ``--release``
     - 00:49:56
     - 16.5

The times come from the build's stamps and the sign-off folders' last files.

Verdicts: partition whole and ``--release`` sign-off SIGNOFF PASS (29 passed,
part-24's figures); ECO'd top whole and ``--release`` sign-off SIGNOFF PASS
(32 passed, ``record`` included: eco-02's figures reproduced; frozen 0 cells
added, removed, resized or moved, 63 nets rerouted; the AGAIN and DROPPED
faults caught); base top figures equal top-30's; ``make eco-checks`` PASS
(flat timing, spares with the used list, scan shift and chain order equal to
the base's, clock report, hand-off read-back, abstract equal to release
1.4's, used-list check failing on a bad list).


Release 1.4
===========

Release 1.4 of Diphda-KVC is commit e6f9401, tagged ``v1.4``: release 1.3's
function in a new layout of both levels with spare cells, new clock trees and
scan chains of equal length (``runs/spare_cells.rst``, runs part-24 and
top-30). Its ``make release`` builds the partition and the top, signs both
off, runs the project's checks and then both sign-offs with the release
bars. This section gives its release build; releases 1.3, 1.2, 1.1 and 1.0
follow below. To build any of them, check out its commit (e6f9401, 093b3ac,
f773240, 01f66b3 or dd022f1) in a fresh clone with no build folder and run
``make release``.


The build
---------

A fresh clone of commit e6f9401, placed where sign-off's ``lock`` check
compares the locked limits, models and cases, with no build folder, ran
``make release`` once, without an edit, on 2026-12-24 from 16:59:17 to 18:30:20
(91 minutes, 15 cores, 47 GB), and no step failed. For its first
minutes the continuous integration run of the development repository ran on
other cores of the same machine.

.. list-table::
   :header-rows: 1
   :widths: 46 18 12

   * - Step
     - From
     - Minutes
   * - Partition: synthesis to GDS, views, picture
     - 16:59:17
     - 9.5
   * - Partition: whole sign-off
     - 17:08:44
     - 11.2
   * - Top: partition views, synthesis to GDS, hand-off views
     - 17:19:57
     - 6.5
   * - Top: whole sign-off
     - 17:26:25
     - 19.0
   * - ``make checks``
     - 17:45:25
     - 17.8
   * - Partition: sign-off with ``--release``
     - 18:03:15
     - 10.1
   * - Top: sign-off with ``--release``
     - 18:13:20
     - 17.0

The times come from the build's stage stamps and the sign-off folders' last
files. After the build, ``git status`` in the clone showed no changed file.


Verdicts and figures
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Verdict
   * - ``kvc_part``, whole sign-off
     - SIGNOFF PASS: 29 passed (``record`` included, part-24's figures
       reproduced); not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``kvc_top``, whole sign-off
     - SIGNOFF PASS: 31 passed (``faults``, ``levels``, ``goals`` and
       ``record`` included, top-30's figures reproduced); not applicable:
       frozen, antenna, rebuilt
   * - ``make checks``
     - PASS: SLVT share 6.42%; outline and cell count (108,126 without
       spares, at most 108,700; 1,650 spares); bus plan; spare cells of both
       levels; scan shift of all 12 chains (2,135 to 2,136 and 1,575 to
       1,576 flops); hold cells 3,074 (at most 3,700); flat timing at SS and
       FF in both modes with every partition's minimum input budgets; the
       clock report; the hand-off read-back
   * - ``kvc_part``, ``--release``
     - SIGNOFF PASS: 29 passed, nothing open, nothing left unrun
   * - ``kvc_top``, ``--release``
     - SIGNOFF PASS: 31 passed, nothing open, nothing left unrun

The figures equal those of the development runs part-24 and top-30:
partition setup +13.2 ps and hold +2.7 ps, top +43.4 ps and +3.3 ps at
909 ps; flat setup +17.9 ps at SS and hold +2.7 ps at FF; 272.95 mW for the
block (an estimate); static drop 0.36% and 1.23%. The exit criteria hold from
this build: both levels are signed off with flat timing included, the
netlist simulations of the sustained workload meet both latency bounds and
stream a token every 4 cycles without gaps (sign-off ``gatesim`` and the
bench's figures), and the bus plan check passes station for station.


Release 1.3
===========

Release 1.3 of Diphda-KVC is commit 093b3ac, tagged ``v1.3``. It adds the
DROPPED register and ID revision 2 by an ECO on release 1.2's routed top
(``runs/eco_dropped.rst``, run eco-01), and keeps release 1.2's RTL, bench,
cases, constraints and flow scripts, so that its ``make release`` rebuilds
release 1.2's partition and top first, then makes the ECO and signs off all
three. This section gives its release build; releases 1.2, 1.1 and 1.0
follow below. To build any of them, check out its commit (093b3ac, f773240,
01f66b3 or dd022f1) in a fresh clone with no build folder and run
``make release``.


The build
---------

A fresh clone of commit 093b3ac, placed where sign-off's ``lock`` check
compares the locked limits, bench and cases included, with no build folder,
ran ``make release`` once, without an edit, on 2026-12-24 from 08:56:33 to
10:55:15 (119 minutes, 15 cores, 47 GB), and no step failed. Signoff
version 1.6d.

.. list-table::
   :header-rows: 1
   :widths: 46 18 12

   * - Step
     - From
     - Minutes
   * - Partition: synthesis to GDS, views, picture
     - 08:56:33
     - 9.5
   * - Partition: whole sign-off
     - 09:06:02
     - 9.2
   * - Top: partition views, synthesis to GDS, hand-off views
     - 09:15:11
     - 5.6
   * - Top: whole sign-off
     - 09:20:48
     - 16.1
   * - ECO: patched copy, synthesis, ECO, GDS, hand-off views
     - 09:36:56
     - 4.0
   * - ECO: whole sign-off
     - 09:40:58
     - 14.7
   * - ``make checks`` and ``make eco-checks``
     - 09:55:37
     - 21.9
   * - Partition: sign-off with ``--release``
     - 10:17:32
     - 9.0
   * - Top: sign-off with ``--release``
     - 10:26:37
     - 14.2
   * - ECO: sign-off with ``--release``
     - 10:40:51
     - 14.4

The times come from the build's stage stamps and the sign-off folders' first
and last files. After the build, ``git status`` in the clone showed no
changed file.


Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Verdict
   * - ``kvc_part``, whole sign-off
     - SIGNOFF PASS: 29 passed (``record`` included, part-21's figures
       reproduced); not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``kvc_top``, whole sign-off
     - SIGNOFF PASS: 30 passed (``record`` included, top-27's figures
       reproduced); not applicable: frozen, antenna, rebuilt, faults
   * - ``kvc_top_eco``, whole sign-off
     - SIGNOFF PASS: 31 passed (``frozen``, ``levels``, ``goals`` and
       ``record`` included, eco-01's figures reproduced); not applicable:
       antenna, rebuilt, faults
   * - ``make checks``
     - PASS on release 1.2's layouts
   * - ``make eco-checks``
     - PASS on the ECO's layout: SLVT share (6.68%), outline and cell count
       (107,696, at most 108,700), bus plan, scan shift of all 12 chains
       (chain 8 of 1,570 flops), hold cells (2,519), flat timing at SS and
       FF in both modes with every partition's minimum input budgets, the
       hand-off read-back, the abstract equal to release 1.2's, and the
       supply sources against the bumps
   * - ``kvc_part``, ``--release``
     - SIGNOFF PASS: 29 passed, nothing open, nothing left unrun
   * - ``kvc_top``, ``--release``
     - SIGNOFF PASS: 30 passed, nothing open, nothing left unrun
   * - ``kvc_top_eco``, ``--release``
     - SIGNOFF PASS: 31 passed, nothing open, nothing left unrun

The ECO's figures equal those of the development run eco-01: 88 cells
added, none moved, resized or removed, 153 nets rerouted; top setup +48.0 ps
and hold +2.7 ps at 909 ps; 272.44 mW; static drop 1.228%; flat setup
+28.4 ps at SS and hold +2.7 ps at FF. The three exit criteria hold from this
build: every level and the ECO are signed off with flat timing included, the
netlist simulations of the sustained workload meet both latency bounds and
stream a token every 4 cycles without gaps (sign-off ``gatesim`` and the
bench's figures), and the bus plan check passes station for station on the
ECO's layout.


Release 1.2
===========

Release 1.2 of Diphda-KVC, the 1.1 GHz speed grade, is commit f773240, tagged
``v1.2``. It has the RTL and bench of release 1.0, and constraints and flow
for a core clock of 909 ps (``runs/speed_grade.rst``). This section gives its
release build; releases 1.1 and 1.0 follow below. To build any of them, check
out its commit (f773240, 01f66b3 or dd022f1) in a fresh clone with no build
folder and run ``make release``.


The build
---------

A fresh clone of commit f773240, placed where sign-off's ``lock`` check
compares the locked limits, bench and cases included, with no build folder,
ran ``make release`` once, without an edit, on 2026-12-24 from 04:32:02 to
05:50:37 (79 minutes, 15 cores, 47 GB), and no step failed. Signoff
version 1.6d. For its first minutes, sign-off's power check of the
development layouts at 1,000 ps ran on the same machine.

.. list-table::
   :header-rows: 1
   :widths: 46 18 12

   * - Step
     - From
     - Minutes
   * - Partition: synthesis to GDS, views, picture
     - 04:32:02
     - 12.0
   * - Partition: whole sign-off
     - 04:44:00
     - 10.2
   * - Top: partition views, synthesis to GDS, hand-off views
     - 04:54:11
     - 6.0
   * - Top: whole sign-off
     - 05:00:12
     - 14.7
   * - ``make checks``
     - 05:14:57
     - 10.1
   * - Partition: sign-off with ``--release``
     - 05:25:05
     - 9.8
   * - Top: sign-off with ``--release``
     - 05:34:56
     - 15.7

The times come from the build's stage stamps and the sign-off folders' last
files. After the build, ``git status`` in the clone showed no changed file.


Verdicts and figures
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Verdict
   * - ``kvc_part``, whole sign-off
     - SIGNOFF PASS: 29 passed (``lock``, ``goals`` and ``record``
       included, the recorded figures of part-21 reproduced); not
       applicable: frozen, antenna, rebuilt, levels, faults
   * - ``kvc_top``, whole sign-off
     - SIGNOFF PASS: 30 passed (``lock``, ``levels``, ``goals`` and
       ``record`` included, the recorded figures of top-27 reproduced); not
       applicable: frozen, antenna, rebuilt, faults
   * - ``make checks``
     - PASS: SLVT share (6.68%), outline, channels and cell count (107,608,
       at most 108,700), bus plan, scan shift of all 12 chains, hold cells
       (2,519 in the block, at most 3,700), flat timing at SS and FF in both
       modes (setup at least 0 at 909 ps, every partition's minimum input
       budgets at FF with no exemption)
   * - ``kvc_part``, ``--release``
     - SIGNOFF PASS: 29 passed, nothing open, nothing left unrun
   * - ``kvc_top``, ``--release``
     - SIGNOFF PASS: 30 passed, nothing open, nothing left unrun

``tb/pending``, the bench's locked list, holds its one locked row and no
other. The goals of release 1.2 passed: setup slack at least 0 at 909 ps at
both levels, at most 63.3 mW a partition and 297 mW the block at 1.1 GHz.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - ``kvc_part`` 1.1
     - ``kvc_part`` 1.2
     - ``kvc_top`` 1.1
     - ``kvc_top`` 1.2
   * - Period signed off
     - 1,000 ps
     - 909 ps
     - 1,000 ps
     - 909 ps
   * - Setup slack, worst corner (SS)
     - +16.8 ps
     - +20.2 ps
     - +56.4 ps
     - +53.3 ps
   * - Setup slack at 1,000 ps (timing runs, not sign-off)
     - +16.8 ps
     - +111.2 ps
     - +56.4 ps
     - +144.4 ps
   * - Hold slack, worst corner (FF)
     - +4.2 ps
     - +3.6 ps
     - +3.5 ps
     - +2.7 ps
   * - Static IR drop
     - 0.31%
     - 0.36%
     - 1.17%
     - 1.23%
   * - Power (estimate, typical-only SRAM views)
     - 55.0 mW at 1.0 GHz
     - 58.0 mW at 1.1 GHz, 55.0 mW at 1.0 GHz
     - 258.6 mW (block) at 1.0 GHz
     - 272.4 mW (block) at 1.1 GHz, 258.4 mW at 1.0 GHz
   * - Placed cells (synthesized)
     - 20,573 (14,620)
     - 20,725 (14,557)
     - 24,315 (18,841)
     - 24,708 (18,815)
   * - SLVT cells
     - 0
     - 1,780 (8.6%)
     - 0
     - 69 (0.3%; 6.7% of the block)
   * - Hold repair cells
     - 244
     - 288
     - 872 (1,848 in the block)
     - 1,367 (2,519 in the block)
   * - Gather latency, token spacing, unexplained gaps
     - 16, 4, 0
     - 16, 4, 0
     - 16, 4, 0
     - 16, 4, 0

Every figure of release 1.2 is the same in the whole sign-off and in the
``--release`` run of its level, and equals the one recorded in
``runs/signoff.csv`` for runs part-21 and top-27. Mutants and coverage are
those of release 1.0 (partition 93% and 80%, 100% lines and branches; top 90%
and 100%, 99.3% and 99.1%). Flat timing of this build at 909 ps: setup at SS
+28.4 ps functional and +449.7 ps shift; hold at FF +2.7 ps in both modes and
at SS +22.1 ps. The least arrivals at ``u_part3`` at FF are 26.0 ps after its
mean clock on the append inputs and 1.3 ps after it on the notify inputs
(budgets 20 and 0 ps).


Exit criteria
-------------

From this build: both levels' whole sign-off and ``--release`` sign-off ended
SIGNOFF PASS with nothing open at 909 ps, every project check passed, and the
recorded figures of part-21 and top-27 were reproduced. A layout that meets
909 ps meets the specification's 1.0 GHz as well. Open and weak items are
those of the README and of the record of the speed grade.


Release 1.1
===========

Release 1.1 of Diphda-KVC, the hold repair recovery, is commit 01f66b3, tagged
``v1.1``. It has the RTL and bench of release 1.0 and new constraints and flow
(``runs/hold_recovery.rst``). This section gives its release build; release
1.0's follows below.


The build
---------

A fresh clone of commit 01f66b3, placed where sign-off's ``lock`` check
compares the locked limits, bench and cases included, with no build folder,
ran ``make release`` once, without an edit, on 2026-12-24 from 00:25:38 to
01:36:40 (71 minutes, 15 cores, 47 GB), with the exit status 0. Signoff
version 1.6d. For its first 10 minutes, continuous integration (``bash
.ci/run`` on a clean clone of the same commit, 6 passed, 0 failed) ran on the
same machine.

.. list-table::
   :header-rows: 1
   :widths: 46 18 12

   * - Step
     - From
     - Minutes
   * - Partition: synthesis to GDS, views, picture
     - 00:25:38
     - 12.0
   * - Partition: whole sign-off
     - 00:37:37
     - 8.7
   * - Top: partition views, synthesis to GDS, hand-off views
     - 00:46:19
     - 5.2
   * - Top: whole sign-off
     - 00:51:30
     - 13.8
   * - ``make checks``
     - 01:05:15
     - 8.2
   * - Partition: sign-off with ``--release``
     - 01:13:27
     - 14.3
   * - Top: sign-off with ``--release``
     - 01:27:42
     - 9.0

The times come from the build's stage stamps and the sign-off folders' first
and last files. After the build, ``git status`` in the clone showed no
changed file: the pictures now stay under ``build/pictures``.

An earlier release build of commit 0d7c4b0 was stopped after its partition's
placement, when continuous integration found the floorplan check unable to
follow a scan chain through a delay cell; commit 01f66b3 mends the check and
changes nothing that the build makes.


Verdicts and figures
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Verdict
   * - ``kvc_part``, whole sign-off
     - SIGNOFF PASS: 29 passed (``lock``, ``goals`` and ``record``
       included, 27 of 27 recorded figures of part-20 reproduced); not
       applicable: frozen, antenna, rebuilt, levels, faults
   * - ``kvc_top``, whole sign-off
     - SIGNOFF PASS: 30 passed (``lock``, ``levels``, ``goals`` and
       ``record`` included, 29 of 29 recorded figures of top-25 reproduced);
       not applicable: frozen, antenna, rebuilt, faults
   * - ``make checks``
     - PASS: SLVT share, outline and channels, bus plan, scan shift of all
       12 chains, hold cells (1,848 in the block, limit 8,000), flat timing
       at SS and FF in both modes (setup floor 18.5 ps, minimum input
       budgets at FF, with ``u_part3``'s append and notify inputs listed as
       not held to them)
   * - ``kvc_part``, ``--release``
     - SIGNOFF PASS: 29 passed, nothing open, nothing left unrun
   * - ``kvc_top``, ``--release``
     - SIGNOFF PASS: 30 passed, nothing open, nothing left unrun

``tb/pending``, the bench's locked list, holds its one locked row and no
other. The goals of release 1.1 passed: the partition's setup slack and
power and the block's power no worse than release 1.0's.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - ``kvc_part`` 1.0
     - ``kvc_part`` 1.1
     - ``kvc_top`` 1.0
     - ``kvc_top`` 1.1
   * - Setup slack, worst corner (SS)
     - +3.9 ps
     - +16.8 ps
     - +63.3 ps
     - +56.4 ps
   * - Hold slack, worst corner (FF)
     - +9.6 ps
     - +4.2 ps
     - +13.0 ps
     - +3.5 ps
   * - Static IR drop
     - 0.28%
     - 0.31%
     - 1.17%
     - 1.17%
   * - Power (estimate, typical-only SRAM views)
     - 55.5 mW
     - 55.0 mW
     - 260.4 mW (block)
     - 258.6 mW (block)
   * - Placed cells (synthesized)
     - 23,095 (14,620)
     - 20,573 (14,620)
     - 26,873 (18,899)
     - 24,315 (18,841)
   * - Hold repair cells
     - 3,082
     - 244
     - 3,833 (16,161 in the block)
     - 872 (1,848 in the block)
   * - Gather latency, token spacing, unexplained gaps
     - 16, 4, 0
     - 16, 4, 0
     - 16, 4, 0
     - 16, 4, 0

Every figure of release 1.1 is the same in the whole sign-off and in the
``--release`` run of its level, and equals the one recorded in
``runs/signoff.csv`` for runs part-20 and top-25. Mutants and coverage are
those of release 1.0 (partition 93% and 80%, 100% lines and branches; top 90%
and 100%, 99.3% and 99.1%). Flat timing of this build: setup at SS +29.0 ps
functional (release 1.0: +18.5) and +449.5 ps shift; hold at FF +2.1 ps
functional (+9.6) and +3.5 ps shift; at SS +25.6 ps in both modes.

Exit criteria
-------------

From this build: both levels' whole sign-off and ``--release`` sign-off
ended SIGNOFF PASS with nothing open, every project check passed, and the
recorded figures of part-20 and top-25 were reproduced. Open and weak items
are those of the README and of the record of the hold repair recovery; the
chief one is that ``u_part3``'s append and notify inputs are not held to the
partition's minimum input delays. Release 1.0 stays buildable from its commit, dd022f1 (tag
``v1.0``): on this machine a checkout of that commit ran ``make part-views top-all`` and placed the same
23,095 and 26,873 cells as part-17 and top-21 (its sign-off was not run
again), and ``signoff lock`` passes on it.


Release 1.0
===========

Release 1.0 of Diphda-KVC is commit dd022f1, tagged ``v1.0``. This record
gives the release build of that commit: what was run, the verdict and the
figures of each level, the run times, and what was not run or rests on
estimates.


The build
---------

A fresh clone of commit dd022f1, placed where sign-off's ``lock`` check can
compare the locked limits, with no build folder, ran ``make release`` once,
without an edit, on 2026-12-23 from 16:20:59 to 17:27:06 (66 minutes, 15
cores, 47 GB). ``make release`` runs ``make signoff`` (both levels to GDS, the partition's whole sign-off, the top's
whole sign-off with the partition's run counted in ``levels``, then
``make checks``) and then ``signoff run signoff/kvc_part.toml --release`` and
``signoff run signoff/kvc_top.toml --release``, one at a time. The command
ended with exit status 0. Signoff version 1.6d.

.. list-table::
   :header-rows: 1
   :widths: 46 18 12

   * - Step
     - From
     - Minutes
   * - Partition: synthesis to GDS, views, picture
     - 16:20:59
     - 10.2
   * - Partition: whole sign-off
     - 16:31:09
     - 9.7
   * - Top: partition views, synthesis to GDS, hand-off views
     - 16:40:53
     - 4.9
   * - Top: whole sign-off
     - 16:45:49
     - 13.2
   * - ``make checks``
     - 16:59:00
     - 7.9
   * - Partition: sign-off with ``--release``
     - 17:06:55
     - 7.9
   * - Top: sign-off with ``--release``
     - 17:14:52
     - 12.2

The times come from the build's stage stamps and the sign-off folders' first
and last files.

An earlier release build of the same commit, in a folder where the ``lock``
check had nothing to compare (not applicable), passed ``make signoff`` and the
partition's ``--release`` run with the same figures; it was stopped during
the top's ``--release`` run and replaced by the build above.


Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Verdict
   * - ``kvc_part``, whole sign-off
     - SIGNOFF PASS: 29 passed (``lock`` and ``record`` included, 27 of 27
       recorded figures reproduced); not applicable: frozen, antenna,
       rebuilt, levels, faults
   * - ``kvc_top``, whole sign-off
     - SIGNOFF PASS: 30 passed (``lock``, ``levels`` and ``record``
       included, 29 of 29 recorded figures reproduced); not applicable:
       frozen, antenna, rebuilt, faults
   * - ``make checks``
     - PASS: SLVT share, outline and channels, bus plan, scan shift of all
       12 chains, repair-buffer count, flat timing at SS and FF in both
       modes
   * - ``kvc_part``, ``--release``
     - SIGNOFF PASS: 29 passed, nothing open, nothing left unrun; same
       checks as the whole run
   * - ``kvc_top``, ``--release``
     - SIGNOFF PASS: 30 passed, nothing open, nothing left unrun; same
       checks as the whole run

``signoff/pending`` was empty. The configurations list no fault and no extra
bench.


Figures
-------

Every figure below is the same in the whole sign-off and in the
``--release`` run of its level, and equals the one recorded in
``runs/signoff.csv`` for runs part-17 and top-21.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``kvc_part``
     - ``kvc_top``
   * - Setup slack, worst corner (SS)
     - +3.9 ps
     - +63.3 ps
   * - Hold slack, worst corner (FF)
     - +9.6 ps
     - +13.0 ps
   * - Static IR drop
     - 0.28%
     - 1.17%
   * - Power (estimate, typical-only SRAM views)
     - 55.5 mW
     - 260.4 mW (block)
   * - Placed cells (synthesized)
     - 23,095 (14,620)
     - 26,873 (18,899)
   * - Die area
     - 24,951 um2
     - 160,150 um2
   * - Gather latency, token spacing, unexplained gaps
     - 16 cycles, 4 cycles, 0
     - 16 cycles, 4 cycles, 0
   * - Append visible to gathers
     - from t+0
     - from t+0
   * - Mutants caught, all and control
     - 93% and 80%
     - 90% and 100%
   * - Line and branch coverage
     - 100% and 100%
     - 99.3% and 99.1%

Project checks (``make checks``) on the routed layouts of both levels:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Flat timing, SS, functional
     - setup +18.5 ps, hold +26.6 ps; 23,268 of 23,268 register clock pins
       clocked; 0 unconstrained endpoints
   * - Flat timing, SS, shift
     - setup +454.8 ps, hold +30.5 ps
   * - Flat timing, FF, functional
     - setup +280.9 ps, hold +9.6 ps; 0 unconstrained endpoints
   * - Flat timing, FF, shift
     - setup +475.8 ps, hold +9.6 ps
   * - Scan shift
     - 12 chains, 23,227 scan flops; chains of 2,122 and 2,123 in each
       partition, 1,561 and 1,562 in the top; each pattern arrives after
       exactly the chain's length
   * - SLVT share
     - 0 of 119,253 cells
   * - Outline and channels
     - partition 118.476 x 210.6 um; channels 11.988 um
   * - Bus plan
     - 515 append and 769 stream station registers in each partition; the
       append and stream chains of the top station for station
   * - Repair buffers
     - counted by cause at both levels, every cell classified


Exit criteria
-------------

- Sign-off at both levels with flat timing: both levels SIGNOFF PASS, with
  and without ``--release``; flat timing passes at SS and FF in both modes.
- The netlist workload: sign-off's ``gatesim`` ran all twelve bench runs on
  the synthesized and on the final netlist of each level and passed. The
  bench fails a gather latency over 18 cycles, an append not visible by
  t+6 and any gap between gathers that the interface specification does not
  explain; the workload measured 16 cycles, t+0 and a token every 4 cycles
  (16/N with N = 4), with no unexplained gap.
- The bus plan against the routed design: ``check_bus_plan`` passes station
  for station on the routed layouts of this build.


Hand-off
--------

The build wrote the hand-off views into ``build/kvc_top/handoff``. Against the
views of the development build of run top-21, every file is byte-identical
except ``kvc_top.gds``, which has the same size and differs only in the
date fields of its library and structure records. After the
release build, ``make top-handoff-readback`` read the release build's views
back in eight fresh sessions (the model at three corners, the netlists with
their SPEF in the functional mode at three corners and in the shift mode at
the slow one, and the GDS against the LEF); every session and the whole
read-back passed, in 4 minutes.


Not run, and estimates
----------------------

- Timing and power figures that rest on an SRAM use the macros'
  typical-only views, with a 10% timing derate, and are estimates.
- Flat timing covers the slow and fast corners; the typical corner is timed
  by each level's sign-off alone.
- The release build rewrote the two routed pictures in ``runs/``; their
  pixels equal the committed ones, and only the PNG time stamp differs.
- The hand-off read-back's shift-mode session times only the register clock
  pins outside clock gates (7,983 of 23,175), since the open timer passes no
  rising edge through a clock gate held open; the shift of the gated
  registers is shown by the scan shift simulation, and flat timing in the
  project's own check clocks all 23,268 register clock pins.
- The open items of the README, section Status, stand as listed there.
