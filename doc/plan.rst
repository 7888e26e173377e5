Diphda-KVC specification
========================

Diphda-KVC keeps the sliding key and value windows of one KV head for up to
eight local-attention layers of an LLM decode accelerator. A chip carries 32
such blocks. Keys and values arrive on the west edge from the projection unit,
four 512-bit beats a token, and are stored in 32 single-port SRAM banks
interleaved by token. The attention engine on the east edge requests a layer's
window and receives it as a stream of 768-bit beats, one token every four
cycles, with every window key re-rotated to the layer's current offset and the
layer's pinned sink tokens at the end. Configuration, the pair frequencies and
the quarter-wave sine table are reached through an AXI4-Lite port at half the
core clock.

The block is built in ASAP7 as a top level, ``kvc_top``, and four
copies of one hardened partition, ``kvc_part`` (instances ``u_part0`` to
``u_part3``). Partition ``u_partQ`` holds dimensions 32Q to 32Q+31 of every key
and value, which are the RoPE pairs 16Q to 16Q+15, in eight 256x128 banks, and
re-rotates them with four rotators. The rotator count is the parameter
``ROTATORS`` of ``kvc_part``. Release 1.6 adds the two-rotator derivative
(section Two-rotator derivative), and the RTL stops with an error at
elaboration for any value but 2 and 4. The copies stand west to east in the
order ``u_part3``, ``u_part2``, ``u_part1``, ``u_part0``, so quarter 0, the
first beat of every streamed token, comes from the copy next to the east edge.
The only input that differs between copies is ``part_id``, tied at the top. The
specification's core clock is 1.0 GHz. The layout is signed off at a speed
grade of 1.1 GHz (909 ps), which it meets together with 1.0 GHz.

Release 1.3 (revision 2 of the register map) adds the DROPPED register, a
sticky record of the tokens that the ingress drops for a disabled layer, and
reads revision 2 in the ID register. It is made as an ECO of release 1.2's
routed top, which keeps the ports, pins, outline, partitions, budgets and the
placement of every cell. The register is specified in the interface
specification, sections Register map and Where requests meet, and the ECO is
described in its run record.

Release 1.4 is a new layout of release 1.3's function. The DROPPED register is
part of the RTL, the ID still reads revision 2, and both levels are placed and
routed afresh on release 1.2's outlines, pins, partition places, bus plan and
power plan, with spare cells in every region (section Spare cells), new clock
trees and scan chains of equal length.

Release 1.5 is release 1.4's layout with revision 3 of the register map
(STATUS[2] ANY, DROPPED[8] AGAIN), made in the top's metal layers M1 to M4
from its spare cells. The partition, the cells and their places, the clock
trees and the scan chains are release 1.4's.

The top holds the append ingress in a narrow west region. An east region holds
the ring controller, the phase engine, the sink store, the output assembly,
the register file and the AXI slave. The ring controller keeps each layer's
pointers, issues every bank read and write, and enforces the ordering rules
below. The phase engine keeps the phase accumulators, the quarter-wave table
and the current coefficients.

The ports, the registers and what you see at them are specified in the
interface specification. The buses that cross the partitions are planned in
the bus plan.


Function
--------

Windows and sinks
~~~~~~~~~~~~~~~~~

Each layer L has a base slot, a window length of 1 to 512 slots and a sink
count S of 0 to 8. You write them into staging registers, and they take effect
when you clear the layer. The window occupies slots base to base + length - 1,
counted modulo 512. The block does not check that the slot ranges of two layers
are disjoint.

After a clear the first S tokens appended to the layer become its sinks 0 to
S - 1. They stay in the sink store until the next clear. Every later token is a
window token, written to slot (base + head) mod 512, after which head advances
modulo the length. While count is below the length it grows by one. Once the
window is full each new token replaces the oldest one, count stays at the
length, and the layer's offset grows by one. The offset is the number of
evictions since the clear.

A gather returns the layer's window tokens oldest first, then its sinks, sink 0
first. The oldest window token sits (head - count) mod length slots after
base.

Offsets and coefficients
~~~~~~~~~~~~~~~~~~~~~~~~

Keys arrive rotated for their absolute position. The gather re-rotates every
window key of pair m by minus the layer's offset times the pair's frequency,
which moves the oldest window token to the position right after the sinks.

The phase engine keeps this angle as a 32-bit fraction of a turn. The phase
accumulator of layer L and pair m holds
``acc[L][m] = (offset[L] * freq[m]) mod 2^32``. It is kept by addition: every
eviction adds ``freq[m]`` to all 64 accumulators of the layer, and a clear sets
them to 0. The angle is ``theta = 2 * pi * acc[L][m] / 2^32``, and the
coefficient for a rotation by minus theta is ``c = cos(theta)``,
``s = -sin(theta)``.

The cosine and sine come from a quarter-wave table that you load through the
register port. For angle index k (0 to 511) it holds ``TS[k]``, intended as
``sin(k * 2 * pi / 2048)``, and ``TC[k]``, intended as the cosine, both BF16.
The hardware treats them as opaque 16-bit words. The lookup truncates the
accumulator to ``idx = acc[31:21]`` and splits it into the quadrant
``q = idx[10:9]`` and ``k = idx[8:0]``:

.. list-table::
   :header-rows: 1

   * - q
     - cos
     - sin
   * - 0
     - TC[k]
     - TS[k]
   * - 1
     - -TS[k]
     - TC[k]
   * - 2
     - -TC[k]
     - -TS[k]
   * - 3
     - TS[k]
     - -TC[k]

Negation flips bit 15 and nothing else. The coefficient is c = cos and
s = sin with bit 15 flipped. A clear writes c = 0x3F80 (1.0) and s = 0x0000 for
every pair of the layer, without a table lookup.

Rotation arithmetic
~~~~~~~~~~~~~~~~~~~

Keys and values are FP8 E4M3 with sign s, a 4-bit exponent e, a 3-bit fraction
f and bias 7. For e = 0 the value is (-1)^s * f/8 * 2^-6, which covers zero and
the subnormals. The code e = 15, f = 7 is NaN with either sign. Every other
code has the value (-1)^s * (1 + f/8) * 2^(e-7), so the largest magnitude is
448 and there is no infinity. BF16 has a sign, an 8-bit exponent with bias 127
and a 7-bit fraction, as in IEEE 754.

For pair m the rotator takes the keys k0 (dimension 2m) and k1 (dimension
2m+1) and the BF16 coefficients c and s, and forms::

   y0 = k0*c - k1*s      (dimension 2m)
   y1 = k0*s + k1*c      (dimension 2m+1)

Each output is rounded to BF16 by these rules, applied in order. Every
implementation, the reference model included, must match them bit for bit.

1. If k0 or k1 is NaN, or c or s has exponent field 255 (infinity or NaN),
   both outputs are the canonical NaN 0x7FC0.
2. A coefficient with exponent field 0 (zero or subnormal) is taken as zero.
3. The exact value v of the output is formed, with exact products and an
   exact sum.
4. If v is exactly zero the output is +0 (0x0000).
5. Otherwise v is rounded to 8 significant bits (hidden bit and 7 fraction
   bits), to nearest with ties to even, with an unbounded exponent. A rounded
   magnitude below 2^-126 gives zero with the sign of v (0x0000 or 0x8000). A
   rounded magnitude of 2^128 or more gives infinity with the sign of v
   (0x7F80 or 0xFF80). Any other result is the normal BF16 value.

Values pass through unchanged. Sink keys are not rotated but converted exactly
to BF16. FP8 NaN becomes 0x7FC0, zero keeps its sign (0x0000 or 0x8000), and
every other value, subnormals included, becomes the normal BF16 of the same
value.


Memories
--------

Every SRAM sits behind a wrapper with the ports ``clk``, ``ce``, ``we``,
``addr``, ``wdata``, ``rdata`` and ``test_mode``. The wrapper passes ``ce`` to
the macro while ``test_mode`` is 0 and holds it off while ``test_mode`` is 1.
Read data is valid in
the cycle after the read and is captured in that cycle. Every memory is
single-port.

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 56

   * - Memory
     - Macro
     - Count
     - Row layout
   * - Bank store
     - fakeram_256x128
     - 8 in each partition
     - Slot s is in bank s mod 8 at rows 4*(s div 8) + r, r = 0 to 3. Row r of
       ``u_partQ`` holds dimensions 32Q+8r+i (i = 0 to 7): the key at bits
       [8i+7:8i] and the value at bits [64+8i+7:64+8i].
   * - Phase accumulators
     - fakeram_256x64
     - 1, east region
     - Row 32L + (m >> 1) holds acc[L][m] at bits [32*(m & 1)+31 : 32*(m & 1)].
   * - Quarter-wave table
     - fakeram_256x64
     - 1, east region
     - Row k >> 1 holds angle k in half h = k & 1: TS[k] at bits
       [32h+15:32h], TC[k] at bits [32h+31:32h+16].
   * - Coefficients
     - fakeram7_64x256
     - 1, east region
     - Row 8L + R holds pairs 8R to 8R+7. Pair p = m - 8R has c at bits
       [32p+15:32p] and s at bits [32p+31:32p+16].
   * - Sink keys, sink values
     - fakeram7_256x256
     - 1 each, east region
     - Row (8L + j)*4 + q holds the 32 keys (values) of quarter q of sink j of
       layer L, lane i at bits [8i+7:8i].

That makes 37 SRAMs: 32 banks and five in the east region.

