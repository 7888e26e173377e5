DROPPED register by ECO (release 1.3)
=====================================

Release 1.2 (commit f773240) drops a token of a disabled layer without a
trace, so the chip's driver cannot see that the projection unit ran ahead of
the layer configuration. Release 1.3 adds DROPPED at 0x008, a sticky record of
such drops by layer, and moves the ID register to revision 2 (0x4B564302). The
interface specification gives the register in section Register map and its
meeting with a clearing write in section Where requests meet. The change is
made the way a block is changed once its layout is frozen. Release 1.2's RTL,
bench, cases, constraints and flow scripts stay as they are, so that ``make``
still rebuilds release 1.2's database exactly, and the change is an RTL and
test patch in ``eco/`` together with a scripted ECO on release 1.2's routed
top (run eco-01). The partitions are release 1.2's, unchanged. Timing, power
and drop figures that rest on an SRAM use the typical-only SRAM views and are
estimates.

The patched copy
----------------

``make eco-src`` copies the released RTL, bench, models and cases into
``build/kvc_top_eco/src``, applies every patch of ``eco/`` and writes the
cases again with the patched generator. ``eco/dropped_rtl.patch`` changes
three modules. The ring controller flags a token that completes as neither
window nor sink token (``lay_dropped``, one bit a layer), and the register
file keeps DROPPED, decodes 0x008 as a writable register and reads the new ID.
A drop sets its bit at the end of cycle t+2 for a beat 3 accepted in cycle t,
as the probe of the patched RTL showed and the specification now states, and
it wins over a clearing write performed in the same cycle.

``eco/dropped_bench.patch`` and ``eco/dropped_mutant_tests.patch`` change the
bench, its model, its generator and two unit tests. Changes where the
released tests read ID or 0x008:

- model: ID 0x4B564302; 0x008 mapped as DROPPED (RW1C, strobe 0 alone,
  OKAY), set by a dropped token, 0 after a core reset, with a mask for bits
  whose order against a read the case does not fix;
- cases: every expected ID read (clear 16, reset_min 41, reset_traffic 3,
  registers 18, reset_async 1,476 commands), and the write and read of 0x008
  in the registers case, which expected DECERR and now expect OKAY;
- bench: the case folder is the patched copy's (``build/kvc_top_eco/src/tests/cases/``);
  read commands can carry a DROPPED timing check;
- unit tests: the ID value in ``kvc_top_smoke_tb.sv`` and ``kvc_regs_tb.sv``,
  and the new ``lay_dropped`` input tied to 0 in the latter.

No released command changes otherwise, and workload, back_to_back, evict,
wrap and rotation come out of the patched generator byte for byte. The new
tests stand at the end of existing runs, since the bench has its twelve runs:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Test
   * - registers
     - Tokens of enabled layers (window, sink and evicting) set no bit. Each
       layer's bit is set by a dropped token, in the order 5, 0, 3, 7, 1, 6,
       2, 4, with the other bits kept. ID reads 0x4B564302; 0x00C, 0x009 to
       0x00B, 0x408 and 0x808 still get DECERR. Clears and disables leave the
       bits. Eleven writes: one bit, several bits, 0, bits 31:8 alone, and
       ``axi_wstrb[0]`` at 0 with other strobes at 1, each OKAY and read back.
       The meeting case to the cycle: 24 writes of 1 swept from a = t-7 to
       t+5 against a drop, bit set exactly for a <= t-1, and 20 reads from
       t-6 to t+4, bit seen exactly for a >= t; the run fails if no write met
       the drop at a = t-1 or no read fell on t-1 and on t.
   * - reset_traffic
     - A core reset alone, 8 cycles, in mid-traffic clears DROPPED; a
       register-port reset alone, 4 ``reg_clk`` cycles, in mid-traffic keeps it,
       a drop during it included; a read in the first cycle after each reset;
       a quiet core reset with every bit set, read with no bit masked.
   * - admission
     - A gather of a disabled layer presented in each cycle from h3 to h3+9
       of a dropped token's beat 3 is accepted in its first cycle.
   * - sinks
     - A window token right behind a sink, during a long gather: the queued
       gather is accepted by t+8.

The patched RTL was tried with 15 planted bugs, each caught by at least one
run: the clear winning in the meeting cycle, ``axi_wstrb[0]`` ignored, any
write clearing, a write of 0 clearing, no clear by a core reset, a clear by a
register-port reset, ID revision 1, 0x008 still DECERR, the layer off by one,
drops flagged for sink or window tokens, bits 31:8 not 0, a drop a cycle late,
a layer clear clearing its bit, and 0x00C aliased to DROPPED.

