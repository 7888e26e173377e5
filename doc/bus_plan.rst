Diphda-KVC bus plan
===================

Four buses cross the row of partitions. The append bus and the gather stream
run west to east with one station register in each partition. The broadcast
runs east to west and the notify bus west to east, both as feedthroughs that
reach end to end in one cycle. The four partitions are copies of one layout,
so every bus bit enters a partition on one side edge and leaves it on the
other at the same height. The copies then connect straight across the 12 um
channels, and one pin set serves all four positions.

.. list-table::
   :header-rows: 1
   :widths: 13 10 19 26 14 18

   * - Bus
     - Direction
     - Width
     - Stations
     - Layers
     - Partition pins
   * - Append
     - west to east
     - 515: valid, beat 2, data 512
     - Ingress station in the west region, one in each partition
     - M6 over the north bank row
     - ``append_in_*`` west, ``append_out_*`` east
   * - Gather stream
     - west to east
     - 769: valid, data 768
     - One in each partition, output register in the east region
     - M6, data bits 0 to 641 over the south bank row, the rest over the
       north bank row
     - ``stream_in_*`` west, ``stream_out_*`` east
   * - Broadcast
     - east to west
     - 288: read command 13, write command 12, coefficient row 261,
       releases 2
     - Launch register in the east region. Capture register in each
       partition, ingress capture register in the west region.
     - M4 in the central band
     - ``broadcast_in_*`` east, ``broadcast_out_*`` west
   * - Notify
     - west to east
     - 6: first wait, last wait, last done, layer 3
     - Ingress registers in the west region, ring controller register in the
       east region
     - M4 in the central band
     - ``notify_in_*`` west, ``notify_out_*`` east


Append bus
----------

The ingress loads each accepted beat into its station register in the west
region. Each partition copies ``append_in`` into its station one cycle later
and drives ``append_out`` from that register, so a beat reaches ``u_part0``'s
output five cycles after it is accepted. Partition Q loads the beat into its
write buffer when ``append_in_beat`` equals ``part_id``. ``append_out`` of
``u_part0`` feeds the sink store in the east region, which writes a sink beat
from it in the same cycle.

Gather stream
-------------

The stream station of each partition is the third rotator stage of row 3. It
loads the partition's own beat when it has one and otherwise ``stream_in``.
The top ties ``stream_in`` of ``u_part3`` to 0. ``stream_out_data`` of
``u_part0`` feeds the output register in the east region, which drives
``str_``. The top leaves ``stream_out_valid`` of ``u_part0`` unconnected,
because the output assembly takes the validity of each beat from its own beat
descriptor, which it delays from the cycle in which the slot is issued to the
output register.

Broadcast
---------

The ring controller loads the launch register in the east region once a cycle.
The broadcast passes every partition without a register and reaches the
ingress in the west region in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Field
     - Width
     - Use
   * - ``rd_valid``, ``rd_bank``, ``rd_row``, ``rd_coef_sel``
     - 13
     - Read command, loaded into each partition's capture register.
   * - ``wr_valid``, ``wr_bank``, ``wr_row``
     - 12
     - Write command, loaded into each partition's capture register.
   * - ``coef_valid``, ``coef_index``, ``coef_sel``, ``coef_data``
     - 261
     - Coefficient row, loaded from the input pins straight into a
       coefficient bank. The partition takes the row number and the bank
       from a count of the rows, not from ``coef_index``.
   * - ``rel_first``, ``rel_last``
     - 2
     - Releases of beat 0 and beat 3, loaded by the ingress.

The west region uses only the release fields of ``broadcast_out`` of
``u_part3``. ``coef_index`` passes through every partition as a feedthrough
and is used nowhere. The specification, section Coefficient broadcast, gives
the row count that replaces it.

Notify
------

The ingress drives the notify bus from registers with one-cycle pulses. The
bus passes the four partitions without a register, and the ring controller
registers it in the east region.


Pin positions
-------------

Positions are given in the partition's frame, with x = 0 at the west edge and
y = 0 at the south edge. The partition is 118.584 um by 210.6 um. The south
bank row covers y = 0 to 84 um, the central band y = 84 to 126.6 um and the
north bank row y = 126.6 to 210.6 um. A west pin and its east partner always
stand at the same y on the same layer.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Pins
     - Edges
     - Layer
     - Height
   * - ``stream_in_data[641:0]``, ``stream_out_data[641:0]``
     - west, east
     - M6
     - Over the south bank row, y = 0.5 to 84 um
   * - ``stream_in_data[767:642]``, ``stream_in_valid``, the same
       ``stream_out_*`` bits, ``append_in_*``, ``append_out_*``
     - west, east
     - M6
     - Over the north bank row, y = 126.6 to 210.1 um
   * - ``notify_in_*``, ``broadcast_out_*``
     - west
     - M4
     - Central band, y = 85 to 125.6 um
   * - ``broadcast_in_*``, ``notify_out_*``
     - east
     - M4
     - Central band, y = 85 to 125.6 um
   * - ``clk``, ``rst_n``, ``part_id``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - north
     - M5
     - Middle of the north edge, four tracks apart, the same in every copy