The coefficient SRAM's single port serves both the phase engine's row
writes and the ring controller's reads for gathers. The reads of a gather
accepted in cycle a take cycles a+1 to a+8 and always win. A rewrite writes
each of its eight rows in a cycle without a read, so it runs beside gathers of
the other layers (section Evicting appends). A clear writes its rows while no
gather is accepted or reading, because a clear holds every gather. A table
access from the register port uses the table SRAM only, so it does not hold
gathers back, although the phase engine counts as busy during it.

Inside a partition, row r of a token covers the pairs 4r to 4r+3 of the
partition's 16. Coefficient row 2Q holds the first eight pairs of ``u_partQ``
and row 2Q+1 the last eight, so rows 0 and 1 of a token use the first half and
rows 2 and 3 the second.


Gather pipeline
---------------

A gather request is accepted in cycle a, at the clock edge that ends cycle a.
The ring controller takes the layer's window as of cycle a, n window tokens and
S' sinks, and turns it into beat slots x = 0 to beats - 1. Window token j
gives the slots x = 4j + r, one for each row r. Sink k gives the slots
x = 4n + 4k + q, one for each quarter q. A gather with no tokens and no sinks,
or of a disabled layer, has the single empty slot x = 0. The ring controller
issues one slot a cycle, and each slot becomes one beat on ``str_`` exactly 11
cycles after it is issued.

All four partitions receive each read command in the same cycle and work in
lockstep. Each reads its row of the token, rotates it, and after the fourth row
puts its 768-bit beat into its stream station, in the same cycle as the other
three. The stream moves one station a cycle toward the east, so the beats of
``u_part0``, ``u_part1``, ``u_part2`` and ``u_part3`` leave the east region on
consecutive cycles, and the next token follows without a gap.

Latency
~~~~~~~

The table uses one convention: a register "loaded at the end of cycle X" takes
its value at the edge that ends cycle X and holds it during cycle X+1.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Loaded at the end of
     - Register or memory
     - Unit
   * - a
     - Request register. The window and the coefficients as of cycle a belong
       to the gather.
     - ring controller
   * - a+1+k
     - Coefficient SRAM, read of row k of the order R = 0, 2, 4, 6, 1, 3, 5, 7
       (k = 0 to 7).
     - phase engine
   * - a+2+k
     - Broadcast launch register: ``coef_valid``, ``coef_index`` = R,
       ``coef_sel`` and ``coef_data``.
     - ring controller
   * - a+3+k
     - Coefficient bank of the gather in every partition, straight from its
       broadcast input pins. ``u_partQ`` loads row 2Q (k = Q) into half 0 and
       row 2Q+1 (k = 4+Q) into half 1. The last load is at the end of a+10.
     - partition
   * - a+5+x
     - Broadcast launch register with slot x. For a window slot this is the
       read command: ``rd_bank`` = slot mod 8, ``rd_row`` = 4*(slot div 8) + r
       and ``rd_coef_sel``. The beat descriptor (valid, kind, tag, last, sink
       row) enters a delay line.
     - ring controller
   * - a+6+x
     - Capture register (command station).
     - partition
   * - a+7+x
     - Bank SRAM read, ``ce`` and ``addr`` from the capture register.
     - partition
   * - a+8+x
     - Read-mux register, 8:1 by the registered bank number.
     - partition
   * - a+9+x
     - Rotator stage 1, which reads half r div 2 of coefficient bank
       ``rd_coef_sel``. Values are delayed beside the rotators.
     - partition
   * - a+10+x
     - Rotator stage 2.
     - partition
   * - a+11+x
     - Rotator stage 3. Rows 0 to 2 go into the collector.
     - partition
   * - a+14+4j
     - Stage 3 of row 3 of token j is the stream station itself. All four
       partitions load their beat of token j at this edge.
     - partition
   * - a+14+x
     - Sink SRAMs, read of row (8L + k)*4 + q for a sink slot.
     - sink store
   * - a+15+x
     - Output register: ``stream_out`` of ``u_part0`` for a window slot, the
       converted sink row for a sink slot, zero for the empty slot.
     - output assembly

Beat x is on ``str_`` during cycle a+16+x. The beat of ``u_partQ`` for window
token j is beat x = 4j + Q. It is loaded into the stations at the end of
a+14+4j and needs Q more stations to reach ``u_part0``, so row r and beat q of
a token share the slot number and the stream has no gaps. The first beat comes
16 cycles after acceptance, against the requirements' bound of 18.

A stream station loads its own beat when it has one and otherwise the beat on
``stream_in``. With four rotators the two never coincide, because a partition's
own beats are four cycles apart and the three beats from the west arrive in
between. The top ties ``stream_in`` of ``u_part3`` to zero.

Coefficient broadcast
~~~~~~~~~~~~~~~~~~~~~

The broadcast carries 256 coefficient bits a cycle, while four partitions in
lockstep need 512 bits a cycle during the first token. The coefficient rows
therefore start four cycles ahead of the read commands, and the first halves go
out before the second halves. The last row, the second half of ``u_part3``, is
loaded at the end of a+10 and first used by stage 1 of row 2 of token 0 in
cycle a+11. Any capture stage between the broadcast pins and the coefficient
bank would make that row late, so there is none.

The data goes straight from the pins into the coefficient registers, but
their clock gates do not decode the pins. A gate's clock arrives ahead of the
clock of its registers, which leaves too little of the cycle for an enable
decoded from the broadcast. Each partition therefore registers ``coef_valid``
and ``coef_sel`` of the previous cycle and counts the rows. The eight rows of
a gather come on consecutive cycles in the order R = 0, 2, 4, 6, 1, 3, 5, 7,
so step k of the count brings row R = 2 * (k mod 4) + (k div 4). Rows 1 to 7
go into the bank named by the registered ``coef_sel`` of row 0, and row 0 goes
into the bank after the one of the previous block of rows, bank 0 first after
reset. The partition does not read ``coef_index``, which passes through it
only as a feedthrough. The ring controller must therefore launch each
gather's rows as one block of eight and alternate the banks, which it does.

Between gathers the clock gate of row 0 stays open on the bank that the next
gather will use, so ``u_part0`` loads half 0 of that bank from the idle pins
in every cycle until row 0 comes.

Each partition has two coefficient banks. Accepted gathers alternate between
them, bank 0 first after reset, and every read command names its bank. A gather
can therefore load its coefficients while the previous gather still rotates
with the other bank. The third gather reuses the first one's bank. Its first
half-0 load comes at the end of its own cycle +3 and its first half-1 load at
+7, so it needs to be accepted no earlier than a + 4n + 3 after a first gather
of n window tokens accepted in a. The admission rules guarantee at least
a + 4n + 8. The open gate of row 0 starts to overwrite half 0 of that bank in
``u_part0`` at the end of cycle a2 + 11, where a2 is the acceptance of the
second gather. The first gather last reads that half in cycle a + 4n + 6, and
a2 is at least a + 4n, so the overwrite always comes later.

Sinks and empty gathers
~~~~~~~~~~~~~~~~~~~~~~~

After the window tokens the ring controller issues the sink slots at the same
cadence. The sink store reads one 256-bit key row and one value row a cycle,
the output assembly converts the 32 keys to BF16 and loads the beat into the
output register. An empty gather issues one slot, and the output register
carries ``str_last`` and ``str_empty`` with zero data. The last slot of every
gather carries ``str_last``.


Append path
-----------

A token arrives as four beats, beat b carrying quarter b. The ingress in the
west region accepts a beat on ``app_valid`` and ``app_ready``, holds it in its
station register in the next cycle, and the append bus carries it through the
stations of ``u_part3``, ``u_part2``, ``u_part1`` and ``u_part0``, one cycle
each. A station register loads in every cycle; its beat and data count only
with its valid bit. Partition Q loads beat Q from its station register into its
512-bit write buffer (keys in bits 255:0, values in bits 511:256) when
``append_out_valid`` is set and ``append_out_beat`` equals ``part_id``, at the
end of the cycle after the beat was on its input pins. The write buffer's clock
gate thus takes its enable from registers: input pins arrive too late in the
cycle for a gate whose clock comes ahead of its registers' clock. When beats 1
and 2 follow beat 0 at once, ``u_part0``, ``u_part1`` and ``u_part2`` load
their beats in the same cycle. Beat 3 is always held, so ``u_part3`` loads it
later, at the end of the cycle after it is accepted. After ``u_part0`` the bus
ends at the sink store.

The ingress holds beat 0 and beat 3 of every token, with ``app_ready`` low,
until the ring controller releases them. It tells the ring controller over the
notify bus, with one-cycle pulses from registers:

- ``first_wait`` with the layer, when it starts holding beat 0,
- ``last_wait``, when it starts holding beat 3,
- ``last_done``, in the cycle after beat 3 is accepted.

The ring controller registers the notify bus, decides in the next cycle, and
puts ``rel_first`` or ``rel_last`` into the broadcast launch register. The
ingress captures the broadcast at its input and raises ``app_ready`` from a
register one cycle later. A held beat is therefore accepted five cycles after
it is first presented if the ring controller releases it at once.

The outcome of a token is decided when its beat 0 is released. A token for a
disabled layer is accepted and dropped. While the layer has fewer sinks than S
the token becomes the next sink. Otherwise it is a window token, which evicts
when count equals the length.