Sign-off's mutants are drawn from the three changed modules (the other
modules with instances at the top are kept whole). The first draw left four
survivors. Two got tests (the admission and sinks rows above): mutant 13 held
a disabled layer's gathers during a dropped token's last cycles, and mutant 19
held every gather for a cycle longer behind a sink. Mutant 18 (``gather_waiting``
stuck at 0 in ``pe_idle``) changes no output: ``gather_waiting`` is high only
while ``coef_busy`` is, which a k-induction proof of ``kvc_gather_issue``
(SymbiYosys) shows, so ``pe_idle`` never differs. Mutant 0 clocks one
frequency byte on the falling edge, which loads a value that changes only at
rising edges. Both stay survivors: 28 of 30 caught (at least 85%), and 20 of 20 in control logic.

The ECO
-------

``make eco-all`` synthesizes the patched RTL with release 1.2's settings and
partition views (the reference of the equivalence check, 18,853 cells and
6,260 registers against 18,815 and 6,251), then runs
``flow/scripts/top_eco_dropped.tcl`` on release 1.2's final top database as
a flow variant of its own, and writes the final reports, GDS, picture and
hand-off views from the result. The script finds every object by query:

1. It times the start on its own extraction, clears the fill and starts
   incremental global routing.
2. It finds each register by its RTL name, reads its value from the flop's QN,
   and creates the new gates and flops: the drop decode near the ring
   controller, the DROPPED and ``hit_dropped`` flops with their next state, the
   0x008 decode, and the read data's last stage. The flops take the names
   that the patched RTL's synthesis gives them.
3. The start netlist reads 0 on bits 7:0 for 0x008 and on bit 1 for the ID,
   so those next states are ORed with the new terms. The ID's bit 0 goes from
   1 to 0: the script follows ``hit_id`` through its buffers and inverters to
   the one gate of bit 0's read path that reads it and ties that pin to the
   value it has while ``hit_id`` is 0. The response's next state is ANDed to
   OKAY for 0x008.
4. It places each new cell at the mean of the cells that it connects to and
   legalizes the new cells with every start cell locked, clocks each new flop
   from the leaf net of its nearest start flop, with that flop's scan enable,
   and joins the nine flops to that flop's scan chain, with an inverter that
   keeps the chain's parity.
5. It takes the wires off the 143 nets whose pins changed, routes them,
   fills the rows again and times the result.

::

   ECO: start slow  setup wns   0.046 tns    0.000  hold wns   0.015 tns    0.000
   ECO: ID bit 0: _34669_/D (AND4x1_ASAP7_75t_R) tied to 1
   ECO: scan chain joined ahead of u_regfile.length_value\[21\]$_SDFFE_PP0P_, 9 flops and one inverter
   ECO: 143 nets to route
   [INFO DRT-0199]   Number of violations = 0.
   ECO: routed slow  setup wns   0.031 tns    0.000  hold wns   0.015 tns    0.000
   ECO: changed endpoints (29 pins), both corners: setup 31.3 ps, hold 25.4 ps
   ECO: 88 cells added, 0 start cells removed, 0 moved or resized (fill aside)

The ECO takes about 30 seconds, and ``make eco-all`` about four minutes. The
88 cells are 77 gates, 9 flops, 1 scan inverter and 1 tie cell, with no
repair cell: every changed endpoint met setup and hold on the routed wires,
and the read data's last stage is LVT, since the read mux ends there (the
first run with RVT OR gates left 16.2 ps on ``cack_rdata[7]``, 29.7 ps with
LVT). The new cells lie within 39 um by 25 um, between x = 593 and 632 um and
y = 178 and 203 um, among the register file's and the ring controller's cells.

Each new flop's clock arrives within the spread of the start flops on the
branch that feeds its leaf buffer, 423 flops. On its leaf net, the arrival of
``hit_dropped`` is 0.1 ps later than the latest of the 18 start flops there
(484.7 ps at SS); the other eight lie within their leaves' spread.

The frozen table
----------------

The ECO's sign-off configuration, ``signoff/kvc_top_eco.toml``, includes the
locked top limits unchanged, names the patched copy and its synthesis, and
keeps ports, pins, pin order, outline and placement against release 1.2's
routed top (``build/kvc_top/final.def``, rebuilt by ``make`` from release 1.2's
sources). A first try that excepted the fill from the comparison failed,
because the check found no change of fill to except, so the table excepts
nothing. The clock tree and the logic are not kept, since the new flops change
both.

