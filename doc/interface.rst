Diphda-KVC interface specification
==================================

This document specifies what you see at the ports and registers of
``kvc_top`` and at the ports of the partition ``kvc_part``. Every port except
the register port and the test ports belongs to ``clk`` and is sampled at its
rising edge. A transfer on a valid/ready pair takes place at the edge that ends
a cycle in which both are 1, and that cycle is called the cycle of the
transfer. Formats, the rotation and the window rules are those of the
specification, sections Function and Memories.

The block comes in two grades with the same ports, registers and register map
(revision 3, the same ID). ``kvc_top`` has four rotators in each partition
``kvc_part`` and streams a token every 4 cycles. The two-rotator derivative
``kvc_top_n2``, with the partition ``kvc_part_n2``, streams a token every 8
cycles. Where this document gives a figure for both, T stands for the cycles
of a token: 4 for ``kvc_top`` and 8 for ``kvc_top_n2``. Everything else holds
for both grades as written.


Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz, or 1.1 GHz at the speed grade that the layout is
       signed off at.
   * - ``reg_clk``
     - in
     - 1
     -
     - Register clock, half the core clock (500 MHz, or 550 MHz at 1.1 GHz),
       rising edges on every second ``clk`` rising edge.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register-port reset, active low.
   * - ``app_valid``
     - in
     - 1
     - clk
     - Append beat valid.
   * - ``app_ready``
     - out
     - 1
     - clk
     - Append beat accepted when ``app_valid`` and ``app_ready`` are 1.
   * - ``app_first``
     - in
     - 1
     - clk
     - 1 on beat 0 of a token, 0 on beats 1 to 3.
   * - ``app_layer``
     - in
     - 3
     - clk
     - Layer of the token, sampled with beat 0.
   * - ``app_data``
     - in
     - 512
     - clk
     - Beat b: bits [8i+7:8i] the key and bits [256+8i+7:256+8i] the value of
       dimension 32b+i (i = 0 to 31), FP8 E4M3.
   * - ``req_valid``
     - in
     - 1
     - clk
     - Gather request valid.
   * - ``req_ready``
     - out
     - 1
     - clk
     - Gather request accepted when ``req_valid`` and ``req_ready`` are 1.
   * - ``req_layer``
     - in
     - 3
     - clk
     - Layer to gather.
   * - ``req_tag``
     - in
     - 8
     - clk
     - Returned on every beat of the gather.
   * - ``str_valid``
     - out
     - 1
     - clk
     - Stream beat valid. The stream has no ready.
   * - ``str_data``
     - out
     - 768
     - clk
     - Beat q of a token: bits [16i+15:16i] the BF16 key and bits
       [512+8i+7:512+8i] the FP8 value of dimension 32q+i (i = 0 to 31).
   * - ``str_tag``
     - out
     - 8
     - clk
     - ``req_tag`` of the gather.
   * - ``str_last``
     - out
     - 1
     - clk
     - Last beat of the gather.
   * - ``str_empty``
     - out
     - 1
     - clk
     - The gather had no tokens and no sinks.
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1, 1
     - reg_clk
     - Write address handshake.
   * - ``axi_awaddr``
     - in
     - 12
     - reg_clk
     - Write byte address. There is no AWPROT.
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1, 1
     - reg_clk
     - Write data handshake.
   * - ``axi_wdata``, ``axi_wstrb``
     - in
     - 32, 4
     - reg_clk
     - Write data and byte strobes.
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1, 1
     - reg_clk
     - Write response handshake.
   * - ``axi_bresp``
     - out
     - 2
     - reg_clk
     - Write response.
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1, 1
     - reg_clk
     - Read address handshake.
   * - ``axi_araddr``
     - in
     - 12
     - reg_clk
     - Read byte address. There is no ARPROT.
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1, 1
     - reg_clk
     - Read data handshake.
   * - ``axi_rdata``, ``axi_rresp``
     - out
     - 32, 2
     - reg_clk
     - Read data and response.
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in the test modes. It switches the SRAMs off.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable.
   * - ``scan_in``
     - in
     - 12
     -
     - Chain inputs. Bits [2Q+1:2Q] feed the chains of ``u_partQ``, bits
       [11:8] the four chains of the top.
   * - ``scan_out``
     - out
     - 12
     -
     - Chain outputs, numbered as ``scan_in``.

