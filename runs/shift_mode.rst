Shift-mode timing of gated registers
====================================

Release 1.7 mends the shift-mode constraints of both levels, which both grades
share. The layouts are release 1.6's, rebuilt unchanged; no ECO and no new
layout was needed. This record gives the fault, the mend, the check that holds
it, the runs and their figures, and what went unchecked.

The fault
---------

Release 1.6's shift constraints held the ``scan_en`` port at 1 with
``set_case_analysis``. ``scan_en`` drives the SE pin of every ICGx1 clock gate
behind the clock-gate wrapper. Besides its unconditional CLK-to-GCLK arc, the
cell's Liberty model has a ``combinational_fall`` arc from CLK to GCLK with
``when : "(ENA) + (!ENA * SE)"``; with SE held at 1 the condition is always
true, and the timer takes that arc alone, so only the falling clock edge
reaches the registers behind the gate. None of them had a setup or hold check
at its scan input in the shift mode, nor did the next flop of its chain on the
scan input that it drives: in sign-off, in the flat timing and in the hand-off
read-back (8,142 of 23,334 core-clock register pins timed in the released top,
both grades alike). Sign-off's ``constrained`` check did not flag it, since
the falling edge is a clock too, and the flat timing's count of register pins
with a rising edge read the structure (``all_registers -rise_clock``), which
counted the gated registers as clocked.

A three-flop chain with the middle flop behind an ICGx1 shows it in the open
timer: with the port held at 1 the gated flop's clock pin has only the falling
arrival and its scan input has no hold path; with the three flops' SE pins
held at 1 and the gate's SE left free, the pin has a rising arrival and both
hold paths are timed.

The mend
--------

Commits f539ac2 and 972a228 (constraints and checks) and 0c78d4b (make rules):

- ``constraints/kvc_part_shift.sdc`` and ``constraints/kvc_top_shift.sdc``
  hold the SE pins of the scan flops (the cells named ``SDF*``, chained and
  spare) at 1 instead of the ``scan_en`` port, and give ``scan_en`` the scan
  inputs' port delays, so that it reaches the clock gates and the partitions'
  ``scan_en`` pins as data. A netlist without scan flops, the top's
  synthesized netlist in its early sign-off, gets no case analysis there; with
  an empty list the exceptions check of the top's early sign-off had failed
  (first CI run of commit 0c78d4b).
- The hand-off copies of the shift constraints carry the same lines. The
  reference-pin rule of the hand-off constraints is release 1.6's; its
  comment no longer gives the shift mode as its reason. A trial with the
  sign-off procedure's own pin, which lies behind a clock gate, read the
  hand-off read-back's fast-corner hold on the scan inputs at -1.2 ps (the
  integration guide, section Hand-off views, gives the figures), so the rule
  stays.
- No flow step changed. The flow's hold repair leaves ``scan_en`` and
  ``test_mode`` free after the clock tree (``kvc_part_port_view.tcl``,
  ``top_cts_balance.tcl``), so the scan paths of gated registers had always
  been timed and repaired during layout; only the shift-mode constraints of
  sign-off, flat timing and hand-off dropped them.

The check
---------

``scripts/check_shift_clocks.tcl`` reads a level's layout with its shift
constraints, counts the scan flops and those whose clock pin has a rising
arrival (from ``report_arrival``, every line parsed), and fails on any
difference, on a level without scan flops, on a warning while the constraints
are read, or on a missing input. ``make check-shift-clocks`` runs it on both
levels, ``make check-shift-clocks-bad`` on a copy of the partition's
constraints that holds the port instead, which must fail. Both are in
``make checks``, ``make eco-checks`` and ``make n2-checks``, and the
partition's check of its placement in CI (both grades) runs both.

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - Release 1.6's constraints
     - Release 1.7's constraints
   * - ``kvc_part_n2``
     - placed (CI, commit f539ac2)
     - 1,386 of 4,090
     - 4,090 of 4,090
   * - ``kvc_part``
     - routed, base
     - 1,369 of 4,271
     - 4,271 of 4,271
   * - ``kvc_top`` (ECO)
     - routed
     - not run
     - 6,302 of 6,302
   * - ``kvc_part_n2``
     - routed
     - not run
     - 4,090 of 4,090
   * - ``kvc_top_n2``
     - routed
     - not run
     - 6,303 of 6,303

The flat timing now counts a register clock pin as clocked only from the
timer's rising arrival: 23,427 of 23,427 in every session of the released
grade's flat timing (run eco-03), 22,704 of 22,704 in the derivative's.

Runs
----

Every level's whole sign-off ran again in the working checkout on release
1.6's layouts, rebuilt unchanged (the base from commit e6f9401, its ECO, the
derivative), without ``--record``; each passed its ``record`` check against
the figures recorded for release 1.6. The release build of commit fd11f37
repeated them (``runs/release.rst``), and ``runs/shift_mode_signoff.txt``
holds excerpts. Shift-mode slack from sign-off, at SS, TT and FF:

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Setup SS / TT / FF, ps
     - Hold SS / TT / FF, ps
     - Verdict
   * - part-26
     - ``kvc_part`` (base)
     - +1,866.3 / +1,887.8 / +1,900.5
     - +14.7 / +10.7 / +2.7
     - SIGNOFF PASS, 29 passed
   * - eco-03
     - ``kvc_top_eco``
     - +454.2 / +470.2 / +478.4
     - +17.4 / +12.5 / +3.3
     - SIGNOFF PASS, 32 passed
   * - part-n2-02
     - ``kvc_part_n2``
     - +1,871.3 / +1,892.5 / +1,905.0
     - +12.9 / +9.0 / +5.6
     - SIGNOFF PASS, 30 passed
   * - top-n2-05
     - ``kvc_top_n2``
     - +452.8 / +469.3 / +477.8
     - +24.3 / +12.6 / +2.5
     - SIGNOFF PASS, 31 passed

At every level the worst shift-mode hold equals the worst functional hold; it
is a path that both modes time. In the partition's shift mode at FF the worst
hold path now starts at the write buffer, a register behind a clock gate
(sign-off's ``timing/shift/FF/hold.rpt``), and the sign-off's effective shift
constraints hold 4,271 SE pins. The flat timing in the shift mode: released
grade +454.2 ps setup at SS and +2.7 ps hold at FF (run eco-03), derivative
+452.8 ps setup at SS and +2.5 ps hold at FF. The hand-off read-back of the ECO'd top clocks all 23,334
core-clock register pins in its shift session (setup +454.0 ps, hold
+17.1 ps at SS).

Nothing was repaired: no shift-mode setup or hold check fails at either level
or in the flat design at either corner.

Not checked
-----------

- The capture cycle (``test_mode`` 1, ``scan_en`` 0) still has no constraints
  of its own, and the transition of ``scan_en`` between shift and capture is
  timed only as the scan inputs' half-period budget of the shift mode.
- The SE case analysis finds the scan flops by cell name (``SDF*``); a scan
  cell of another name would escape it. The check counts the same cells, so
  it would not see that either.
- The hand-off reference pin is found at the slow corner (section The mend).