.. list-table::
   :header-rows: 1

   * - cells_added
     - cells_removed
     - cells_resized
     - cells_moved
     - nets_rerouted
   * - 88
     - 0
     - 0
     - 0
     - 153

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2 (top-27)
     - Release 1.3 (eco-01)
   * - Top setup at SS, 909 ps; TNS (sign-off)
     - +53.3 ps; 0
     - +48.0 ps; 0
   * - Top hold at FF, both modes (sign-off)
     - +2.7 ps
     - +2.7 ps
   * - Flat setup at SS, 909 ps; TNS
     - +28.4 ps; 0
     - +28.4 ps; 0
   * - Flat hold at FF, functional mode
     - +2.7 ps
     - +2.7 ps
   * - u_part3 minimum inputs at FF (budgets 20 and 0 ps): append; notify
     - +26.0 ps; +1.3 ps
     - +26.0 ps; +1.3 ps
   * - Cells: top; block
     - 24,708; 107,608
     - 24,796; 107,696 (at most 108,700)
   * - Hold repair cells: top; block
     - 1,367; 2,519
     - 1,367; 2,519
   * - SLVT share of the block
     - 6.7%
     - 6.7% (7,189 cells)
   * - Power at the sustained workload, 1.1 GHz (estimate)
     - 272.425 mW
     - 272.441 mW (goal at most 275.15)
   * - Static IR drop of the top (estimate)
     - 1.228%
     - 1.228% (goal at most 1.240)
   * - DRC; LVS
     - 0; pass
     - 0; pass
   * - Scan chains: top chain 8; all
     - 1,561; 12 shift
     - 1,570; 12 shift

What a metal-only ECO would have needed
---------------------------------------

Release 1.2 has no spare cells, so this ECO places new cells where fill
stood, on every routing layer of the nets it touches. A metal-only version
would have needed spares of these kinds in the east region, within about
40 um of the register file and the ring controller (x = 590 to 635 um,
y = 175 to 205 um), with tied inputs:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - SDFHx1 (scan flop)
     - 9
   * - NOR2x1
     - 28
   * - AND4x1
     - 11
   * - INVx1
     - 9
   * - OA21x2
     - 8
   * - OR2x2 (6 of them LVT)
     - 8
   * - NAND2x1
     - 4
   * - AND2x2, AND3x1
     - 3 each
   * - NOR3x1, OR3x1 (LVT), AO22x1
     - 1 each
   * - tie high
     - 1

A spare scan flop must stay free of ``dont_touch`` for the tree builder, and
would join a chain only when it is used, so the spares' scan order would have
to be planned with the chains.

What failed on the way, and what was not checked
------------------------------------------------

- The first netlist written from the ECO named a gate and its output net
  alike (``eco_address_3``), which the equivalence check's reader refused;
  gates now take a ``_gate`` suffix.
- The first ECO cleared the ID's bit 0 by ANDing the next state with the
  complement of ``hit_id`` in the execute state. The equivalence check failed
  on ``cack_rdata[0]`` and ``[1]``: it compares next states for every state of
  the registers, where ``hit_id`` and another hit can both be 1, and bit 1's
  term lacked the write condition. The tie in bit 0's own read path and the
  write condition on bit 1 give the patched RTL's function exactly.
- The first draw of mutants failed on kept modules that have no instance at
  the top (the partition's and the SRAM wrappers), which were taken off the
  list; the draw itself is that of the changed modules.
- The bench treats a dropped token as a window token in its gap and
  first-cycle checks, so a hold by a dropped token up to h3+18 would pass
  there. The admission test above holds it to the first cycle for a gather
  of the dropped token's own layer.
- The specification gives the cycle of a DROPPED access only with no other
  transaction ahead of it, and only that case is tested. A drop in the first
  cycles of a core reset, and a write accepted in the cycles in which a
  register-port reset may still take it, are masked in the checks.
- Flat timing was run at SS and FF in both modes, as for release 1.2; the
  typical corner is timed by sign-off alone. The release 1.2 figures come
  from its sign-off of run top-27 and ``make checks``, the release 1.3 ones
  from the ECO's whole sign-off and ``make eco-checks``.
- The scan chains' order and one chain's length change, so a test program
  must be generated for this layout. No crosstalk analysis, as for release 1.2.