Every token, window or sink, commits on ``last_done``. With beat 3 accepted
in cycle t, the ingress pulses ``last_done`` in t+1, the ring controller
registers it at the end of t+1, and the commit updates head, count, offset or
sinks written at the end of t+2. A window token's bank write is set up earlier,
when beat 3 is released, and its first row waits three cycles so that it
reaches the banks after ``u_part3`` has loaded beat 3 into its write buffer. The
partitions write quarter r of their write buffer to the slot's bank and row
when the write command for row r arrives in their capture register, one cycle
after the capture, as for a read.

A window token that waits for nothing else takes 16 cycles at the append port
when you present each beat as soon as the last one is accepted. Beat 0 is
accepted five cycles after it is presented, beats 1 and 2 follow at once, and
beat 3 is accepted five cycles after it is presented. The bank write issues
its four rows in the cycle after beat 3 is accepted and the three after that,
and the next beat 0, presented in the cycle after beat 3 is accepted, is
accepted seven cycles after it is presented instead of five.


Gather admission
----------------

The interface specification, section Gather request, lists when ``req_ready``
is low. The reasons are these:

- While the core is in reset and until the ring controller is idle, the
  pipeline state is not defined.
- Acceptances are at least 8 cycles apart because each gather reads eight rows
  from the single-port coefficient SRAM in cycles a+1 to a+8. While a
  coefficient rewrite is waiting or running they are at least 10 cycles apart,
  so that the rewrite finds free cycles for its row writes.
- The stream has no ready, so a gather's first beat (a+16) may not come before
  the previous gather's last beat (a_prev + 15 + beats_prev).
- An append whose beat 3 has been released changes the window of its layer at
  its commit and its slot's contents at its bank write, and an evicting append
  also changes the layer's coefficients. No gather of that layer may be
  accepted between these changes. Gathers of other layers read other slots and
  other coefficient rows and are accepted meanwhile.
- A sink append writes the single-port sink store, which every gather reads,
  and changes the sink count.
- A layer clear changes the window, the coefficients and the settings, and can
  move the layer's slots.

The append rule holds only the gathers of the append's layer, and every other
reason holds all gathers. ``req_ready`` stays a register. While no layer is
held, it is 1 for any request, as before. While a layer is held, it is 1 only
for a request that was presented, and not accepted, in the cycle before and
whose layer is not held, since you keep ``req_layer`` stable until the request
is accepted. A ready that selected the hold by ``req_layer`` in the same cycle
would put a path from an input pin to an output pin into one cycle, with
400 ps outside at each end. In the top's first global route with it, that path
missed setup by 43 ps at the slow corner, of which 77 ps is the 5% derate on
the clock latency of the reference register at both ends, so the path was
registered.

A successor requested while a gather streams is therefore accepted at
a_prev + max(8, beats_prev) when nothing else blocks, and its stream follows
without a gap. Gathers have 1 beat or a multiple of 4, so only a predecessor of
8 beats or fewer can meet the 10-cycle spacing, and its successor then starts
at most 2 cycles late. A request that you first present in the very cycle of
that acceptance, while an append of another layer holds its own layer, starts
one cycle late. A run of one-token gathers streams at half rate because
of the 8-cycle spacing.


Ordering rules
--------------

These rules keep every gather equal to the window, the sinks and the
coefficients of its layer as of its acceptance.

Snapshot and commit
~~~~~~~~~~~~~~~~~~~

The ring controller takes the layer's oldest slot, count and sink count into
the gather in the cycle after it accepts the request, and reads the
coefficients from SRAM in the next eight cycles. No commit or clear can change
the layer at the edge that ends cycle a, because ``req_ready`` is low in every
cycle that ends with one, so the snapshot is the window as of cycle a. A
disable can take effect at that edge when it comes in the cycle after its
request was taken, and the gather then finds the layer disabled and returns the
empty beat. It was accepted after the request, so this is the outcome that the
interface specification gives for a later gather. A commit changes head, count,
sinks written and offset in one cycle. From an append's release of beat 3 to
the end of its bank write no gather of its layer is accepted, so every gather
sees a committed token together with its data.

Holds and releases
~~~~~~~~~~~~~~~~~~

The ring controller releases beat 0 of a token only when no bank write and no
sink-store write is pending, so a partition's write buffer is never reloaded
while it still holds data to be written. Beat 0 of a layer with a clear or
disable pending is not released, nor in the cycle after the clear or disable
takes effect. For a sink append the release also waits for the sink store, as
described below.

It releases beat 3 of a dropped, sink or non-evicting window token at once.
For an evicting token it first has the coefficients rewritten. A release
decided after beat 0 would reach the ingress after back-to-back beats had
passed, which is why every beat 3 is held.

Write scheduling and the wrap hazard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring controller keeps one pending bank write, a slot and its four rows.
The write becomes pending when beat 3 of the window token is released. Beat 3
is accepted three cycles after the release leaves the launch register and
loaded into ``u_part3``'s write buffer a cycle later, so the rows wait three
cycles, and row 0 then reaches the banks in the cycle after that load. The ring controller
issues the rows in order through the write fields of the launch register. Row
r goes out in a cycle in which the read command in the same launch register
does not address the slot's bank. The write is done when row 3 has been
issued.

For an evicting token there is a second condition, the wrap hazard. The token
goes to the slot of the oldest token, which a gather accepted earlier may not
have read yet, so the rows also wait while the active or the waiting gather of
the same layer still has to read that slot. Such a gather can be in flight
during the eviction, because only gathers requested after the hold of beat 3
wait. Under the present timing the guard still never fires. A gather of the
layer accepted in cycle a, at the latest in the cycle in which the hold
begins, reads the evicted token, its oldest, in a+5 to a+8. The rewrite that
precedes the release of beat 3 starts only after that gather's last
coefficient read in a+8 and lasts at least 68 cycles, and the bank write
follows the release. It reads its tokens oldest first, one
every four cycles, and every later eviction of the layer needs another
rewrite of at least 68 cycles, so the gather stays ahead of every write of
its layer. The guard is therefore evaluated with a gather of the layer in
flight but never holds the write. Its own test drives the write scheduler
directly.

The ring controller never sends a read and a write for the same bank in the
same cycle.

Sink appends
~~~~~~~~~~~~

When the notify bus reports a waiting beat 0 whose layer has fewer sinks than
S, the ring controller drops ``req_ready``. It waits until neither the active
nor the waiting gather has sink reads left, then releases that token only. The
beats travel along the append bus, and the sink store writes keys and values to
row (8L + j)*4 + b as each beat leaves ``u_part0``. Beat 3 is released at once
on ``last_wait``. The commit increments sinks written on ``last_done``, at the
end of t+2 for beat 3 accepted in cycle t, as for a window token. The sink
store writes beat 3 three cycles later, at the end of t+5, after the ingress
station and the four partition stations. ``req_ready`` and the release of the
next beat 0 stay blocked until that write, so the first gather can be accepted
in t+8.

Evicting appends
~~~~~~~~~~~~~~~~

On ``last_wait`` of an evicting token of layer L the ring controller holds
the gathers of layer L and no other. It waits until the phase engine is free
and no gather of layer L reads its coefficient rows, then starts the phase
engine's rewrite of the layer. The rewrite reads the layer's 32 accumulator
rows, adds the frequencies, writes the rows back, reads the table once for
each of the 64 pairs and builds the 8 coefficient rows of eight pairs each,
one row every 8 cycles. When it ends, the ring controller releases beat 3,
commits on ``last_done`` and holds the gathers of layer L until the bank
write is done. A gather accepted earlier already holds its coefficients in
its coefficient bank.

Gathers of other layers are accepted and stream while the rewrite runs, and
their coefficient reads go first. A finished row is written in its own cycle
if no gather reads then, and otherwise waits in a row buffer for the first
cycle without a read. While the rewrite waits or runs, acceptances are at
least 10 cycles apart, so every blocked run of reads (8 cycles) is followed by
at least two free cycles. A row that has to wait is therefore written at most
8 cycles after it is finished, and if that is the cycle in which the next row
is finished, the next row is written in the cycle after. The buffer thus holds
at most one row, no row is lost, and the rewrite ends at most 8 cycles after
its last row is finished, when a gather of another layer was accepted just
before. Short gathers cannot starve the rewrite, and the rewrite never delays
a gather's reads.

No gather reads a mix of old and new rows of layer L. Gathers of layer L
accepted before the hold read their rows in a+1 to a+8, before the first row
write, and later ones wait until the commit, after the last row write.

Layer clear
~~~~~~~~~~~

A clear request holds every new beat 0 of the layer. Tokens of the layer whose
beat 0 has been released finish under the old settings, their bank writes
included. ``req_ready`` is low from the request on. The ring controller then
waits until every accepted gather has finished its bank and sink reads, so
that no slot or sink row is reused under a gather that still needs it, and
until the phase engine is free. The phase engine writes the layer's 32
accumulator rows to 0 and its 8 coefficient rows to (1.0, +0) in 32 cycles.
The staged base, length and sink count are applied with count, head, sinks
written and offset at 0, the layer is enabled, and the held beat is released
one cycle later.

A disable also holds new first beats and waits for the tokens of the layer
already started, but not for the gathers, since it frees no slot. It then
clears the enable bit and nothing else. Head, count, sinks written, offset,
the settings and the memories keep their values until the next clear. One
clear or disable is handled at a time.


Resets
------