The append and stream pins are placed as one list of 1,284 west pins, the
stream pins in bit order followed by the append pins. The first half,
``stream_in_data`` bits 0 to 641, stands over the south bank row, and the
second half, the other 127 stream pins and all 515 append pins, over the
north bank row. Each half starts at the band and runs outwards, spread evenly
over the free M6 tracks of its row. A free track keeps the 72 nm wide-metal
spacing from every supply strap of its layer, so the top reaches each pin
straight across the channel. The partition floorplan with the RTL of commit
6d33b79 found 1,097 free M6 tracks over the south bank row and 1,109 over the
north bank row, for 642 pins each.

Each append and stream bit keeps its own M6 track across the partition. After
global placement the flow moves the cells of every station into the row of its
pins: the input buffer to the west end of the row, the output buffer to the
east end, and the register with the cells between them to the nearest access
channel at that height. Left at other heights, the stations of run part-13 had
252 wires more than twice as long as their pins' spread, since the router had
to lead them around M6 tracks that other bits held (up to 308 um for a spread
of 85 um), and sign-off failed 21 station paths by up to 120 ps.

The notify pins come first and the broadcast pins after them, from the south
of the band upwards, spread evenly over its free M4 tracks. The band keeps
1 um clear of the banks, and the same floorplan found 846 free M4 tracks in
it for 294 pins. The inputs of each bus stand on the edge that the bus comes
from.

Feedthroughs
------------

Every partition reserves 294 feedthroughs in its central band, one for each
broadcast and notify bit. A feedthrough runs from its pin on one side edge to
its partner on the other, on M4, with repeaters as needed and no register.
The partition taps the read, write and coefficient fields of the broadcast on
the way. The append and stream bits are not feedthroughs, since each passes
the partition's station register.


Port budgets
------------

The partition is built to these budgets. Each includes the launching
register's clock-to-output delay where the path starts at a register.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Path inside the partition
     - Budget
   * - Input pin to station register (``append_in``, ``stream_in``)
     - 400 ps
   * - Station register to output pin (``append_out``, ``stream_out``)
     - 300 ps
   * - Feedthrough, pin to pin (broadcast, notify)
     - 150 ps
   * - Broadcast input pin to capture register or coefficient bank
     - 250 ps

The top paths that result are estimates, not results of a timing run. They
add the budgets above to estimated wire delays of about 120 ps from an
east-region register through its channel to ``u_part0``, about 50 ps through
the west channel to a west-region register, and about 10 ps for each 12 um
channel between partitions:

.. list-table::
   :header-rows: 1
   :widths: 46 38 16

   * - Top path
     - Parts
     - Estimate
   * - Broadcast, launch register to ``u_part3``'s capture register
     - 120 + 3 x 150 + 3 x 10 + 250
     - 850 ps
   * - Broadcast, launch register to the ingress capture register
     - 120 + 4 x 150 + 3 x 10 + 50
     - 800 ps
   * - Notify, ingress register to the ring controller's register
     - 50 + 4 x 150 + 3 x 10 + 120
     - 800 ps
   * - Append or stream, station to the next partition's station
     - 300 + 10 + 400
     - 710 ps

By this estimate the slowest path, the broadcast from the east region through
three partitions to ``u_part3``, leaves about 150 ps of the 1 ns cycle, and
59 ps of the 909 ps cycle of the 1.1 GHz grade, for the setup time, the 30 ps
setup uncertainty, the 5% OCV derate and the clock skew between the east
region and ``u_part3``. The routed paths are much faster than the estimate.
Timed flat at SS with a 909 ps period on the layouts of release 1.1 (runs
part-20 and top-25, extracted parasitics), every path between the levels met
with over 200 ps to spare:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Top path, worst of its class
     - Data path
     - Slack at 909 ps
   * - Broadcast, launch register to ``u_part3``'s capture register
     - 623.1 ps
     - +207.0 ps
   * - Broadcast, launch register to a coefficient bank of ``u_part3``
     - 569.5 ps
     - +234.4 ps
   * - Append, ingress station to ``u_part3``'s station
     - 331.7 ps
     - +484.6 ps
   * - Stream, ``u_part1``'s station to ``u_part0``'s station
     - 371.7 ps
     - +382.8 ps

The budgets therefore keep their absolute values at 909 ps, and the
partition's constraints give each port the period less its budget:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Partition ports
     - At 1,000 ps
     - At 909 ps
   * - ``append_in``, ``stream_in``, input delay
     - 600 ps
     - 509 ps
   * - ``append_out``, ``stream_out``, output delay
     - 700 ps
     - 609 ps
   * - ``broadcast_in``, ``notify_in``, input delay
     - 750 ps
     - 659 ps
   * - ``broadcast_out``, ``notify_out``, output delay
     - 100 ps
     - 100 ps
   * - North edge, half the period
     - 500 ps
     - 454 ps