When ``str_valid`` is 0, ``str_data``, ``str_tag``, ``str_last`` and
``str_empty`` are 0.

``app_first`` was added to the planned ports after the design review (case
C4). Without it a core reset in the middle of a token would leave the ingress
counting beats from the wrong one, and every later append would be
misaligned.

Port timing
~~~~~~~~~~~

The block is built for these external delays. The register port is timed
against ``reg_clk``, the other ports against ``clk``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``app_``
     - 400 ps
     - 400 ps
   * - ``req_``
     - 400 ps
     - 400 ps
   * - ``str_``
     -
     - 500 ps
   * - ``axi_``
     - 1.0 ns
     - 1.0 ns


Append
------

A token is four beats, b = 0 to 3, and beat b carries quarter b of the keys and
values. You keep a presented beat, with ``app_valid`` and all its fields,
stable until it is accepted. You set ``app_first`` on beat 0 only and present
``app_layer`` with beat 0, where it is sampled.

The ingress may hold any beat with ``app_ready`` at 0, so appends may stall. It
looks at ``app_valid`` and ``app_first`` before it raises ``app_ready``. While
it expects beat 0, a beat with ``app_first`` at 0 is accepted and discarded,
which brings the ingress back in step with you after a core reset. While it
expects beat 1, 2 or 3, ``app_first`` is ignored and the beat is taken as the
expected one.

The outcome of a token for layer L is decided when the ring controller
releases its beat 0, a few cycles before beat 0 is accepted:

- If the layer is disabled, the token is accepted and dropped.
- If the layer has fewer sinks written than its sink count S, the token
  becomes sink number sinks written, and sinks written grows by one.
- Otherwise it is a window token, written to slot (base + head) mod 512. Head
  advances modulo the length. If count is below the length, count grows by one.
  Otherwise offset grows by one: the oldest token is evicted, and the layer's
  phase accumulators and coefficients move to the new offset.

A token whose beat 3 is accepted in cycle t is in every gather of its layer
accepted after cycle t, until it is evicted or the layer is cleared, and in no
gather accepted in cycle t or earlier. For a window token, no gather of its
layer is accepted from before beat 3 is accepted until the token can be
gathered, so no gather sees the token half written. For a sink, no gather of
any layer is accepted meanwhile. Without other traffic the first gather can be
accepted in cycle t+6 after a window token, whose bank write goes out in t+1 to
t+4, and in t+8 after a sink, whose beats reach the sink store only after the
four partition stations.


Gather request
--------------

You keep a presented request, with ``req_valid``, ``req_layer`` and
``req_tag``, stable until it is accepted. A request for layer L accepted in
cycle a returns the layer's window as of
cycle a: its count n window tokens, oldest first, then its sinks written S'
sink tokens, sink 0 first. Window keys are rotated with the layer's
coefficients as of cycle a. Sink keys are converted to BF16 without rotation.
Values pass unchanged.

``req_ready`` is 0 while any of these holds:

1. The core is in reset, or has left it and the ring controller is not idle
   yet.
2. Fewer than 8 cycles have passed since the previous acceptance, or fewer
   than 10 while a coefficient rewrite is waiting or running.