Each domain has its own reset pin: ``rst_n`` for the core (``clk``) and
``reg_rst_n`` for the register port (``reg_clk``). The reset synchronizer turns
each into a reset of its own domain through two plain flops, for assertion and
release alike, so every register sees a reset only at a clock edge. There is no
asynchronous reset in the design. Control state and valid bits have a
synchronous reset, and wide data registers have none. Every SRAM enable and
write enable comes from a register, so a reset cannot cut an SRAM access short
or start one.

Every core-domain unit of the top and every partition registers the
synchronized core reset once, next to its logic, before it uses it. The ring
controller's register also resets the sink store. The ingress's register in the
west region also drives the ``rst_n`` pin of ``u_part3``, which registers it
once more, so ``u_part3`` enters and leaves reset one cycle after the other
partitions. The ingress and the ring controller also drop ``app_ready`` and
``req_ready`` on the synchronized reset itself, a cycle ahead of their
registered reset, so that no transfer is taken while the units behind them
reset. The AXI slave takes the synchronized core reset straight from the
synchronizer and samples it at ``reg_clk`` edges.

Counted from the first cycle in which ``rst_n`` is low, ``app_ready`` and
``req_ready`` can still be 1 in the first three cycles, and a transfer in them
is accepted and then lost in the reset. The output register clears at the end
of the fourth cycle, so the stream is cut from the fifth cycle on, without
``str_last``. The AXI slave can still raise its ready outputs up to the fourth
cycle, depending on the phase of ``reg_clk``. A transfer it accepts after
``rst_n`` falls is answered with SLVERR. Each of these can come one cycle
later when ``rst_n`` changes close to a clock edge.

The minimum lengths at the pins are 8 ``clk`` cycles for ``rst_n`` and 4
``reg_clk`` cycles for ``reg_rst_n``. The synchronizer delays both edges of a
pulse by two edges of its clock, or by three when the pin changes near an
edge, so the synchronized core reset lasts at least seven ``clk`` cycles and
the synchronized register-port reset at least three ``reg_clk`` cycles. One
edge in reset clears a register. The rest covers the units' reset registers,
two in series for ``u_part3``, and the AXI slave, which samples the core reset
only at ``reg_clk`` edges and must see it to end a transaction in progress.

A core reset alone empties every window, disables every layer, sets the
configuration registers and frequency words to 0 and cuts a stream in
progress. SRAM contents survive but are not used until a layer is cleared,
because phase accumulators and coefficients are not reset. A register-port
reset alone returns the AXI slave to idle while the core keeps running. The
interface specification, section Resets, gives what you see at the ports.


Protocol model
--------------

The ring controller orders every append, gather, clear and coefficient rewrite in the block.
Two Murphi models check these ordering rules before and beside the RTL. Both run at the
smallest size at which requests collide, which is two layers with windows of two slots
(slots 0 and 1, and 2 and 3), one sink per layer and two banks (slot s in bank s mod 2).

The message model (``kvc_messages.m``) follows the messages between the ingress, the ring
controller, the phase engine, one partition and the sink store. Each component is a state
machine, and a message that its state does not expect is an error. Messages may be delayed
by any amount, so the model covers every order that the protocol allows, not only the orders
that the fixed pipeline produces.

The pipeline model (``kvc_pipeline.m``) advances the ring controller, the ingress, the append
bus and the phase engine by one clock cycle per step. It keeps the timing of the design, with
four rows a token, eight coefficient rows read in a+1 to a+8, slot x issued at the end of
a+5+x, stage 1 in a+9+x and sink reads in a+14+x. A held beat is accepted three cycles after
its release and reaches the sink store five cycles after acceptance. The rewrite also runs at
its real cadence. It finishes coefficient row R in its cycle 11 + 8R, so the last row comes in
cycle 67, and it shares the coefficient SRAM's port with the gathers through the one-row
buffer. Only the clear is faster, with 2 cycles instead of about 40.

The model takes its cadence from the constant ``ROTATORS``. ``make model-protocol`` also
checks a copy with ``ROTATORS`` set to 2, written into the build folder, at the derivative's
timing (section Two-rotator derivative): read commands every second cycle from a+2, beats
issued four a token from a+2, stage 1 of row r and half h in a+6+8j+2r+h, sink reads in
a+15+8(n+k)+q, the stream rule of 8 cycles a token, and the coefficient layout in which row c
holds pairs 2c and 2c+1 of every partition. That copy must also reach a bank row written
between two reads of the same bank of a token. With the four-rotator layout at the
two-rotator cadence it stops with a coefficient half used before it is loaded.

Running the models
~~~~~~~~~~~~~~~~~~

``make model-protocol`` generates each checker with rumur, compiles it and runs it on four
threads. A run passes only when the checker exits with 0, reports no error and reaches every
listed situation (a ``cover`` property that is never reached counts as an error). A run that
takes longer than 300 seconds fails. ``make model-protocol-selftest`` runs nine selftests.
Each removes one rule from a copy of a model and requires the checker to stop with the error
named for it. ``make model`` runs both targets.

.. list-table:: Results
   :header-rows: 1

   * - Run
     - States
     - Time (4 threads)
     - Result
   * - Message model
     - 4,513,911
     - 175 s, 245 MB
     - no error, every situation reached, progress property holds
   * - Pipeline model
     - 3,390,753
     - 48 s, 255 MB
     - no error, every situation reached
   * - Pipeline model, two rotators
     - 2,445,697
     - 34 s, 157 MB
     - no error, every situation reached
   * - Message model without the wrap-hazard condition
     - 371,067
     - 5 s
     - slot overwritten before an accepted gather read it, trace 59 steps
   * - Pipeline model without the same-bank check
     - 472,792
     - 5 s
     - bank read meets a write, trace 70 cycles
   * - Pipeline model without the 10-cycle spacing
     - 403,430
     - 5 s
     - coefficient row finished while the buffer is full, trace 87 cycles
   * - Pipeline model without the row buffer
     - 482,158
     - 5 s
     - coefficient SRAM read and written in one cycle, trace 79 cycles
   * - Pipeline model without the hold of an evicting append's layer
     - 102,865
     - 1 s
     - gather reads old and new coefficient rows, trace 101 cycles
   * - Two rotators, without the same-bank check
     - 328,375
     - 4 s
     - bank read meets a write, trace 79 cycles
   * - Two rotators, without the 10-cycle spacing
     - 645,988
     - 7 s
     - coefficient row finished while the buffer is full, trace 83 cycles
   * - Two rotators, without the row buffer
     - 372,733
     - 4 s
     - coefficient SRAM read and written in one cycle, trace 78 cycles
   * - Two rotators, without the hold of an evicting append's layer
     - 515,731
     - 6 s
     - gather reads old and new coefficient rows, trace 81 cycles
   * - Two rotators, with the four-rotator stream rule (4 cycles a token)
     - 140,079
     - 1 s
     - two gathers issue in one cycle, trace 62 cycles
   * - Two rotators, with one coefficient bank for every gather
     - 49,135
     - 1 s
     - coefficient bank overwritten while in use, trace 45 cycles
   * - Two rotators, with the four-rotator coefficient layout
     - 43,245
     - 1 s
     - coefficient half used before it is loaded, trace 46 cycles
   * - Pipeline model with a bound of 2 cycles from the last row to the rewrite's end
     - 1,026,285
     - 13 s
     - the bound fails, trace 133 cycles
   * - Pipeline model without the rewrite's wait for coefficient reads of its layer
     - 3,502,797
     - 46 s
     - no error, two situations that need the wait not reached
   * - Pipeline model with the 10-cycle spacing only while the rewrite runs
     - 3,395,529
     - 44 s
     - no error, every situation reached
   * - Pipeline model that requires no gather of the layer at an evicting commit
     - 3,390,753
     - 45 s
     - no error, every situation reached

The first twelve runs make up ``make model``, which took 6 min 12 s in all. The last four are
variants made by hand for the findings below. A run that stops at an error stops after a
slightly different number of states each time, because the four threads race to it, and its
trace is short but not always the shortest. The pipeline model has fewer states than with the former 3-cycle
rewrite. Every gather of the evicting layer accepted before the hold has finished before the
commit, so the orderings in which such a gather overlapped the next append no longer occur.

What the models check
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Message model
     - Pipeline model
   * - A write buffer is not reloaded while its bank write still needs it
     - yes
     - yes
   * - The sink store is not read and written at once
     - as phases
     - per cycle
   * - The coefficient SRAM is not read during a clear, nor a layer's rows during a rewrite
       of that layer
     - as phases
     - per cycle, and by the generations below
   * - The coefficient SRAM is not read and written in one cycle
     - no
     - yes
   * - No coefficient row is lost in the row buffer, and none waits more than 8 cycles
     - no
     - yes
   * - No gather reads a mix of old and new coefficient rows of its layer
     - no
     - yes
   * - A coefficient bank is not loaded while another gather uses it
     - yes
     - yes
   * - No bank read and write of the same bank in one cycle
     - no
     - yes
   * - Every gather returns the tokens and coefficients of its acceptance
     - yes
     - yes
   * - Window tokens oldest first, sinks last, gathers not interleaved
     - yes
     - issue order
   * - No two gathers issue in one cycle (no stream collision)
     - no
     - yes
   * - No gather is accepted while a sink append waits, and no gather of its layer while an
       evicting append waits
     - yes
     - no
   * - The wrap-hazard guard never holds a write
     - no
     - yes
   * - From every state, a state with nothing in progress is reachable
     - yes
     - no