The first budgets gave the partition 300 ps and 200 ps around a station,
100 ps for a feedthrough and 200 ps to the capture register. The routed
partition of run part-10 missed them at the slow corner: feedthroughs and
station outputs by up to 38 ps, and the coefficient banks by up to 71 ps,
where hold at the fast corner with a minimum input delay of 0 kept the input
buffers small. The top of run top-12, timed with that partition's own
Liberty views, met every path through the partitions with 230 ps or more to
spare (``u_part3``'s broadcast inputs +233 to +314 ps, the append and stream
inputs +381 ps and more). The budgets above move that spare time from the
channels into the partition. The top is timed flat across both
levels with extracted parasitics, and that timing, not this table, decides
whether the paths meet.


Minimum input delays
--------------------

Every bus input of the partition is driven by a register on the same clock:
a station register of the neighbouring partition behind that partition's
output buffer and a 12 um channel, or a register of the top. The partition's
constraints therefore let each bus's data change no sooner than a minimum
input delay after the mean clock arrival at the partition's registers, not at
that arrival itself. Each bus's minimum delay is the least arrival at that
bus's input pins, over the four placements, at the fast corner in the flat
timing of release 1.0 (commit dd022f1, runs part-17 and top-21, extracted
parasitics, functional mode), counted from the mean clock arrival of the
receiving partition's registers, less a margin of about 10 ps. The margin
covers the top's own hold margin of 4 ps and the difference between the
partition's timing view and the flat timing. The arrival is read at the
first cell behind each pin, which stands at the pin, so it includes under
1 ps of the partition's own wire. ``make flat-timing`` prints this table for
every layout and corner (lines ``minimum input``) and fails where an arrival
at the fast corner, where the budgets are derived and where hold binds, comes
before its bus's minimum delay. At the slow corner it names such an arrival
without judging it.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Bus
     - ``u_part0``
     - ``u_part1``
     - ``u_part2``
     - ``u_part3``
     - Minimum delay
   * - ``append_in``
     - +35.8 ps
     - +35.4 ps
     - +31.6 ps
     - -21.8 ps (top)
     - 20 ps
   * - ``stream_in``
     - +35.5 ps
     - +35.1 ps
     - +31.2 ps
     - tied
     - 20 ps
   * - ``broadcast_in``
     - +7.5 ps
     - +50.5 ps
     - +92.1 ps
     - +136.7 ps
     - 0 (least 7.5 ps)
   * - ``notify_in``
     - +133.1 ps
     - +86.7 ps
     - +40.7 ps
     - +0.9 ps
     - 0 (least 0.9 ps)

The append inputs of ``u_part3`` need care. The top's ingress registers
drive them, and these registers are clocked ahead of the mean by the lead
that lets them capture the top's append port inputs, whose minimum delay of
0 the specification fixes. In release 1.1 (run top-25) their data reached
``u_part3`` up to 17.4 ps before its mean clock arrival at FF, and its notify
data 4.3 ps before it, because the top's hold repair timed these paths only
against what the partition's timing view asked, not against the bus's
budget. From release 1.2 on, the partition's timing views carry the budgets:
every hold requirement of an append, stream or broadcast input is raised to
the mean clock arrival of the partition's registers at that corner, plus the
bus's minimum delay and a guard of 5 ps, less the 8 ps hold uncertainty that
the top adds again. The notify inputs only pass the partition and have no
hold arc, so the top's clock step and its routed repair put a delay cell
before any notify input whose data change sooner than that partition's mean
clock arrival plus the bus's minimum delay. In run top-27 the least arrivals
at ``u_part3`` at FF are 26.0 ps after its mean clock on the append inputs
and 1.3 ps after it on the notify inputs, and ``make flat-timing`` holds every
bus of every partition to its budget with no exemption. The minimum delays
themselves are those of release 1.1. The shift mode keeps the minimum delay
of 20 ps on the append and stream inputs, because their station registers
shift too and the kit's scan flop keeps its hold check at D with scan enable
at 1, and a minimum delay of 0 on every other input.

Check against the routed design
-------------------------------

A project check holds the layout to this plan, station for station. For every
bus it counts the registers between source and destination, checks that the
feedthroughs carry no register, and checks the layer, edge and height of every
partition pin and of its partner. It reads the routed layouts once they exist
and the placed ones before.

Two-rotator derivative
----------------------

The derivative (``kvc_top_n2`` with ``kvc_part_n2``) keeps every bus, station,
pin layer, edge and height of this plan. Its partition is 115.776 um wide
instead of 118.476 um, so the pins sit at the same heights on side edges
2.7 um closer together, and the channels stay 12 um. The stream carries a
token every 8 cycles, four beats back to back, through the same stations. The
port budgets and minimum input delays of the sections above hold for the
derivative too: its flat timing reads every bus against them (``make
n2-checks``), and the same check of the plan runs on its routed layout.