3. The previous gather's stream would not have finished, that is
   a < a_prev + cycles_prev, where cycles_prev = T * (n + S'), or T when the
   gather was empty.
4. ``req_layer`` names a layer L, and an append of L has had its beat 3
   released and its bank write has not finished, or an evicting append of L is
   holding its beat 3 for the coefficient rewrite.
5. A sink append of any layer waits for the release of its beat 0, or has
   been released and its beat 3 is not yet written into the sink store.
6. A layer clear or disable of any layer is pending or running. One that
   waits behind another clear or disable is pending only from the cycle in
   which the ring controller takes it, and STATUS bit 0 counts it from then
   too, so a gather can be accepted between the two. It returns the full
   window of the second one's layer.

Rule 4 holds for window tokens alone. A token that is dropped has no bank
write, so it holds no gather of its layer, and a sink token holds gathers by
rule 5. A dropped token makes no request of any layer wait, not even in the
request's first cycle.

``req_ready`` comes from a register. While rule 4 holds for some layer, it
is 1 only for a request that you presented in the cycle before, was not
accepted then and names a layer that rule 4 does not hold, so a request of
another layer is accepted from its second cycle. While rule 4 holds for no
layer, a request can be accepted in its first cycle. For rules 1, 4, 5 and 6
``req_ready`` is 0 in every cycle that follows a cycle in which the rule
holds, so a request can still be accepted in the first cycle of such a
condition. Rules 2
and 3 are exact as written. For a sink whose beat 3 is accepted in cycle t, the
sink store writes beat 3 at the end of t+5, and ``req_ready`` stays 0 up to
t+7.

When nothing else blocks, a request made while a gather streams is thus
accepted at a_prev + max(8, cycles_prev), and its stream follows the previous
one at the token cadence: without a gap in ``kvc_top``, and with the four idle
cycles between tokens in ``kvc_top_n2``. Window appends of other layers, evicting or not, delay it
only by the spacing and first-cycle waits below.

Waits of a gather
~~~~~~~~~~~~~~~~~

A request presented no later than a_prev + max(8, cycles_prev) is accepted in
that cycle, so that its first token follows the last token of the previous
gather at the token cadence, unless one of these waits applies. Each wait is
counted from that cycle. The bounds hold for both grades.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Cause
     - When
     - Longest wait
   * - Spacing of short gathers
     - The previous gather has 8 beats or fewer in ``kvc_top``, or one token
       or none in ``kvc_top_n2``, and a coefficient rewrite of another layer
       is waiting or running (rule 2).
     - 2 cycles
   * - First cycle of a request
     - You present the request first in the cycle of its acceptance, and
       rule 4 holds for another layer.
     - 1 cycle
   * - Append of the gather's own layer
     - Beat 3 of a token of the requested layer is held or released and its
       bank write is not done (rule 4).
     - Accepted by 114 cycles after you first present beat 3, for an
       evicting token, and by 27 cycles for one that does not evict
   * - Sink append of any layer
     - A sink token's beat 0 waits for the sink reads of accepted gathers, or
       the token is on its way to the sink store (rule 5).
     - until 8 cycles after its beat 3 is accepted
   * - Clear or disable of any layer
     - From the LAYER_CTRL write until the clear or disable is done (rule 6).
     - Until the core performs the write (cycle W+3 for a write accepted in
       W with no access ahead), the layer's tokens whose beat 0 was accepted
       are written (an evicting token's rewrite and beats that you present
       later included), the accepted gathers' bank and sink reads are done
       (a clear only) and a rewrite in progress, at most 76 cycles, has
       ended; then 40 cycles, counted from the last of these
   * - Core reset
     - Rule 1.
     - 8 cycles, counted from the first cycle in which ``rst_n`` is high

Sink appends come only after a clear, and clears only when you reconfigure, so
in steady decoding only the first two waits occur.


Gather stream
-------------

Window token j (j = 0 to n - 1) gives the beats x = 4j + q for its quarters
q = 0 to 3, and sink k gives the beats x = 4n + 4k + q. Every beat carries
``str_tag`` = ``req_tag``, and the last has ``str_last`` at 1. The
requirements' bound on the first beat is 18 cycles.

.. list-table::
   :header-rows: 1

   * - Grade
     - Beat x = 4j + q of a gather accepted in cycle a is on ``str_`` in
     - First beat
   * - ``kvc_top``
     - a + 16 + x. The beats follow on every cycle without a gap.
     - a + 16
   * - ``kvc_top_n2``
     - a + 17 + 8j + q. The four beats of a token follow back to back, and
       the next token starts 8 cycles after the one before. The four idle
       cycles between tokens, sinks included, are the only gaps.
     - a + 17

A gather of a layer with n = 0 and S' = 0, or of a disabled layer, returns one
beat in the cycle of the first beat (a + 16, or a + 17 in ``kvc_top_n2``) with
``str_last`` = 1, ``str_empty`` = 1 and zero data.


Register port
-------------

The register port is an AXI4-Lite slave on ``reg_clk`` with 12-bit byte
addresses and 32-bit data. It handles one transaction at a time. If a write
(address and data both present) and a read are pending together, the write
goes first. Write address and write data may come in either order, and the
slave raises ``axi_awready`` and ``axi_wready`` together once both valids are
1. The response stays valid until you accept it.

.. list-table::
   :header-rows: 1

   * - Response
     - Code
     - When
   * - OKAY
     - 0
     - Access done.
   * - SLVERR
     - 2
     - Write to a read-only register, or a transaction cut by a core reset
       (read data 0).
   * - DECERR
     - 3
     - Address not in the map below (read data 0).

The strobes select bytes, and a partial write keeps the other bytes. Bits
outside a register's fields read as 0 and ignore writes. The slave decodes all
12 address bits, so an address that is not a multiple of 4 is not in the map.
Response latency is not fixed. A table access waits while the phase engine
runs a rewrite or a clear, and a clear or disable request waits while another
one is pending or running. Their responses come later.

Register map
~~~~~~~~~~~~

L is the layer (0 to 7) and m the pair (0 to 63). Every reset value is the
value after a core reset. A register-port reset alone changes no register.

.. list-table::
   :header-rows: 1
   :widths: 12 18 9 11 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4B564303
     - [31:0] block identifier, [7:0] the revision. Revision 1
       (0x4B564301) is releases 1.0 to 1.2, revision 2 (0x4B564302) is
       releases 1.3 and 1.4, revision 3 is releases 1.5 to 1.7, both grades.
       Release 1.4 is a new layout of release 1.3's function; release 1.5 is
       release 1.4's layout changed in its metal layers, and releases 1.6 and
       1.7 keep its layout.
   * - 0x004
     - STATUS
     - RO
     - 0
     - [0] a clear or disable is pending or running (one that waits behind
       another from the cycle in which the ring controller takes it), [1] an
       evicting append waits for or runs its coefficient rewrite, [2] ANY: 1 in every cycle
       in which any bit of DROPPED[7:0] reads 1 (from revision 3; 0 before),
       [15:8] enabled layers, bit 8+L for layer L.
   * - 0x008
     - DROPPED
     - RW1C
     - 0
     - [7:0] bit L is set when a token of layer L is dropped because the
       layer is disabled. Writing 1 to a bit clears it, writing 0 leaves it,
       and ``axi_wstrb[0]`` selects bits 7:0. [8] AGAIN (from revision 3):
       set when a token of a layer is dropped while that layer's bit already
       reads 1. Writing 1 to bit 8 with ``axi_wstrb[1]`` at 1 clears it. Bits
       31:9 read 0. From revision 2. In revision 1 the address is not in the
       map.
   * - 0x100 + 16L
     - LAYER_BASE
     - RW
     - 0
     - [8:0] base slot. Staged, applied at the next clear.
   * - 0x104 + 16L
     - LAYER_LENGTH
     - RW
     - 0
     - [9:0] window length 1 to 512. Staged. The values 0 and above 512 read
       back as written and act as 1 and 512.
   * - 0x108 + 16L
     - LAYER_SINKS
     - RW
     - 0
     - [3:0] sink count 0 to 8. Staged. Values above 8 read back as written
       and act as 8.
   * - 0x10C + 16L
     - LAYER_CTRL
     - RW
     - 0
     - Write: [0] = 1 clears the layer and enables it with the staged
       settings, [1] = 1 disables it. Bit 0 wins when both are set. Read:
       [0] a clear of this layer is pending or running, [1] enabled,
       [13:4] count, [19:16] sinks written. A write with bits 0 and 1 at 0,
       or with ``axi_wstrb[0]`` at 0, does nothing.
   * - 0x180 + 4L
     - LAYER_OFFSET
     - RO
     - 0
     - [31:0] evictions since the last clear of the layer, wrapping.
   * - 0x200 + 4m
     - FREQ[m]
     - RW
     - 0
     - [31:0] phase increment of pair m at each eviction, a fraction of a
       turn.
   * - 0x300
     - TABLE_ADDR
     - RW
     - 0
     - [7:0] row of the quarter-wave table.
   * - 0x304
     - TABLE_WDATA_LO
     - RW
     - 0
     - [31:0] bits 31:0 of the next row write.
   * - 0x308
     - TABLE_WDATA_HI
     - RW
     - 0
     - [31:0] bits 63:32 of the row. A write to this register writes
       {TABLE_WDATA_HI, TABLE_WDATA_LO} to row TABLE_ADDR and then increments
       TABLE_ADDR modulo 256, a write with no byte strobe set included. A read
       returns the value last written.
   * - 0x30C
     - TABLE_RDATA_LO
     - RO
     -
     - [31:0] bits 31:0 of row TABLE_ADDR, read from the table at this access.
   * - 0x310
     - TABLE_RDATA_HI
     - RO
     -
     - [31:0] bits 63:32 of row TABLE_ADDR, read from the table at this
       access. Then TABLE_ADDR is incremented modulo 256.

DROPPED records the tokens that the first rule of section Append drops. For
such a token whose beat 3 is accepted in cycle t, bit L is set at the end of
cycle t+2 and reads as 1 from cycle t+3. An access to DROPPED is performed in
the core in one cycle, and when no other transaction is ahead of it, an access
whose address (for a write, address and data) is accepted in cycle a, at the
``reg_clk`` edge that ends ``clk`` cycle a, is performed in cycle a+3. The
slave accepts a transaction only once the core has finished the one before and
its response has been accepted, so a transaction that you present while
another is in progress (a read presented with a write, for example) has none
ahead of it when it is accepted. Only a register-port reset can leave one
access ahead, the access that the reset cut and that the core still performs.
An access accepted in cycle a behind it is performed in cycle max(a, f)+3,
where f is the cycle in which the core finishes the access ahead. A read
returns the bits as they are in the cycle in which it is performed, and a
write takes effect at its end. A read accepted in cycle t or later therefore
sees the drop, and one accepted in cycle t-1 or earlier does not, unless an
access ahead of it is finished in cycle t or later. A clear or disable of the
layer and the other layers' drops leave the bit as it is. Only a write of 1
and a core reset clear it.

AGAIN (DROPPED bit 8, revision 3) records a repeat drop. For a dropped token
of layer L whose beat 3 is accepted in cycle t, AGAIN is set at the end of
cycle t+2, and reads as 1 from cycle t+3, when DROPPED bit L reads 1 in cycle
t+2, that is, when bit L was set before this drop and not cleared by a write
performed before cycle t+2. A drop that finds bit L at 0 sets bit L and
leaves AGAIN as it is. Writing 1 to bit 8 with ``axi_wstrb[1]`` at 1 clears
AGAIN; a write with ``axi_wstrb[1]`` at 0, or with bit 8 at 0, leaves it. Its
accesses are timed as those of bits 7:0: performed in cycle a+3 (max(a, f)+3
behind an access ahead), a read returning AGAIN as it is in that cycle, a
write taking effect at its end, and a set in the same cycle winning over a
clear. A core reset clears AGAIN; a register-port reset alone leaves it.
STATUS bit 2 (ANY) reads 1 in every cycle in which any of DROPPED[7:0] reads
1, and is timed as a read of DROPPED. The edges:

- A clearing write of bit L performed in cycle t+2 of a drop of layer L: bit L
  stays set (the set wins), and AGAIN is set if bit L read 1 in cycle t+2,
  that is, before the write takes effect.
- A clearing write of bit 8 performed in cycle t+2 of a repeat drop: AGAIN
  stays set (the set wins). Performed in cycle t+3 or later, it clears AGAIN.
- Two drops of one layer in consecutive tokens: the first sets bit L (and
  AGAIN only if bit L already read 1); the second finds bit L at 1 in its own
  cycle t+2, which follows the first's, and sets AGAIN.
- Drops of two layers in consecutive tokens: each sets its own bit, and
  neither sets AGAIN unless its own layer's bit already read 1.
- A drop right after a core reset finds every bit at 0 and leaves AGAIN at 0.

The response to a LAYER_CTRL write comes when the ring controller has taken
the request, before the clear has finished. LAYER_CTRL bit 0 tells you when it
has. The response to a TABLE_WDATA_HI write comes after the row is written.
The table contents survive both resets.

A clear takes these steps. New first beats of the layer are held. Tokens of
the layer whose beat 0 was accepted before finish under the old settings.
Every accepted gather finishes its bank and sink reads while ``req_ready`` is
0. The layer's accumulators are set to 0 and its coefficients to (1.0, +0),
which takes 32 cycles in the phase engine. The staged settings are applied
with count, head, sinks written and offset at 0, the layer is enabled, and
held beats are released.

A disable holds new first beats of the layer and waits for its started
tokens in the same way, but not for accepted gathers. It then clears the
enable bit and nothing else. Count, sinks written and LAYER_OFFSET keep the
values they had and read back as such until the next clear, while a gather of
the disabled layer is empty. The memories and the staged settings are left as
they are.


Resets
------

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
       ``reg_rst_n`` is low and is idle from the fourth. A transfer that it accepts in those cycles may
       get no response, and such a write may or may not take effect.
   * - Both
     - as above
     - Either order, any overlap. The result is that of both resets.

Both reset pins may change at any time. The block synchronizes assertion and
release to the clock of each domain. A shorter pulse than the minimum is not
allowed.

No port accepts a transfer while the logic behind it is in reset, counted
from the synchronized reset, which follows the pin by the cycles given above.
``app_ready`` and ``req_ready`` are 0 while the core is in reset.
``axi_awready``, ``axi_wready`` and ``axi_arready`` are 0 while either domain
is in reset, and until the slave is idle after it. From the first cycle after
a reset ends you may present a transfer. It is accepted once the logic behind
the port is ready, and the ready output stays 0 until then.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - Append and gather of one layer
     - A gather accepted after the cycle in which beat 3 is accepted includes
       the token, one accepted in that cycle or earlier excludes it. A gather
       accepted before beat 0 is accepted therefore always excludes it.
   * - Evicting append and gather of one layer
     - As above. The gather that includes the token also uses the new offset's
       coefficients, the one that excludes it the old ones.
   * - Append and gather of different layers
     - The gather's contents do not depend on the append. Its acceptance
       waits only for a sink append, by rule 5 of section Gather request, by
       2 cycles at most for the spacing of rule 2, and by 1 cycle for a request
       first presented in the cycle of its acceptance.
   * - Evicting append and a gather of its layer in flight
     - The gather was accepted before the append held its beat 3 and returns
       the old window with the old coefficients. The bank write would wait
       until the gather has read the evicted token. With the present timing
       the coefficient rewrite before the write already lasts until then, so
       this wait is never seen.
   * - Sink append and a gather's sink phase, any layers
     - The sink append's beat 0 is held until no accepted gather has sink rows
       left to read from the sink store. A gather of the sink's layer accepted
       before that beat is accepted excludes the sink. A gather requested
       meanwhile is accepted after the sink is written and includes it.
   * - Append and clear or disable of its layer
     - Each token falls wholly before or wholly after the clear. A token
       whose beat 0 is accepted before the request is taken finishes under the
       old settings and is then removed by the clear. A beat 0 presented
       while the clear is pending is held, and a token whose beat 0 is
       accepted after the clear has finished is the first token after it.
       Which side a token falls on when the AXI write and beat 0 come close
       together is free.
   * - Gather and clear or disable
     - A gather accepted before the request was taken returns its full window.
       Later gathers wait and see the cleared (empty) or disabled layer. Which
       side a gather falls on when the two come close together is free.
   * - Two clears or disables
     - Handled one at a time in the order their writes complete. The second
       write's response waits. The second is pending, for rule 6 and STATUS
       bit 0, only from the cycle in which the ring controller takes it, so a
       gather can be accepted between the two and returns the full window of
       the second one's layer.
   * - Staged setting write and a clear of that layer
     - A clear applies the staged values as they are when it applies them.
       Whether a write made while the clear is pending is taken is free. Wait
       for LAYER_CTRL bit 0 to read 0 first.
   * - FREQ write and a rewrite
     - Each accumulator row uses the frequency words as they are when it is
       read, so a rewrite may use old words for some pairs and new for
       others. Which is free.
   * - Table access and a rewrite or clear
     - Done one after the other. A rewrite that starts in the same cycle as a
       table access goes first. A rewrite uses the table as it is when it
       starts.
   * - Two AXI transactions
     - One at a time. A pending write goes before a pending read. Address and
       data of a write may come in either order.
   * - AXI transaction and a core reset
     - See section Resets. The transaction's effect on core state is lost in
       the reset.
   * - AXI transaction and a register-port reset
     - See section Resets. A core access already started takes effect, one
       that waits in the core included, such as a clear behind another clear
       or a table access behind a rewrite.
   * - Append or gather and a core reset
     - A stream in progress is cut without ``str_last``. A token not fully
       committed is lost. After the reset the ingress discards beats until
       one with ``app_first`` at 1.
   * - Drop of layer L and a DROPPED write that clears bit L (from revision 2)
     - The write clears the bit at the end of the cycle in which it is
       performed, and a drop sets it at the end of cycle t+2. When both fall
       in the same cycle, which is a write accepted in cycle t-1, bit L stays
       set, so no drop is lost. A write performed earlier is followed by the
       drop and leaves the bit set too. A write performed in cycle t+3 or
       later clears the bit that the drop set.
   * - Register read of layer state and an append
     - The value is the one in the cycle in which the core performs the read.
       Its order against an append is free.
   * - Two layers with overlapping slot ranges
     - Keep the slot ranges of enabled layers apart; the block does not check
       this. If they overlap, appends of each layer overwrite the other's
       tokens in the common slots, and a gather that reads a common slot while
       a token of the other layer is written there can return rows of both
       tokens.


Partition ports
---------------

All partition ports belong to ``clk``. West-to-east buses have their station
register inside the partition. The broadcast and notify buses pass through
without a register, and the partition taps the broadcast into its own capture
register and coefficient banks.

.. list-table::
   :header-rows: 1
   :widths: 30 7 7 8 48

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - north
     - Synchronized core reset from the top, registered once before use.
       ``u_part3`` receives it through the ingress's reset register, one
       cycle after the other partitions.
   * - ``part_id``
     - in
     - 2
     - north
     - Position Q, tied at the top.
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - north
     - Test mode and scan shift enable.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - north
     - The partition's two chains.
   * - ``append_in_valid``, ``append_in_beat``, ``append_in_data``
     - in
     - 1, 2, 512
     - west
     - Append beat from the west.
   * - ``append_out_valid``, ``append_out_beat``, ``append_out_data``
     - out
     - 1, 2, 512
     - east
     - Registered copy of ``append_in``. Beat and data are loaded in
       every cycle and count only with ``append_out_valid``.
   * - ``stream_in_valid``, ``stream_in_data``
     - in
     - 1, 768
     - west
     - Stream beat from the west.
   * - ``stream_out_valid``, ``stream_out_data``
     - out
     - 1, 768
     - east
     - Registered: the partition's own beat when it has one, otherwise
       ``stream_in``. The top does not use ``stream_out_valid`` of
       ``u_part0``. The data is loaded in every cycle and counts only with
       ``stream_out_valid``.
   * - ``notify_in_first_wait``, ``notify_in_last_wait``,
       ``notify_in_last_done``, ``notify_in_layer``
     - in
     - 1, 1, 1, 3
     - west
     - Ingress notices to the ring controller.
   * - ``notify_out_*``
     - out
     - 6
     - east
     - Same fields, wired straight through.
   * - ``broadcast_in_rd_valid``, ``_rd_bank``, ``_rd_row``, ``_rd_coef_sel``
     - in
     - 1, 3, 8, 1
     - east
     - Read command for one row of every partition.
   * - ``broadcast_in_wr_valid``, ``_wr_bank``, ``_wr_row``
     - in
     - 1, 3, 8
     - east
     - Write command. The partition writes write-buffer quarter
       ``wr_row[1:0]``. The write buffer takes the partition's beat from
       ``append_out`` at the end of the cycle after the beat was on
       ``append_in``. A write command may be on these pins from that cycle on,
       since it reaches the banks from the capture register a cycle later.
   * - ``broadcast_in_coef_valid``, ``_coef_index``, ``_coef_sel``,
       ``_coef_data``
     - in
     - 1, 3, 1, 256
     - east
     - Coefficient row for the gather's coefficient bank. ``u_partQ`` takes
       rows 2Q and 2Q+1. The partition does not read ``coef_index``, which it
       only passes on. It expects the eight rows of a gather on consecutive
       cycles in the order 0, 2, 4, 6, 1, 3, 5, 7, and banks that alternate
       from bank 0 after reset. Row 0 goes into the bank after the previous
       gather's, rows 1 to 7 into the bank that ``coef_sel`` named with
       row 0.
   * - ``broadcast_in_rel_first``, ``broadcast_in_rel_last``
     - in
     - 1, 1
     - east
     - Releases for the ingress, not used in the partition.
   * - ``broadcast_out_*``
     - out
     - 288
     - west
     - Same fields, wired straight through.

The partition's port budgets are given in the bus plan, section Port budgets.