Each slot, sink and layer carries a generation number in place of data. A gather records the
generations of its window tokens, its sinks and its layer's coefficients when it is accepted,
and every read compares against them. Fields that nothing uses are cleared to undefined, and
a read of an undefined value is an error, so a gather that reads a row never written since
reset, or coefficients never written since the last clear, is caught. In the pipeline model
each of the eight coefficient rows of a layer has its own generation. A gather compares every
row it reads with the first one, and the last one with the generation of its acceptance.

A run of the pipeline model must also reach these situations. A gather of another layer is
accepted during a rewrite and during a bank write. A gather of the evicting layer is still in
flight while the rewrite runs. An eviction holds its beat 3 while a gather of its layer still
has to read the evicted slot, which is the situation of the wrap hazard. A row waits in the
buffer, a row is finished in the cycle in which the buffered row is written, and the last row
still waits 8 cycles after it is finished.

The stream follows each slot issue by a fixed 11 cycles, so the pipeline model checks
collisions at the issue. The issuer never stalls, so a gather has no gaps by construction.

Decisions taken in the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These points are not fixed by the admission rules or the sequences as written. The models
take the choices below, and the counterexamples in the next section show why.

* A table access does not hold back the coefficient reads of a gather, because it does not
  use the coefficient SRAM.
* A clear starts only when no coefficient read is left. A rewrite waits only for the reads of
  gathers of its own layer.
* A sink's first beat is released only when no sink read is left in the issuer or in the
  beat delay line, that is, after the last sink SRAM read of every accepted gather.
* The next first beat waits for a pending sink commit, as it waits for a pending bank write.
* ``req_ready`` falls in the cycle in which the ring controller first sees the captured
  first_wait of a sink, and for the layer of an evicting append in the cycle in which it
  first sees its last_wait. Rule 5 applies from the first_wait.
* The 10-cycle spacing applies from the cycle in which the ring controller first sees the
  last_wait of an evicting append until the cycle in which the rewrite writes its last row.
* A bank write may start in the cycle of its commit. A first beat may be released in the
  cycle in which the last row of the previous write is issued.
* A clear writes all coefficient rows of its layer in its last cycle. A rewrite writes a row
  in the cycle in which it is finished when no gather reads then. In a free cycle the buffered
  row is written first, and a row finished in the same cycle takes its place in the buffer.
* The rewrite ends in the cycle in which its last row is written, and beat 3 is released in
  the next cycle.
* A sink counts as finished, for a clear of its layer, once its last beat is written.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Disabling a layer, and staged settings other than length 2 and one sink.
* The register port. A clear request and a table access each arrive as one event.
* Table accesses in the pipeline model, where they would only delay a rewrite or a clear.
* Long windows. With windows of two slots every gather of the evicting layer has finished
  before the eviction commits, so the wrap-hazard guard is never evaluated with such a
  gather in flight, as it is in the design.
* The duration of a clear. The pipeline model runs it in 2 cycles, during which every gather
  is held and none reads coefficients.
* Resets, except in the message model, where a core reset returns every component to idle
  at once, leaves the appender in the middle of its token and makes every SRAM content
  unknown. The pipeline model starts from reset only.
* The arithmetic. Keys, values, coefficients and accumulators are generation numbers.
* In the pipeline model, a held gather request. A request is presented only in a cycle in
  which it is accepted, since a waiting request changes nothing in the block.
* The message model sends a token as two beats and two rows and the coefficients as one row,
  which a rewrite writes at once. The pipeline model keeps four beats, four rows and eight
  coefficient rows. The message model has no cycles, so the 10-cycle spacing and the row
  buffer are checked in the pipeline model only.
* Fairness. The progress property of the message model says that from every reachable state
  all work can finish. It does not say that it finishes under every fair schedule. The
  pipeline model has no progress property, because at its size the check takes far longer
  than five minutes.

Counterexamples found with the rules as written
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each case below failed in a model that follows the written rules, or a plain reading of
their timing, and passes in the models with the decisions above. Each is written as a directed test at the block's ports. Cycle a is
the cycle at whose end a gather is accepted. Cycle h is the first cycle in which the appender
presents a beat that the ingress holds.

Sink append released by the issuer state
   The sink append waits until "neither the active nor the waiting gather has sink reads
   left". The issuer is done with a gather's sink slots nine cycles before its last sink
   read, and a released first beat reaches the sink store eight cycles after its release.
   The pipeline model fails after 40 cycles.

   The test clears layers A and B with one sink each and appends one token to A. It then
   requests a gather of A, accepted in a, which returns A's sink in a+16 to a+19. In a+7 it
   presents beat 0 of B's first token, and beats 1 to 3 as soon as they are accepted. With
   the written rule the ring controller releases in a+9, and beat 0 is accepted at the end of
   a+12 and written in a+17, the cycle of A's read of quarter 3. The test checks A's four
   beats and, with a later gather of B, B's sink.

Next token decided before the sink commit
   A first beat waits only for a pending bank write. A sink commits when its beat 3 is
   written, five cycles after acceptance, while the next first_wait is seen three cycles
   after it. The next token of the same layer is then taken as a sink again. The pipeline
   model fails after 36 cycles with two sinks written on a layer with one.

   The test clears layer A with one sink and appends two tokens to A. It presents beat 0 of
   the second in the cycle after beat 3 of the first is accepted. A gather of A must return
   one sink and one window token, and LAYER_CTRL must read count 1 and sinks written 1.

Clear during the coefficient reads of an empty gather
   A clear waits for the bank and sink reads of accepted gathers. A gather of an empty or
   disabled layer has none, but it still reads eight coefficient rows in a+1 to a+8. A clear
   that reaches the ring controller in a starts in a+1, and the phase engine is busy from
   a+2. Both models fail, the pipeline model after 3 cycles and the message model after 3
   steps.

   The test requests gathers of an empty layer every 8 cycles while it writes LAYER_CTRL to
   clear another layer, moving the write over 16 consecutive cycles. It then appends two
   tokens to the cleared layer and checks that a gather returns their keys unrotated.

Table access during the coefficient reads
   ``coef_rd_valid`` is allowed only while ``pe_busy`` is low, and a table access raises
   ``pe_busy``. A table access that holds ``pe_busy`` high in any cycle from a+1 to a+8 stops
   the coefficient reads of a gather accepted in a, whose timing is fixed. The message model
   fails after 2 steps.

   The test requests gathers every 8 cycles of a layer with tokens and a non-zero offset while
   it writes and reads the quarter-wave table through the register port. It checks every
   beat against the reference model.

Rule 5 from the release of beat 0
   The admission rules hold ``req_ready`` low for a sink append from the release of its
   beat 0, while the sink append sequence lowers it at first_wait. With the former, gathers
   accepted while the first beat waits delay its release, and gathers requested back to
   back keep a sink read pending in every cycle, so the sink append can wait for ever. The
   message model fails after 8 steps on its check that no gather overtakes a waiting
   append.

   The test keeps ``req_valid`` high for gathers of A with two window tokens and one sink,
   and presents beat 0 of B's first token in h. ``req_ready`` must be low from h+2, and
   beat 0 must be accepted within 40 cycles.

Rules 4 and 5 one cycle late
   The ring controller sees a captured notify in h+2 and may release or start a rewrite in
   that cycle. A gather accepted at the end of h+2 is not known to that decision. For a sink,
   its sink reads in h+16 to h+19 meet the write of the sink's beat 3 in h+18 (pipeline model,
   39 cycles). For an evicting append, the phase engine rewrites the coefficients from h+3
   while the gather reads them in h+3 to h+10 (pipeline model, 64 cycles).

   The test holds beat 0 of a sink from h, and in a second run beat 3 of an evicting append
   from h. It accepts no gather in the eight cycles before h+2 and raises ``req_valid`` in
   h+2, where ``req_ready`` must be low.

Rewrite end after a late last row
   Section Evicting appends says that the rewrite ends at most two cycles after its last
   row is finished. A gather of another layer accepted in the cycle before the last row is
   finished reads coefficients in the next eight cycles, so the last row is written 8 cycles
   late and the rewrite keeps the phase engine busy for 76 cycles, not 70. The pipeline model
   with the bound of 2 cycles fails after 133 cycles. It passes with the bound of 8 cycles,
   which is still within the requirement of 80 cycles for a rewrite.

   The test clears layer B with one sink and length 2 and leaves layer A disabled. It appends
   four tokens to B, the last of which evicts, and presents beat 3 of the evicting token in h.
   The rewrite starts in h+3 and finishes its last row in h+70. The test requests a gather of
   A so that it is accepted at the end of h+69. Beat 3 must then be accepted in h+82, against
   h+74 without the gather. The test checks the empty beat of A in h+85 and a later gather of
   B against the reference model with the new offset.

Found without a counterexample
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The wrap-hazard condition never holds back a write, and the pipeline model checks this as an
invariant. An evicting append replaces the oldest slot of every gather of its layer accepted
before the hold, each such gather reads that slot in a+5 to a+8, and the rewrite, which
precedes the commit and the write, starts only after the last coefficient read of the layer
in a+8. A non-evicting append writes a slot outside every window. At the size of the models
such a gather has at most 12 beats and reads its last slot by a+25, while the commit comes
more than 70 cycles after the hold. The variant that requires no gather of the layer at an
evicting commit therefore passes, and the model never evaluates the guard with a gather of
the evicting layer in flight. In the design a gather of a long window still streams at the
commit, and it has read the evicted slot first. No test at the ports can reach the
condition, so you should cover it by an assertion that it never holds.

