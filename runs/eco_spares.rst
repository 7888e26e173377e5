Release 1.5: DROPPED revision 3 by a metal-only ECO from the spare cells
=========================================================================

Release 1.4 (commit e6f9401) placed spare cells in both levels and used none.
Release 1.5 uses the top's spares for a small functional change, made in the
metal layers alone: STATUS[2] ANY, DROPPED[8] AGAIN and ID 0x4B564303
(revision 3), as the interface specification, section Register map, states
them with their edges. The partition does not change, and the top keeps
release 1.4's cells, places, fill, clock tree, scan chains, pins and outline;
only M1 to M4 and V1 to V3 change. Timing, power and drop figures that rest
on an SRAM use the typical-only SRAM views and are estimates.


Source and base
---------------

``rtl/`` is release 1.4's RTL with the change and nothing else, in one
module. Its diff against commit e6f9401::

   --- a/rtl/kvc_regfile.v
   +++ b/rtl/kvc_regfile.v
   -    localparam [31:0] DEVICE_ID = 32'h4B56_4302;
   +    localparam [31:0] DEVICE_ID = 32'h4B56_4303;
   @@ after the DROPPED register
   +    // AGAIN: a drop of a layer whose bit already reads 1. A set in the cycle of a clearing write
   +    // wins, as for bits 7:0.
   +    reg  again;
   +    wire again_set   = |(lay_dropped & dropped);
   +    wire again_clear = write_now & hit_dropped & req_wstrb[1] & req_wdata[8];
   +
   +    always @(posedge clk) begin
   +        if (!reset_n)
   +            again <= 1'b0;
   +        else
   +            again <= again_set | (again & ~again_clear);
   +    end
   +
   +    // ANY: some bit of DROPPED[7:0] reads 1
   +    wire dropped_any = |dropped;
   @@ read data
   -                          | ({32{hit_status}}     & {16'd0, lay_enabled, 6'd0, rewrite_busy, clear_busy})
   -                          | ({32{hit_dropped}}    & {24'd0, dropped})
   +                          | ({32{hit_status}}     & {16'd0, lay_enabled, 5'd0, dropped_any, rewrite_busy, clear_busy})
   +                          | ({32{hit_dropped}}    & {23'd0, again, dropped})

The base is release 1.4's routed layouts, rebuilt by ``make base`` from the
files of commit e6f9401, which ``git archive`` takes from this repository's
history into ``build/base`` with a build folder of its own. No layout is
committed. The base partition's whole sign-off (``make base-part-signoff``,
which release 1.5 keeps as the partition's sign-off; run part-25) ended
SIGNOFF PASS with part-24's figures: setup +13.2 ps SS, hold +2.7 ps FF, 57.99 mW, 20,963
cells. The base top's layout figures (``make base-figures``, run top-31: placement,
slack, clocks, electrical, power and drop, with release 1.5's workload) equal
run top-30's: setup +43.4 ps SS, hold +3.3 ps FF, 25,924 cells, 272.947 mW,
1.228% drop, clock skew 85.8 ps.


The patch
---------

No tool computes a functional patch. Release 1.5's RTL was synthesized with
the top's settings against the base's partition views (``make eco-synth``,
18,894 cells and 6,261 registers, against 18,941 and 6,260 for the base): the
reference of sign-off's ``equiv`` check. Its next states differ from the
base's in four registers: ``cack_rdata[0]`` (ID bit 0, now 1), ``cack_rdata[2]``
(STATUS[2]), ``cack_rdata[8]`` (DROPPED[8]) and the new ``again``. Each read
data bit gains a term that is 0 outside a read performed in the cycle (X =
S_EXECUTE and not ``req_write``), so the term is ORed onto the bit's old next
state, which the RTL's structure makes exact for any register values::

   cack_rdata[0] |= X & hit_id
   cack_rdata[2] |= X & hit_status & ANY,   ANY = ~&dropped_n
   cack_rdata[8] |= X & hit_dropped & again
   again'         = reset_n & (set | again & ~clear)
   set            = drop & &(~(decode_L & dropped_n_L)),  L = 0..7
   clear          = write_now & hit_dropped & req_wstrb[1] & req_wdata[8]

``flow/scripts/top_eco_spares.tcl`` holds this as a patch netlist of 30 gates
in the kinds that the clusters hold, and the inputs it reads from the base:
registers by their RTL names (each read inverted, from QN) and nine nets of
the base's logic by name, each checked against its driver's master in release
1.4 (the read cycle, ``write_now``, ``hit_dropped``, ``reset_n``, the ring
controller's drop, the decoder's layer terms). The nets were found by
evaluating each candidate's cone over the registers that it reads; the
equivalence checks prove the result. A cluster holds 2 SDFHx1, 3 INV, 3
NAND2, 4 NOR2 and one each of AND2, AND3, AND4, OR2, AO21, AO22, OA21, XOR2
and BUF. What the two nearest clusters lack was rebuilt from other kinds:

- three-input ANDs with an inverted input: a NOR2 of a NAND2 (X & hit_id,
  X & hit_status, X & again);
- the OR of ``cack_rdata[8]``: an AO22 with both B inputs on the old next
  state, as the cluster's AO21 and OR2 serve bits 2 and 0;
- the eight-way select of ``dropped[token_layer]``: NAND2s, an AND3, an AO22
  and an AO21 with a NOR2, and a two-input AND as an OA21 with both A inputs
  on one net;
- the last AND of ``set``: a NOR2 of two inverters;
- ``hit_status`` and decode 7 inverted by spare inverters, since the nets
  that carry them with the needed polarity have wire on M5 (below).

Each gate is bound, in the patch's order, to the nearest unused spare of its
kind, at the mean of the cells that it joins; the read data gates come first
so that they take the cluster beside the register file. AGAIN is the unused
spare flop nearest to the DROPPED flops, ``spare_c18_0``, which is on
``clk``'s tree (``clknet_leaf_79_clk_tap_east``) and in chain 9 already: its
D moves from the tie net to ``again``'s next state, and its clock, scan enable,
scan input and scan output stay. Spare gates and tie nets are dont_touch; the
mark is lifted while they are wired and set again after.


Spares used
-----------

31 spares of clusters 18 (16), 13 (14) and 21 (1), from
``build/kvc_top_eco/spares_used.tsv`` (make eco-route). Distance is from the
mean of the cells that the spare joins.

.. list-table::
   :header-rows: 1
   :widths: 16 8 22 38 10

   * - Spare
     - Cluster
     - Cell
     - Function
     - um
   * - spare_c18_0
     - 18
     - SDFHx1
     - AGAIN register
     - 7.7
   * - spare_c18_18
     - 18
     - AO22x1
     - cack_rdata[8] next state
     - 8.3
   * - spare_c18_17
     - 18
     - AO21x1
     - cack_rdata[2] next state
     - 10.5
   * - spare_c18_13
     - 18
     - OR2x2
     - cack_rdata[0] next state
     - 13.0
   * - spare_c18_7
     - 18
     - NAND2x1
     - X, inverted
     - 16.5
   * - spare_c18_9
     - 18
     - NOR2x1
     - X & again
     - 0.5
   * - spare_c18_10
     - 18
     - NOR2x1
     - X & hit_status
     - 1.6
   * - spare_c18_3
     - 18
     - INVx1
     - hit_status, inverted
     - 7.0
   * - spare_c18_11
     - 18
     - NOR2x1
     - X & hit_id
     - 5.2
   * - spare_c18_15
     - 18
     - AND4x1
     - DROPPED[3:0] all 0
     - 7.4
   * - spare_c13_15
     - 13
     - AND4x1
     - DROPPED[7:4] all 0
     - 34.4
   * - spare_c18_5
     - 18
     - NAND2x1
     - ANY
     - 13.4
   * - spare_c18_16
     - 18
     - OA21x2
     - AGAIN next state
     - 7.9
   * - spare_c18_8
     - 18
     - NOR2x1
     - again & ~clear
     - 1.6
   * - spare_c18_14
     - 18
     - AND3x1
     - clearing write of AGAIN
     - 10.7
   * - spare_c21_8
     - 21
     - NOR2x1
     - req_wstrb[1] & req_wdata[8]
     - 35.9
   * - spare_c13_9
     - 13
     - NOR2x1
     - AGAIN set
     - 39.3
   * - spare_c13_3
     - 13
     - INVx1
     - a layer 0 to 2 drop finds its bit 0
     - 0.9
   * - spare_c13_2
     - 13
     - INVx1
     - no drop, or a layer 3 to 7 drop finds its bit 0
     - 1.2
   * - spare_c13_14
     - 13
     - AND3x1
     - no layer 0 to 2 drop finding its bit 0
     - 1.3
   * - spare_c13_12
     - 13
     - AND2x2
     - a drop, and none of layer 3 to 7 finding its bit 0
     - 19.6
   * - spare_c13_16
     - 13
     - OA21x2
     - no layer 3 to 7 drop finding its bit 0
     - 2.3
   * - spare_c13_10
     - 13
     - NOR2x1
     - no layer 3 to 6 drop finding its bit 0
     - 1.2
   * - spare_c13_7
     - 13
     - NAND2x1
     - no layer 7 drop finding its bit 0
     - 20.0
   * - spare_c13_4
     - 13
     - INVx1
     - token_layer is 7
     - 14.2
   * - spare_c13_5
     - 13
     - NAND2x1
     - no layer 0 drop finding its bit 0
     - 22.4
   * - spare_c13_6
     - 13
     - NAND2x1
     - no layer 1 drop finding its bit 0
     - 22.5
   * - spare_c18_6
     - 18
     - NAND2x1
     - no layer 2 drop finding its bit 0
     - 25.7
   * - spare_c13_17
     - 13
     - AO21x1
     - a layer 3 to 5 drop finds its bit 0
     - 18.4
   * - spare_c13_18
     - 13
     - AO22x1
     - a layer 3 or 4 drop finds its bit 0
     - 24.4
   * - spare_c18_12
     - 18
     - AND2x2
     - a layer 6 drop finds its bit 0
     - 25.8

("A layer L drop finds its bit 0" is decode_L and DROPPED bit L at 0: a first
drop, which sets no AGAIN.)

.. image:: kvc_top_eco_region.png
   :alt: The ECO's region of the top with the used spares and the ECO's nets marked

The picture (``make eco-region-picture``) shows x = 576 to 666 um and y = 172
to 216 um: cluster 13 at the left among the ring controller's cells (magenta),
cluster 18 beside the register file (cyan), cluster 21 at the top right; used
spares and the ECO's nets in green, unused spares in yellow.


Routing and masks
-----------------

The ECO changes the pins of 63 nets: 30 new nets, 27 base nets that gain a
pin (the inputs the patch reads) and 6 that lose one (the three old next
states, which move from the flops' D to the new gates, and the tie nets of
clusters 13, 18 and 21). Each of them is routed on M2 to M4
(``set_net_routing``); the ones that lost a pin are routed anew, and the
script first fails if any of them had wire above M4 in the base. Every other
net whose wire meets the window of the change plus 20 um (11,042 nets) is
made special while the router runs, so that it is routed round and moved by
nothing, and regular again after. The script then compares every net's wire
shapes with the start's and fails on any difference outside the 63; none
differs. ``detailed_route`` ends with 0 violations, ``check_wiring`` with 0
faults. ``make eco-hold-bad`` runs the same ECO with no net held, in a flow
variant of its own: the router then moved six neighbouring nets (``_05283_``,
``_05335_``, ``_05494_``, ``_22499_``, ``_22508_``, ``_22584_``), and the
script stopped at that check, as it must.

The changed wires lie on M1 (via landings), V1, M2, V2, M3, V3 and M4 (206,
206, 618, 296, 670, 316 and 170 changed segments and vias in the DEF, by a
comparison of the two DEFs' NETS sections). M5 to M9 and V4 to V9 are
unchanged: sign-off's ``frozen`` check with ``layers = M5..M9, V4..V9`` and
``keep = ports, pins, pin_order, outline, base_layers, clock_tree`` passes,
with cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 63. Nothing in ``frozen.except``.

Three attempts preceded the one above, each stopped by a cause that its run
showed:

1. The gates bound in the patch's first order left ``cack_rdata[8]``'s OR in
   cluster 13, 44 um from its flop: -62.5 ps at SS on that bit. The read data
   gates now bind first, and bit 8's OR is an AO22, so all three lie in
   cluster 18 beside the flops.
2. Reading the layer decoder at its AND3 outputs put a far load on a weak
   gate of the ring controller's critical paths (``token_offset``): -37.1 ps.
   The patch now reads the buffered layer terms near cluster 13.
3. With the other nets only marked dont_touch, the router moved seven of
   them, a clock leaf among them, and rerouted base nets that had wire on M5:
   51 changed segments on M5 and V4. The other nets are now held as special
   nets, and every net that the patch reads or reroutes has no wire above M4
   in the base (hit_status and decode 7 are taken through spare inverters
   for that reason).


Timing, power and drop
----------------------

Sign-off of the ECO'd top with ``signoff/kvc_top_eco.toml`` (run eco-02,
SIGNOFF PASS, recorded with ``--record``) against the base, whose figures
equal top-30's (run top-31); flat timing of both (``make eco-checks``, read with the base
partition's sign-off parasitics and the partitions' minimum input budgets
held).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.4 (top-30)
     - Release 1.5 (eco-02)
     - Change
   * - setup, func, SS (top)
     - +43.4 ps
     - +33.6 ps
     - -9.8 ps
   * - hold, func, FF (top)
     - +3.3 ps
     - +3.3 ps
     - 0
   * - setup, shift, SS (top)
     - +454.2 ps
     - +454.2 ps
     -
   * - hold, shift, FF (top)
     - +3.3 ps
     - +3.3 ps
     -
   * - flat setup, func, SS
     - +17.9 ps
     - +17.9 ps
     -
   * - flat hold, func, FF
     - +2.7 ps
     - +2.7 ps
     -
   * - flat setup / hold, shift
     - +454.2 / +4.4 ps
     - +454.2 / +4.4 ps
     -
   * - u_part3 minimum inputs at FF (budgets 20 and 0 ps)
     - append +25.8, notify +4.7 ps
     - append +25.8, notify +4.7 ps
     -
   * - power at the sustained workload (estimate)
     - 272.947 mW
     - 272.948 mW
     - +0.001 mW
   * - static IR drop, top
     - 1.228%
     - 1.228%
     - 0
   * - placed cells, top
     - 25,924
     - 25,924
     - 0
   * - clock skew at the top's registers, SS
     - 85.8 ps
     - 85.8 ps
     -

The ECO's own endpoints at SS after routing, in the flow's timing
(``5_4_eco_spares.log``): ``cack_rdata[8]`` +20.4 ps, ``cack_rdata[0]``
+40.3 ps, ``cack_rdata[2]`` +65.4 ps, AGAIN's D +90.0 ps; hold +48.8 ps at
the least. Setup and hold are met by wiring and spares alone; no hold fix
was needed.


Function
--------

Every bench run passes on the RTL and in gate-level simulation of the ECO
netlist (``bench`` and ``gatesim`` of eco-02). New tests, at the end of the
runs that the bench already has:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Test
   * - registers
     - ANY against DROPPED: each layer's bit alone and cleared, none, several,
       partial and full clears, and AGAIN alone with ANY at 0; a timed sweep
       of STATUS reads over a first drop (t-6 to t+4). DROPPED reads swept
       over a repeat drop of layer 2, which must hit t-1 (AGAIN not seen) and
       t (seen). Clearing writes of bit 8 swept over a repeat drop of layer 7
       (t-7 to t+5; the set wins at t-1), and of bit 4 over a repeat drop of
       layer 4 (bit 4 kept and AGAIN set for a <= t-1 and a >= t-1; the run
       fails unless t-2, t-1 and t were hit). A first drop leaves AGAIN at 0;
       drops of layers 6 and 0 in consecutive tokens leave it at 0; two
       consecutive drops of layer 1 set it. Writes of 0x100 with strobes 0x1,
       0xD and 0x0, and of 0xFFFFFE00 with 0xF, keep AGAIN; 0x1FF and 0x100
       with strobe 0x2 clear it. ID reads 0x4B564303.
   * - reset_traffic
     - A register-port reset keeps AGAIN and ANY; a core reset clears both;
       a drop of layer 6 right after a core reset (its beat 0 in the first
       cycle after it) leaves AGAIN at 0.

The unit test of the register file sweeps a drop from two cycles before to
two after a performed read and write, with a combined 0x120 write among them.
The planted fault ``tests/cases/faults/again_first.patch`` (AGAIN set by every
drop, a first one included) is a ``[[fault]]`` of the ECO'd top and fails the
registers run (``faults`` of eco-02). Mutants are drawn from ``kvc_regfile``
alone: 29 of 30 caught and 18 of 20 in control logic. The survivors change no
value that the specification fixes at the ports: 0 inverts one frequency
byte's gate clock (the byte loads half a cycle early, which only a read of
that word in the same cycle could see), 99 decodes the response code in every
state but decode (it is loaded again from the same request at the end of the
execute cycle) and 106 loads the request address whenever a request is raised
(the slave changes the address only before raising a new request). Two
earlier survivors got tests: partial writes of every layer's base, length and
sinks, and frequency words written from the top down. Twelve hand-made AGAIN
and ANY mutations were all caught. Coverage: 99.27% of lines and 99.30% of
branches; ``kvc_regfile`` 121 of 123 lines (the unreachable default arm of
its state case) and 57 of 57 branches.

Equivalence of the ECO netlist with the resynthesized RTL (``equiv``) and the
``rtl`` check against release 1.5's RTL pass, both with ``scan_en`` at 0.


Scan
----

AGAIN's flop keeps its place in chain 9: the chain lengths stay 2,135 and
2,136 in the partition and 1,575 and 1,576 at the top, the scan shift check
passes on all 12 chains of the ECO netlist, and ``make eco-chain-order``
finds the ECO netlist's chain order (23,387 lines) equal to the base's line
for line; ``make eco-chain-order-bad`` swaps two flops of chain 9 in a copy,
and the comparison fails, as it must. The test program keeps release 1.4's chain order; its patterns
must be generated again for the changed logic.


Spares after the ECO
--------------------

``make eco-checks`` runs ``scripts/check_spares.py --used`` on the ECO
layout: the 31 spares of the list are in use as the plan names them, the 452
others are tied with their outputs open, and a copy of the list without
``spare_c18_0`` fails (``make spares-used-bad``). Clusters 18 and 13 no
longer hold two unused flops and eight unused gates, so 3,172 placed cells of
the top lie beyond 50 um of a qualifying cluster, the farthest 70.2 um; 21 of
the 23 clusters still qualify, and every cell was covered before the ECO. A
later change near the register file would take cluster 21, 17 or 12.


What failed or went unchecked
-----------------------------

- The partition's and the top's hold margins stay thin (+2.7 and +3.3 ps at
  FF), as in release 1.4; no crosstalk analysis.
- The ECO costs the top setup slack on ``cack_rdata[8]`` (the read data
  path, which the change lengthens by one gate); the top's worst setup moves
  from +43.4 to +33.6 ps.
- The patch names nine nets of the base's logic; a different base stops it
  at the check of their drivers, not silently. Its function rests on the
  equivalence checks, which pass.
- The spare coverage of the register file's region is spent (above).
- The bench reaches "right after a core reset" as closely as the ports
  allow: the drop's beat 3 is accepted about 17 cycles after the reset ends.
- A clearing write of bit 8 and bit L together (0x1xx) in the cycle of a
  repeat drop of layer L is tested at the register file's unit test only; the
  bench sweeps the two clears separately.
- Reads of DROPPED that race a change of a layer's bit leave AGAIN unchecked
  in the generated cases; the bench's timed sweeps cover those cycles.
- The protocol models were not run again: the ring controller is unchanged.
- The DROPPED bound with an access ahead, which only a register-port reset
  can leave, is still specified but not tested at its edge.
