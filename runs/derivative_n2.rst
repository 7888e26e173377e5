The two-rotator derivative
==========================

Release 1.6 adds ``kvc_part_n2`` and ``kvc_top_n2``, the block with two
rotators a partition and a token every 8 cycles, built from the same RTL,
bench and flow as the released grade and signed off at 909 ps beside
release 1.5. The specification came first (commit cf3e264: the interface
specification's grades and stream, the plan's section Two-rotator
derivative), then the RTL (commit 76d2493, the derivative's RTL freeze), the
bench, model and cases, the protocol model at both cadences, the flow, the
checks and the layouts. This record gives the runs that decided something,
their causes and fixes, the figures against release 1.5 and what went
unchecked.

RTL and proofs
--------------

The define ``KVC_N2`` names the modules ``kvc_part_n2`` and ``kvc_top_n2``
and sets ``ROTATORS`` to 2; any value but 2 and 4 stops at elaboration. At 4
every register keeps its name and logic, so release 1.5's sign-off, whose
equivalence, RTL and bench checks read the working RTL, still passes.
``make rtl-equiv`` proves the working RTL at 4 equal to release 1.5's RTL
(commit 7922933) at both levels: the working RTL is synthesized, and the
netlist is proven equal both to its own reference and to that of commit
7922933 (EQUIVALENT, mode replace, 8 boxes in the partition and 9 in the
top). ``make rtl-equiv-bad`` runs the top against release 1.4's RTL, whose
register map is revision 2, and passes only when the difference is found
(NOT-EQUIVALENT, exit 1).

Placed timing of both derivative levels at SS, with scan, clock gates, OCV
and uncertainty, met 909 ps before routing: partition +17.8 ps at legal
placement, top +48.6 ps, so no long path needed an RTL fix and the RTL of
commit 76d2493 was frozen for the derivative. The derivative synthesizes to
12,025 cells and 4,064 registers in a partition (released 14,557 and 4,245:
two rotators fewer, a collector of half rows and a register for the first
half of row 3 more) and 19,178 cells in the top (18,885).

Bench
-----

``tb/kvc_tb.sv`` takes the grade from ``KVC_N2`` and reads ``tests/cases_n2``
under it. Every check stays. The timing checks follow the grade: the first
beat is checked to the cycle (a+16 or a+17, where it was only counted against
18 before), the four idle cycles between tokens are the only gaps allowed at
N = 2 and a beat inside them fails, and the stream rule, the tight-spacing
check, the waits, the clear's read bound and the asynchronous reset check
take the token cycles T. Two checks are new at both grades: every rewrite of
an evicting token within 80 cycles, with at least one rewrite in the evict
run during which gathers of other layers are accepted (6 such rewrites, up to
8 gathers during one at N = 4 and 7 at N = 2; longest rewrite 76 cycles at
both), and, at N = 2 in the wrap run and at both grades in the top smoke unit
test, evictions while a gather of the same layer streams a 514-token window.
The model and the case generator take ``--rotators``; at 4 they write every
locked case byte for byte, and ``signoff lock`` passes.

Seen to fail: the planted four-rotator rewrite order
(``tests/cases/faults/n2_ascending_rewrite.patch``) fails the N = 2 bench in
workload, evict, wrap and rotation and the phase engine unit test; copies of
the bench with the first beat at 18, a token cadence of 7 or 9, or a rewrite
bound of 70 each fail with their message; the partition unit test fails at
N = 2 on the four-rotator coefficient layout. The workload run at N = 2
prints ``FIGURE token_cycles 8.00``, ``rotators 2``,
``gather_latency_cycles 17``, ``append_visible_cycles 0`` and
``gather_gap_cycles 0``. The worst measured waits over all runs at N = 2 are
2 cycles for short spacing, 1 for the first cycle, 79 for an evicting own
append, 33 for a sink append and 46 for a clear, each within the interface
specification's bounds (the same at N = 4: 2, 1, 79, 36, 49).

The protocol model of the ring controller's pipeline runs at the N = 2
cadence too: 2,445,697 states in 34 s on four threads, no error, all 15
situations reached, among them a bank row written between two reads of the
same bank of a token. Its four selftests at N = 2 stop with their errors, and
with the four-rotator coefficient layout the N = 2 model stops with a
coefficient half used before it is loaded.

Layout runs
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Run
     - Layout
     - Result, cause and fix
   * - part-n2-01
     - partition, 115.776 by 210.6 um
     - Placed +17.8 ps, global route +0.9 ps with no edge short of tracks,
       routed +16.3 ps SS and +5.6 ps FF, 0 router violations, placed netlist
       equivalent to the RTL. Whole sign-off SIGNOFF PASS (29 passed).
   * - top-n2-01
     - top, 682.56 by 231.12 um, released settings
     - Placed +48.6 ps, routed +29.5 ps SS and +1.9 ps FF. Sign-off failed
       ``clocks`` alone: port skew 49.0 ps at SS and 45.6 ps at TT against
       45.45 ps, the append registers standing ahead of the mean by the
       released lead of 36 ps and more once routed (362 of 1,335 port
       registers over). The flat timing of that layout read hold at FF
       -4.4 ps on the append bus from ``u_part0`` into the sink store's value
       SRAM, where the top alone read +1.9 ps.
   * - top-n2-02
     - window 36 ps, lead 36 ps
     - Port skew unchanged at 49.0 ps: the window only delays registers that
       the tree leaves far ahead, and those that drift were not among them.
   * - top-n2-03
     - lead 30 ps, window 34 ps; lead 26 and 32 ps
     - Global route with one gcell edge over its adjusted capacity by one
       track, all with free tracks (GRT-9010), which the top's step failed on
       while the partition's step judges only edges short of tracks. The top's
       step now judges it as the partition's does (tools commit).
   * - top-n2-04
     - lead 26 ps, window 32 ps, routed repair margin 4 ps, sink store hold
       10 ps past the constraints
     - Routed +18.5 ps SS and +2.5 ps FF; port skew 35.9 ps. Whole sign-off
       SIGNOFF PASS (30 passed). A side run with a lead of 24 ps and a window
       of 30 ps gave 34.5 ps of port skew and +23.7 ps and +1.8 ps.

The routed repair of the derivative's top keeps 4 ps of setup in hand
instead of the released top's 30 ps, because its flat timing counts the
top's port delays from the top's own mean clock arrival (design review D-N1)
and needs no margin of its own. The flat run writes a copy of the
constraints in which at_mean_arrival is replaced by virtual clocks whose
latencies are the mean early and late clock arrival at the top's own
registers at the run's corner, swapped for the output delays, since the
timer counts from a reference pin's late arrival for setup and its early
one for hold. The released layouts give the top's means as clk 469.5 ps at
SS and 273.5 ps at FF, where sign-off's helper on the top alone gives 469.3
and 273.4 ps.

The first layout's flat timing also read hold at FF -4.4 ps on the append
bus from ``u_part0`` into the sink store's value SRAM (``wd_in[147]``), where
the top alone, through the partition's timing view, read +1.9 ps. The routed
repair of the derivative's top now gives the sink store SRAMs' clock pins a
hold uncertainty of 18 ps instead of the constraints' 8 ps, its own and taken
off before it writes the constraints, and the flat hold at FF is +2.5 ps.

Checks
------

``make n2-checks`` on top-n2-04 with part-n2-01 (parasitics of both whole
sign-offs) passed every check: SLVT 8.75% of the block; outline 2.953:1, the
start utilization 54.00%, channels of 12.000 um, 96,632 cells without spares;
the bus plan, all 13 checks; the spare cells at both levels; the scan shift of
all 12 chains (2,045 flops in each partition chain, 1,575 and 1,576 at the
top, 22,663 flops); 2,377 hold cells (limit 3,700); the clock report; the
hand-off read-back of every view; and the flat timing below
(``runs/flat_timing_n2.txt``).

.. list-table::
   :header-rows: 1

   * - Flat timing, ps
     - SS func
     - SS shift
     - FF func
     - FF shift
   * - Derivative, setup / hold
     - +8.9 / +12.9
     - +452.8 / +22.1
     - +225.8 / +2.5
     - +477.8 / +2.5
   * - Release 1.5 (eco-02), setup / hold
     - +17.9 / +21.5
     - +454.2 / +27.3
     - +235.7 / +2.7
     - +478.4 / +4.4

The top's own means at the top's 6,214 registers were clk 487.6 ps at SS
(450.4 early, 524.9 late) and 287.4 ps at FF, against 497.1 and 296.2 ps
over all registers of the flat netlist, which the released grade's flat run
takes. The worst flat setup path runs from the ingress's ``notify_last_wait``
through the partitions' notify feedthroughs to ``req_ready`` (+8.9 ps); the
worst path from an input has +39.8 ps and the worst to an output +132.3 ps.
The partition budgets held at every placement: at FF ``u_part3``'s append
inputs see data 26.4 ps after its mean clock (budget 20 ps), its notify inputs
7.1 ps (budget 0), ``u_part0``'s broadcast inputs 21.8 ps (budget 0). The
budgets were therefore kept; they were not derived anew.

Figures against release 1.5
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Derivative (part-n2-01, top-n2-04)
     - Release 1.5 (part-25, eco-02)
   * - Setup at SS: partition, top, flat
     - +16.1, +18.5, +8.9 ps
     - +13.2, +33.6, +17.9 ps
   * - Hold at FF: partition, top, flat
     - +5.6, +2.5, +2.5 ps
     - +2.7, +3.3, +2.7 ps
   * - Shift: top setup at SS, hold at FF
     - +452.8, +2.5 ps
     - +454.2, +3.3 ps
   * - Port skew and clock skew at the top, SS
     - 35.9 ps, 82.9 ps
     - 40.1 ps, 85.8 ps
   * - Outline: partition, top
     - 115.776 x 210.6 um, 682.56 x 231.12 um
     - 118.476 x 210.6 um, 692.928 x 231.12 um
   * - Cells placed: partition, top, block
     - 18,103, 25,892, 98,304
     - 20,963, 25,924, 109,776
   * - Power at the sustained workload, estimate: partition, block
     - 56.92 mW, 268.19 mW
     - 57.99 mW, 272.948 mW
   * - Static drop: partition, top (estimate)
     - 0.56%, 1.118%
     - 0.36%, 1.228%
   * - SLVT share of the block
     - 8.75%
     - 6.42%
   * - Gather latency, token cycles, rotators
     - 17, 8, 2
     - 16, 4, 4
   * - Mutants: top, partition
     - 97% and 100% (every module); 90% and 80%
     - 97% and 90% (``kvc_regfile``); 93% and 80%
   * - Coverage, lines and branches: top, partition
     - 99.3% and 99.3%; 100%
     - 99.3% and 99.3%; 100%

The workload moves the same data at half the token rate, so the SRAMs take
less of it per cycle: the block's macro power falls from 263.5 to 259.2 mW.
The partition's static drop rises to 0.56% (limit 1%); its cause was not
analysed. The block places
11,472 fewer cells, most of them the rotators' and their repair's.

.. figure:: kvc_top_n2_routed.png
   :width: 100%

   Run top-n2-04, routed (``make n2-pictures``).

.. figure:: kvc_part_n2_routed.png
   :width: 40%

   Run part-n2-01, routed.

What failed or went unchecked
-----------------------------

- Run top-n2-01 failed sign-off on port skew, and the flat timing of its
  layout failed hold at FF; both are fixed as above, and the three settings
  of the derivative's top that differ from the released top's are in its
  flow settings with their reasons.
- The top's global route step failed twice on one gcell edge one track over
  its adjusted capacity, with free tracks; the step now judges it as the
  partition's step does.
- The derivative's hold margins at FF are thin (+2.5 ps at the top and in the
  flat timing). The sink store's extra hold margin rests on one layout.
- The partition budgets were read against the derivative's flat timing, not
  derived anew.
- In the shift mode the timer gives the registers behind clock gates no
  rising clock arrival (14,400 of 22,574 register pins in the shift runs),
  so their scan paths are not timed there by the flat timing; the scan shift
  simulation passes on every chain. This holds for both grades.
- Surviving mutants of the derivative (``runs/kvc_part_n2_signoff.txt``,
  ``runs/kvc_top_n2_signoff.txt``): clock-gate clocks inverted on registers
  that load values changing only at rising edges; the first-half register of
  row 3 loaded also in other quarters, which its last load before use
  overwrites; coefficient slot 7 loaded at every row, which row 7 overwrites
  before use; an idle bank read or enabled, which nothing captures; the
  active gather's registers stepping while nothing is valid, whose every
  output is gated by it. None changes a port; no test was added for them.
- Not timed at 1,000 ps; no crosstalk analysis; SRAM figures are estimates.