The rewrite's wait for the coefficient reads of its own layer is not needed with the present
timing. If the ring controller first sees last_wait in cycle w, the last gather of the layer
is accepted in w-1 and reads its last row in w+7, while a rewrite started in w writes its
first row in w+12 at the earliest. The pipeline model without the wait finds no error and only
fails to reach the two situations in which the rewrite waits.

The 10-cycle spacing is needed only while the rewrite runs. Gathers accepted 8 cycles apart
before it starts have read their rows before its first row is finished, 11 cycles into the
rewrite. While it runs the spacing is needed, and with it a row waits at most 8 cycles and the
buffer never holds a second row, as the sequence for evicting appends states.

A sink commits when its beat 3 is written, five cycles after beat 3 is accepted, while a
token is to be visible no later than two cycles after it. The first gather that includes the
sink can be accepted six cycles after beat 3, at the limit of the requirement.


Floorplan
---------

Top level
~~~~~~~~~

The die is 692.928 um by 231.12 um, 3.0:1, with its long side west to east.
The top floorplan derives it from the partition's size, the region widths and
channels of at most 12 um, snapped to the pin grids. The partitions stand in
one row between y = 10.368 um and y = 220.968 um, with 11.988 um channels
between every two neighbouring blocks.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Block
     - x (um)
     - Contents
   * - West region
     - 0 to 41.004
     - Append ingress, ``app_`` pins on the west edge.
   * - ``u_part3``
     - 53.04 to 171.516
     - Partition, dimensions 96 to 127.
   * - ``u_part2``
     - 183.504 to 301.98
     - Partition, dimensions 64 to 95.
   * - ``u_part1``
     - 313.968 to 432.444
     - Partition, dimensions 32 to 63.
   * - ``u_part0``
     - 444.432 to 562.908
     - Partition, dimensions 0 to 31.
   * - East region
     - 574.896 to 692.928
     - A column of the phase engine's SRAMs next to ``u_part0``, the
       coefficient SRAM at the height of the partitions' band, the table
       north of it and the accumulators south. The two sink SRAMs stand
       flush with the east edge, keys south and values north. The ring
       controller, register file, AXI slave and output assembly fill the
       space between, with the ``req_`` and ``str_`` pins on the east edge.

``app_data`` stands on M6 at the heights of the ``append_in_data`` pins of
``u_part3``, and ``str_data`` and ``str_valid`` on M6 at the heights of the
``stream_out`` pins of ``u_part0``, so these bits run straight across. The
other append, request and stream pins are on M4 in the middle of their edges.
A strip about 10 um high along the north edge carries the clock trunk, the
resets, ``scan_en`` and ``test_mode``, whose pins stand on M5 in the middle of
the north edge. The ``axi_`` pins and the top's scan chains are on the north
edge above the east region, and each partition's scan pins at the top are
straight above its own. Each partition has its ``clk``, ``rst_n``, scan and
``part_id`` pins on its north edge, at the same position in every copy. The
south strip, below y = 10.26 um, has no rows.

Partition
~~~~~~~~~

A partition is 118.476 um by 210.6 um. Its eight banks (16.72 um by 84 um
each) stand in two rows of four, one along the south edge (y = 0 to 84 um)
and one, mirrored, along the north edge (y = 126.6 to 210.6 um). In each row
two banks stand back to back in the middle and one is flush with each side
edge, at x = 0, 42.518, 59.238 and 101.756 um. That leaves two pin-access
channels 25.798 um wide, x = 16.72 to 42.518 um and x = 75.958 to 101.756 um,
and each bank turns its pin edge toward one of them. The central band between
the rows is 42.6 um high. The standard cells, among them the bank select, the
write buffer, the rotators, the coefficient banks, the capture register and
the stations, stand in the band and the two access channels.

The partition's area is set by the requirement that it start at 54%
utilization, counted as cell and macro area over the partition's area. The
height is two bank rows and a band of about 42 um, chosen so that the pins of
both bank rows fall on the routing grid. The width then follows from the
synthesized cells and the banks, rounded up to whole pairs of sites. The
partition floorplan with the RTL of commit 260106b (run part-15) gives these
figures:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um\ :sup:`2`)
   * - Eight banks, 8 x 16.72 x 84
     - 11,235.8
   * - Synthesized cells
     - 2,237.6
   * - Total
     - 13,473.4
   * - Partition, 118.476 x 210.6
     - 24,951.0
   * - Utilization
     - 54.0%

Each side edge carries 515 + 769 + 288 + 6 = 1,578 pins (append, stream,
broadcast, notify). The band alone has 887 M4 tracks (pitch 48 nm) and 665 M6
tracks (pitch 64 nm), about 1,550 in all, before its own logic, so it cannot
take every pin. The banks block M1 to M4 only, so M6 runs freely over the bank
rows, where their 168 um of edge give 2,625 M6 tracks. The same floorplan found
2,206 of them free of the M6 straps' spacing, 1,097 over the south row and
1,109 over the north row, and 846 free M4 tracks in the band inside the banks'
1 um halo. The append and stream pins (1,284) use M6 over the bank rows, and
the broadcast and notify pins (294) use M4 in the band. The bus plan gives the
pin positions.


Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode func
     - Mode shift
   * - ``clk``
     - 1.1 GHz (909 ps); the specification's 1.0 GHz is met by the same layout
     - 100 MHz
   * - ``reg_clk``
     - 550 MHz (1,818 ps), rising edges on every second ``clk`` rising edge
     - 100 MHz

The constraints of the functional mode give the 909 ps period of the 1.1 GHz
grade, and sign-off times both levels at it. A layout that meets 909 ps meets
1,000 ps too, with 91 ps more slack on a full-cycle path, so a chip can run
the block at either clock. The port budgets of the specification stay in
absolute time (append and request 400 ps, stream out 500 ps, register port
1.0 ns each way), and so do the partition budgets of the bus plan. Timing
repair takes SLVT cells on the paths that fail; synthesis maps to RVT and LVT
only, and no repair step takes an SLVT buffer, delay cell or decap.

``reg_clk`` is derived from ``clk`` outside the block and enters as its own
port. The two clocks are synchronous, so the AXI slave and the register file
sample each other's registers directly, as timed paths. The timing targets
are SS, 0.63 V, 100 C with 5% OCV, hold also at FF, with 30 ps setup and 8 ps
hold uncertainty. The SRAMs have typical timing views only, so the
constraints derate them by a further 10%, and every timing result that rests
on them is an estimate.

Each partition builds its own clock tree from its ``clk`` pin, with the SRAM
clock pins on the register tree. The top's trunk runs along the north strip and
delivers ``clk`` to the four partition pins and to the west and east regions
with matched delay. The top's registers on partition paths (ingress station,
broadcast launch, notify capture, output register) are balanced against the
partition's own insertion delay, so the stations of neighbouring copies see
the same clock edge. ``reg_clk`` has a small tree balanced against ``clk`` at
the registers where the two domains meet.


Power
-----

Partitions route on M1 to M6. Their grid has rails on M1 and M2 and straps on
M5 and M6, and their supply pins are the M6 straps. The top routes signals up
to M7 and puts its grid on M8 and M9, with M7 straps dropping onto each
partition's M6 pins. Supply enters on M9 at the chip's bump sites, which the
power plan states and gives to sign-off as sources.

The static IR-drop limit of 3% per rail is split between the levels because
their drops add: 2% for the top and 1% inside a partition. Macro power is taken
at the requirements' full-load figures:

.. list-table::
   :header-rows: 1

   * - Macro
     - Power each
     - Count
     - Total
   * - fakeram_256x128
     - 3 mW
     - 32 (8 a partition)
     - 96 mW
   * - fakeram7_64x256
     - 3 mW
     - 1
     - 3 mW
   * - fakeram7_256x256
     - 5 mW
     - 2
     - 10 mW
   * - fakeram_256x64
     - 1.5 mW
     - 2
     - 3 mW

Each partition draws 24 mW for its banks alone. Logic power comes from the
workload run's activity.


Design for test
---------------

The design is full scan. Every flop is a scan flop except the four stages of
the reset synchronizers, with two chains in each partition
(``scan_in[2Q+1:2Q]`` for ``u_partQ``) and four in the top
(``scan_in[11:8]``). The RTL ties ``scan_out`` to 0, and the flow stitches the
chains by location after a first placement, then orders each level's chains
again once the clock tree stands, in the depth-first order of the tree, so
that consecutive flops share a leaf wherever they can; each chain keeps its
length. Every clock gate sits behind the
clock-gate wrapper, whose test enable is tied to ``scan_en``, so gated flops
shift. ``test_mode`` is static and switches every SRAM's chip enable off. In
the shift mode both clocks run at 100 MHz with coincident edges, and the
constraints hold the scan flops' SE pins at 1, not ``scan_en``, whose case
analysis at a clock gate's SE pin would pass only the falling clock edge to
the registers behind the gate. The placement
runs with the RTL of commit 6d33b79 stitched 4,245 scan flops in a partition,
in chains of 2,122 and 2,123, and 5,985 in the top, in chains of 1,496 or
1,497. With the RTL of commit 4e3b43b (run top-21) the top has 6,247, in
chains of 1,561 or 1,562. The longest chain takes 21.2 us to load.


Spare cells
-----------

From release 1.4 both levels carry spare cells, so that a later fix can be
made in the metal layers alone. They stand in clusters of 22 cells, all RVT,
which give the kinds that the ECO of release 1.3 took (its run record lists
9 scan flops, 28 NOR2, 11 AND4, 9 inverters, 8 OA21, 8 OR2, 4 NAND2 and 3
each of AND2 and AND3) and those of the usual small fixes: an inversion, a
gate on an enable, a two-input choice (AO22 with an inverter), a parity or
polarity change, a buffer, and a register or two.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a cluster
     - For
   * - SDFHx1
     - 2
     - a register, clocked and scanned
   * - INVx1, NAND2x1
     - 3 each
     - inversions, gating
   * - NOR2x1
     - 4
     - gating, the decodes that the 1.3 change needed most
   * - AND2x2, OR2x2, AND3x1, AND4x1
     - 1 each
     - enables and decodes
   * - OA21x2, AO21x1, AO22x1
     - 1 each
     - set and clear terms, a two-input choice
   * - XOR2x1, BUFx2
     - 1 each
     - polarity, a repeater
   * - TIELOx1
     - 1
     - ties the cluster's inputs

The clusters are fixed before global placement, so the placer, the clock tree
and repair work around them. They are spread so that every free row of a
level lies within a radius of one cluster's anchor: 30 um in the partition and
40 um at the top, whose regions are larger. Each cell takes the free site
nearest its anchor, within ten rows, so a cluster spans a few microns and
every placed cell lies within 50 um of a spare flop and eight spare gates. In
the partition the clusters cover all free rows, the channels beside the banks
and the band between them. At the top they cover the west region, the east
region and the north strip, where the trunk, the port buffers and the
synchronizers stand. The south strip and the channels between the partitions
hold no top logic and get none (release 1.2 placed none of its 24,708 top
cells there). The partition's clusters are placed once and serve all four
copies.

Every input of a spare gate and the D pin of each spare flop is tied to the
cluster's TIELOx1, and gate outputs stay open. The gates, the tie cells and
the tie nets are dont-touch, so no repair resizes, removes or buffers them.
A metal-only change cuts the tie wire at the pins it takes and routes them
anew, on M2 and above.

The spare flops are clocked and scanned so that using one needs no change to
the clock tree or the chains. Each is a sink of the level's clock from the
start, and the tree builder hangs it on a nearby leaf (at the top, the west or
east region's tree, or the middle tap's for the north strip). The chains
stitch them by location with every other scan flop, so the chain lengths
include them and stay within one flop of each other. A change that uses a
spare flop reconnects its D pin and takes its output from QN, which keeps
driving the next SI. In capture a spare flop loads the tie's 0. They cost clock
power and leaf load only; the run record gives their share of clock power and
the skew and insertion delay of each level against release 1.2.

Sign-off and the project's checks are told of the spares where they must be,
each with its reason, and nothing else: a spare gate has an open output and a
constant input, and a spare flop is a register that the RTL does not have.
The spare check of the project measures, on the routed layouts, the distance
from every placed cell to a cluster, the spares' share of each level's cells
(1% to 2.5%), that every spare is in its planned place with its planned cell,
and that its inputs are tied and its outputs open.

Release 1.5 takes 31 of the top's spares (30 gates and one flop of clusters 18,
13 and 21, beside the register file and the ring controller) for revision 3 of
the register map, by a metal-only ECO of release 1.4's routed top. With a list
of the used spares, the spare check holds each to the plan and in use, keeps
every other one tied and open, and reports the cells that no longer lie within
50 um of a cluster with two unused flops and eight unused gates; the run
record (``runs/eco_spares.rst``) gives the spares, the masks and the figures.

Sizes and margins
-----------------

Cell counts
~~~~~~~~~~~

The requirements estimate a partition at 22,000 cells and the top at 16,000,
about 104,000 in all with 37 SRAMs. These are estimates. The counts below
come from the routed layouts of runs part-21 and top-27 of release 1.2 at
909 ps (``make repair-buffers``), and leave out taps, fill and decap cells,
which the last row gives. Release 1.1 (runs part-20 and top-25, at 1,000 ps)
is in brackets.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cells
     - Partition (part-21)
     - Top (top-27)
     - Block, four partitions and the top
   * - Synthesized, as kept in the layout
     - 13,824 (14,118)
     - 18,709 (18,781)
     - 74,005 (75,253)
   * - Tie cells
     - 0
     - 777
     - 777
   * - Feedthrough and port buffers
     - 3,393 (3,414)
     - 1,330 (1,330)
     - 14,902 (14,986)
   * - Clock tree
     - 202 (233)
     - 574 (736)
     - 1,382 (1,668)
   * - Repair for hold
     - 288 (244)
     - 1,367 (872)
     - 2,519 (1,848)
   * - Repair for setup, slew and wire length
     - 3,018 (2,564)
     - 1,951 (1,819)
     - 14,023 (12,075)
   * - Placed, in all
     - 20,725 (20,573)
     - 24,708 (24,315)
     - 107,608 (106,607)
   * - Taps; fill and decap
     - 3,124; 66,851
     - 6,471; 123,020
     - 18,967; 390,424

The block places 107,608 cells, 3% above the estimate of 104,000 and within
the target of release 1.2 (release 1.1's 106,607 plus 2%, at most 108,700).
The partition stays below its estimate. The top exceeds its own by half: its
synthesized logic alone is above the estimate, because of the 64 frequency
words of the register file (2,048 registers and 256 clock gates), the
per-layer tables of the ring controller and the 768-bit output register.
Release 1.1 took the hold repair cells from 16,161 to 1,848 with constraints
and flow alone (the record of the hold repair recovery). Release 1.2 adds
setup repair for the 909 ps period, 1,780 SLVT cells in each partition and 69
in the top (6.7% of the block's cells, at most 32%), and 658 hold cells on
the ingress outputs into ``u_part3``, which now meet that partition's minimum
input delays (the record of the 1.1 GHz speed grade). Fill grew with the SLVT
fillers, which the placer sets beside SLVT cells.

The ECO of release 1.3 adds 88 cells to the top and moves or removes none:
77 gates, the nine flops of DROPPED and its address hit, one inverter that
keeps the parity of the scan chain that takes them, and one tie cell. The top
then places 24,796 cells and the block 107,696.

Release 1.4 places 108,126 cells without spares (run part-24 with top-30):
20,677 in a partition and 25,418 in the top, whose synthesized logic now
holds DROPPED. The spares add 286 cells to each partition and 506 to the top,
1,650 in all. Hold repair takes 3,074 cells, 290 in each partition and 1,914
in the top, of which 1,051 hold the ingress outputs into ``u_part3``.

Latency, rewrite and visibility
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gather latency follows from the pipeline table. The read commands start at
a+5 because the last coefficient row is needed in a+11, and ten stages follow
to the output register.

The rewrite is bound by the accumulator SRAM, which carries 32 reads and 32
writes, one a cycle, in 64 cycles, each time two reads and then the two writes
of the same rows. The 64 table reads follow two cycles behind on their own
macro, and the last coefficient row is finished four cycles after the last
accumulator access, so a rewrite keeps the phase engine busy for 68 cycles
when no gather reads coefficients at the time, and for at most 76 when one
does. A clear writes the 32 accumulator rows in 32 cycles and the 8
coefficient rows beside the first eight. The handshakes around them add to
that.

A gather of the appending layer waits longest behind an evicting token. With
beat 3 first presented in cycle h, the ring controller sees it held in h+2
and starts the rewrite in h+3 at the earliest. A gather of the layer accepted
in h+1, the last cycle before the hold, reads its coefficient rows up to h+9,
so the rewrite then starts in h+11, and two cycles later again behind a table
access. Beat 3 is released 76 cycles after the start at the latest and
accepted three cycles later, in t = h+92. The write scheduler holds the four
rows of the bank write three cycles after the release, so they go out in t+1
to t+4 when no read of their bank is in the way, and ``req_ready``, a
register, rises two cycles after the last row. Reads stay on one bank for 4
cycles a token, and slot s lies in bank s mod 8. Inside one gather two tokens
in a row read the same bank only at the wrap of a full window whose length is
one more than a multiple of 8, where the last slot of the range and the base
follow each other. Across back-to-back gathers of other layers, one that ends
with such a pair and one that starts with one read the same bank for four
tokens, 16 cycles, even with a few idle cycles between them. Every other token
of those two gathers reads another bank, sinks read the sink store, and a
gather of one token is followed by at least 4 cycles without reads, since
acceptances are at least 8 cycles apart (no rewrite waits or runs while a bank
write is pending). Before the fourth cycle free for a row there are thus at
most 16 reads of the row's bank, and the rows wait at most 16 cycles in all.
The gather is accepted at the latest in t+22, that is h+114. Without other
traffic beat 3 is accepted in h+74 and the gather in h+80. A token that does
not evict has beat 3 released at once and accepted in t = h+5, so the gather
waits at most until h+27.

Every token commits two cycles after its beat 3 is accepted in cycle t. The
ingress register pulses ``last_done`` in t+1, and the ring controller
registers it and commits at the end of t+2. No gather of the token's layer is
accepted between the release of beat 3 and the end of its bank write, and no
gather at all between the release of a sink's beat 0 and the end of its write
to the sink store. Without other traffic, the four bank-write rows of a window token
go out in t+1 to t+4 and the next gather can be accepted in t+6. The sink store
writes beat 3 of a sink at the end of t+5, and the next gather can be accepted
in t+8. The requirements ask that a token be in every gather requested from
t+6. A gather requested then waits for ``req_ready`` if it must, and it
includes the token.

Summary
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Plan
     - Bound
     - Source
   * - Gather latency, cycles
     - 16
     - 18
     - Gather pipeline
   * - Cycles a token within a gather
     - 4
     - 16/N = 4
     - Gather pipeline
   * - Commit after beat 3, cycles
     - 2 (window and sink)
     - in every gather requested from t+6
     - this section
   * - Rewrite, cycles
     - 68 to 76
     - 80
     - this section
   * - Slowest top path
     - about 650 ps, estimate
     - 909 ps at the 1.1 GHz grade, 1,000 ps by the specification
     - bus plan, section Port budgets
   * - Pins per side edge
     - 1,578
     - 2,206 free M6 tracks, 846 free M4 tracks
     - Floorplan
   * - Partition utilization at the start
     - 54.0%
     - 54%
     - Floorplan
   * - Cells as placed
     - 107,608 (runs part-21 and top-27)
     - about 104,000, estimate
     - Cell counts


Two-rotator derivative
----------------------

The derivative is the same block with ``ROTATORS`` = 2, the low end of the
range that the requirements accept, for a chip whose attention engine takes a
token every 8 cycles. Its top is ``kvc_top_n2`` and its partition
``kvc_part_n2``, names of their own, so that both grades can stand in one
library. It keeps the ports, the register map (revision 3, the same ID), the
37 SRAMs, the bus plan's buses and pin heights, the clocks and modes, and the
limits of both levels.

One RTL serves both grades. The define ``KVC_N2`` names the modules
``kvc_part_n2`` and ``kvc_top_n2`` and sets ``ROTATORS`` to 2, and every
difference follows from ``ROTATORS`` at elaboration. A third value is refused:
with three rotators a token would take 16/3 cycles on average, which neither
the stations' fixed cadence, nor a coefficient row layout, nor the stream rule
can follow. At 4 the RTL is proven equal to release 1.5's RTL at each level
(``make rtl-equiv``), so release 1.5's checks still hold on it.

Gather path
~~~~~~~~~~~

Each partition reads one bank row every two cycles, and its two rotators take
pairs 0 and 1 of the row in one cycle and pairs 2 and 3 in the next. The
read-mux register holds the row for both cycles, and a register marks the
second. The collector takes each row's keys in two halves, and the first half
of row 3 waits in a register of its own, so a partition finishes its 768-bit
beat of a token 8 cycles after it starts it. All four partitions still load
their beats of token j into their stations at the same edge. A partition's own
beats are now 8 cycles apart and the three beats from the west pass in the
three cycles after its own, so the stations are unchanged, and the four beats
of a token leave the east region back to back. Sinks keep the same cadence, so
the engine sees one rate in every gather, four beats back to back every 8
cycles.

Coefficient rows
~~~~~~~~~~~~~~~~

With the rows in the order of four rotators the second half of ``u_part3``'s
coefficients would land only in a+10, four cycles after the first half is
needed, and the first beat would reach ``str_`` in a+18, at the bound. The
derivative therefore lays out its coefficient rows in the order of use. Row
8L+k of the coefficient SRAM holds the pairs 16Q+2k and 16Q+2k+1 of every
partition Q (k = 0 to 7), partition Q's 64 bits at bits 64Q+63 to 64Q, the
even pair in the low word. The rows go out in the order 0 to 7, and each
partition loads its 64 bits of row k into slot k of the gather's coefficient
bank, straight from the pins. Row k is then loaded at the end of a+3+k and
first used in a+6+k.

The phase engine writes its rows in that layout. Coefficient row k needs the
accumulator rows k, 8+k, 16+k and 24+k, so the rewrite takes them in that
order, still two reads and then the two writes of the same rows. Each
coefficient row is finished before the next one starts, in the rewrite's
cycle 11 + 8k as with four rotators, and the rewrite takes 68 to 76 cycles.
In ascending order the first row would be finished only in cycle 53 and the
rest every second cycle, and a gather of another layer accepted in cycle 52
would find the one-row buffer full.

Latency
~~~~~~~

The convention is that of the section Latency: a register loaded at the end
of cycle X holds its value during cycle X+1.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Loaded at the end of
     - Register or memory
     - Unit
   * - a
     - Request register.
     - ring controller
   * - a+1
     - Active gather: first slot, distance to the wrap, token and sink
       counts, found from the layer's state in a+1.
     - ring controller
   * - a+1+k
     - Coefficient SRAM, read of row k (k = 0 to 7).
     - phase engine
   * - a+2+k
     - Broadcast launch register with coefficient row k.
     - ring controller
   * - a+3+k
     - Slot k of the gather's coefficient bank in every partition. The last
       load is at the end of a+10.
     - partition
   * - a+2+8j+2r
     - Broadcast launch register with the read command of row r of token j.
     - ring controller
   * - a+2+8j+q
     - Beat descriptor q of token j, into a delay line of 14 stages.
     - ring controller, output assembly
   * - a+3+8j+2r
     - Capture register.
     - partition
   * - a+4+8j+2r
     - Bank SRAM read.
     - partition
   * - a+5+8j+2r
     - Read-mux register, held for two cycles.
     - partition
   * - a+6+8j+2r+h
     - Rotator stage 1 of half h (pairs 2h and 2h+1 of the row), reading
       slot 2r+h of the coefficient bank.
     - partition
   * - a+7+8j+2r+h
     - Rotator stage 2.
     - partition
   * - a+8+8j+2r+h
     - Rotator stage 3. Halves 0 to 6 of the token go into the collector.
     - partition
   * - a+15+8j
     - Stage 3 of the second half of row 3 is the stream station. All four
       partitions load their beat of token j at this edge.
     - partition
   * - a+15+8j+q
     - Sink SRAMs, read for beat q of a sink, which counts as token n+k.
     - sink store
   * - a+16+8j+q
     - Output register.
     - output assembly

Beat q of token j is on ``str_`` during cycle a+17+8j+q, and the first beat
comes 17 cycles after acceptance, one cycle inside the requirements' bound of
18. The empty gather's single beat comes in a+17.

Admission
~~~~~~~~~

The rules of the section Gather admission keep their causes and change one
number. Acceptances stay at least 8 cycles apart, 10 while a rewrite waits or
runs, for the eight coefficient reads of a gather. The stream rule becomes
a >= a_prev + 8 * max(1, n + S'), so that tokens keep the 8-cycle cadence
from one gather to the next. A gather's coefficient bank is reused by the
gather after next, which is accepted at a_prev + 16 at the earliest and loads
its first slot at the end of its own cycle +3. The first gather last reads
slot 0 in a + 8n - 2 and slot 7 in a + 8n + 5, and the second is accepted no
earlier than a + 8n, so the open gate of slot 0, from the end of a2 + 11 on,
and the third gather's loads always come later.

A token's four row reads come every second cycle, so a bank write waits at
most one cycle a row for reads of its bank, four cycles in all, where four
rotators allow up to 16. The waits of the interface specification's section
Waits of a gather are bounds for both grades.

Floorplan
~~~~~~~~~

The partition keeps release 1.4's height of 210.6 um, its eight banks in two
rows of four, its pin heights and pin sides, so the bus plan holds. Its width
follows from the derivative's synthesized cells at 54% start utilization,
rounded to pairs of sites: 1,930.4 um2 of cells and 11,235.8 um2 of banks
give 115.776 um, 2.7 um less than the released partition, and the access
channels narrow to 24.448 um. The top keeps its west and east regions, the
partitions' order and the 12 um channels, so the die is 682.56 um by
231.12 um, 2.95:1. The spare cell plan of release 1.4 holds at both levels,
with the spare regions found from the placed banks and partitions (13
clusters of 286 cells in a partition, 24 clusters of 528 cells in the top).
These outlines are the derivative's goals on ``die_area_um2``, set at its RTL
freeze (commit 76d2493): 24,383 um2 and 157,754 um2.

The derivative's top differs from the released one in three settings, for
reasons that its run record gives: its append registers lead the mean clock
arrival by 26 ps instead of 36 ps, its routed repair keeps 4 ps of setup in
hand instead of 30 ps, and that repair holds the sink store SRAMs' inputs
10 ps past the constraints.

Cell counts
~~~~~~~~~~~

The counts come from the routed layouts of runs part-n2-01 and top-n2-04
(``make repair-buffers`` in ``make n2-checks``), against release 1.5's
partition and top, and leave out taps, fill and decap cells.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Cells
     - ``kvc_part_n2``
     - ``kvc_part``
     - ``kvc_top_n2``
     - ``kvc_top``
   * - Synthesized, as kept in the layout
     - 11,289
     - 13,970
     - 19,128
     - 18,856
   * - Tie cells
     - 8
     - 0
     - 777
     - 777
   * - Feedthrough and port buffers
     - 3,222
     - 3,445
     - 1,336
     - 1,327
   * - Clock tree
     - 259
     - 238
     - 672
     - 720
   * - Repair for hold
     - 219
     - 290
     - 1,501
     - 1,914
   * - Repair for setup, slew and wire length
     - 2,820
     - 2,734
     - 1,950
     - 1,824
   * - Spares
     - 286
     - 286
     - 528
     - 506
   * - Placed, in all
     - 18,103
     - 20,963
     - 25,892
     - 25,924

The derivative's block places 98,304 cells, 96,632 without spares, where
release 1.5 places 109,776. Two rotators fewer take 2,681 synthesized cells
from each partition; the top's own logic grows by 272 cells, the slot
counter and the longer descriptor line of two rotators. The top's lead of
26 ps instead of 36 ps takes fewer hold cells on the append inputs.
