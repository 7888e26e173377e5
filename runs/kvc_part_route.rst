kvc_part from placement to GDS
==============================

This record follows the partition from its placed database to the routed
layout, the GDS, the views for the top and sign-off. Each section is a run
that decided something: what it showed, why, what was changed, and the
figures before and after. Rows of the run table ``runs.csv`` carry the same
run names. Slack is in ps unless a table says otherwise; "sign-off" figures
come from ``signoff``, the others from OpenROAD's timer on the flow's DEF.

You run the flow with the targets below. Each stage runs again only when the
content of its inputs changes, and each writes its database, a DEF under
``build/kvc_part/def`` and a timing report of both modes at both corners under
``build/kvc_part/reports``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - Stage
   * - ``part-cts``
     - Feedthrough repeaters, clock tree with the banks taken off it, banks
       hung on the register tree, constraints read again, setup and hold
       repair, legal placement.
   * - ``part-grt``
     - Global routing with repair; stops on overflow or on setup below
       ``PART_GRT_MIN_SLACK``.
   * - ``part-route``
     - Detailed routing, antenna steps, fill cells; timed on extracted wires.
   * - ``part-eco``
     - Port buffers put back, slew, setup and hold repair on extracted wires,
       touched nets routed again, fill.
   * - ``part-gds``
     - Final report and DEF, GDS with the port shapes on drawn metal.
   * - ``part-views``
     - LEF abstract and one Liberty view a corner, each in its own session.
   * - ``part-signoff``
     - The whole sign-off, under the machine's lock.

Clock tree and port budgets (part-01 to part-03)
------------------------------------------------

The first tree showed a worst slack of -315 ps on the broadcast
feedthroughs. The constraints bounded each feedthrough by a
``set_max_delay -ignore_clock_latency`` of 1,000 ps between port delays that,
once the tree is built, count from a reference register. The timer adds that
register's clock arrival (about 320 ps) to the input delay but not to the
output delay, so the bound misses by the whole latency: OpenROAD's own timer
gave -379 ps with the option and -409 ps without it. The bound was removed;
the port delays of 800 ps and 100 ps now time the feedthrough, which leaves
it 70 ps after the 30 ps setup uncertainty.

The banks' clock pins were taken off the clock before the tree and put back
after it. Hung on the feed of the nearest leaf buffer, the first script chose
a leaf behind the read-mux clock gate, which would have gated the banks'
clock; it now walks up through buffers only and takes leaves of the ungated
tree. Hung on the ungated feed, eight banks with 25 fF pins each slowed that
net: banks at 357 to 408 ps and the ungated registers at up to 338 ps, against
a register mean of 295 ps. The banks now hang on their own buffers behind one
trunk buffer, whose input moves up the ungated tree while the banks come more
than 15 ps after the registers' mean.

.. list-table::
   :header-rows: 1

   * - Slow corner, placement wires
     - Banks
     - Registers
   * - Banks on the leaf feed
     - 357 to 408 ps
     - 297 to 338 ps
   * - Banks behind the trunk
     - 315 to 318 ps
     - 321 to 337 ps

Repair after the tree was taken back whole (RSZ-9930) in every round. Two
causes stood behind it. The layout tool's timer takes the reference
register's early arrival for the required time at an output port, where
sign-off takes the late one, some 45 ps apart at the slow corner. The flow now
reads the committed constraints with every output's maximum delay lowered by
that gap (``kvc_part_port_view.tcl``); the committed file is unchanged. And the
enables of four clock gates driven straight from input ports
(``append_in_valid``, ``append_in_beat``, ``stream_in_valid``,
``broadcast_in_rd_valid`` with ``wr_valid``) miss by 90 to 200 ps: the gates
are clocked some 160 ps before their registers, and the inputs arrive 700 to
800 ps into the cycle. No repair can mend that; the flow leaves these
enables out of setup repair, and sign-off still times them.

Global routing (part-04, part-05)
---------------------------------

With the platform's 25% reserve on every layer, global routing ended with
4,629 tracks of overflow on 4,443 gcell edges, 4,542 of them on M6, over the
middle banks. Over the banks M6 is the only horizontal layer, and all 1,284
append and stream bits cross it from edge to edge. With reserves of 10% on M6
and 15% on M5, 12 edges stayed over the reserve and none over the real
capacity; the final run ends with 29 edges over the reserve and none short.

Detailed routing (part-05, part-06)
-----------------------------------

Detailed routing left 144 violations (100 end-of-line keep-outs, 32 shorts
and 12 spacings, all on M4) at x = 0.25 to 0.44 um on the west edge of the
band, where the notify and broadcast pins stand. The first M5 strap stood at
x = 0.3 um, and its via stacks down to the M2 rails put M4 pads on the pins'
ends. With the M5 straps offset to 2.7 um, every later run routed with no
violation.

Routed repair (part-06, part-07)
--------------------------------

The first routed repair used the flow's hold margin of 10 ps: 821 hold
buffers, 2,157 nets routed again, and 32 shorts left on M6 over bank 6
("more nets than tracks"). With a margin of its own of 2 ps it inserted 64
buffers, routed 450 nets again, and closed with no violation. The next
sign-off run found five ``stream_in_data`` ports behind no buffer: repairs had
removed them. The flow now keeps port buffers, and the routed repair puts a
buffer back at any port that lost it (79 in the final run).

Feedthroughs (part-07 to part-10)
---------------------------------

The 70 ps that the port delays leave a feedthrough at the slow corner shaped
four versions.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Structure
     - Sign-off, SS
     - What limited it
   * - Repeaters of the repair
     - -95 ps
     - a BUFx2 at the input, two inverters
   * - BUFx16f at each pin
     - -39 ps
     - the output buffer 20 um from its pin; 38 ps of wire
   * - One BUFx16f at the input pin
     - -37 ps
     - a hold buffer on the pin's net ahead of it; 37 ps of wire
   * - BUFx16f at the input pin and midway, a tap buffer for the other loads
     - -9 ps at TT; see below
     - the pin net kept short and free of repairs

In part-09 the input net, kept from repairs, still reached the old repeaters
across the band (22.6 fF, 38 ps at the pin), and the routed repair stopped on
it (ODB-0372); a tap buffer beside the pin now takes those loads. In the
final layout no feedthrough is among the worst paths of the flow's timer; at
sign-off the worst output path at SS is a station output (-38 ps) and
feedthroughs miss at TT by up to 9 ps.

Coefficient registers (part-10, part-11)
----------------------------------------

About 945 of the endpoints that miss setup at the slow corner are coefficient
registers loaded straight from ``broadcast_in_coef_data``. Their port delay
of 800 ps leaves 200 ps. A typical path runs through a BUFx2 that drives four
registers far apart (21.6 fF, 175 ps slew, 87 ps, and 59 ps of setup time for
the slow edge), and its registers are clocked 40 to 50 ps before the
reference register. The same inputs need hold delay at the fast corner, so
repair keeps the weak buffers. A trial in part-11 sized 647 such buffers to
BUFx12f before hold repair: hold repair gave the time back (TNS -27.5 ns
before and after), and the step was dropped.

Sign-off of the first RTL (part-10)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (fill and taps aside)
     - 23,422, 3,657 um2
   * - Core
     - 24,974 um2, 118.6 x 210.6 um
   * - Router violations
     - 0
   * - Register clock arrival, SS / FF
     - 290 to 309 ps / 171 to 189 ps
   * - Bank clock arrival, SS / FF
     - 283 to 289 ps / 174 to 180 ps
   * - Shift mode, worst hold SS / FF
     - 25.4 ps / 10.2 ps
   * - Sign-off setup slack, SS / TT / FF
     - -171 ps / -61 ps / +2 ps
   * - Sign-off hold slack, SS / TT / FF
     - +5.9 ps / +4.2 ps / +0.9 ps
   * - Sign-off clock skew, slew, drop
     - 20 ps, 35 ps, 0.38%

The whole sign-off took 12 minutes; 26 checks passed, among them drc, lvs,
routing, equiv, rtl, crossings, clocks, power and ir, and slack and record
failed. Excerpts are in ``kvc_part_signoff.txt``. What stays
open: the four clock-gate enables driven from input ports, which need an RTL
change (an enable known a cycle ahead, or data-enable registers); the
coefficient registers' window between setup at SS and hold at FF; and the
station and feedthrough outputs at SS. Flat timing with the top was not run
here, and the views carry the partition's own latency only.


Clock gates off the input pins (part-12, part-13)
-------------------------------------------------

The RTL was changed for the part-10 report: the append station, the stream
station and the capture register now load every cycle, and the write buffer
loads from the station register under a gate enabled from registers (the
write scheduler holds its rows a cycle longer to match). The same runs took
the new port budgets of the bus plan (400/300 ps around a station, 150 ps a
feedthrough, 250 ps to the capture register) and held ``scan_en`` and
``test_mode`` at 0 in functional mode.

The first route (part-12) left two M6 shorts at the partition's north and
south edges, and the routed repair stopped at extraction (RCX-0577, "4 faults
of the layout"). A post-route hook now calls the router again while
violations remain; one further call closed part-13. Its sign-off showed the
gates gone from the failing paths:

.. list-table::
   :header-rows: 1

   * - Sign-off, SS
     - part-10
     - part-13
   * - Setup
     - -171 ps, 1,066 endpoints
     - -120 ps, 16 endpoints
   * - Output setup
     - -38 ps, 314 endpoints
     - -91 ps, 5 endpoints
   * - Slew over 320 ps
     - none
     - 8 pins, up to 648 ps

Every remaining miss was a station wire. One input path ran through
``rebuffer12177`` (INVx8) into 60 fF and arrived with 637 ps of slew, and the
output buffer of ``stream_out_data[588]`` stood 80 um from its pin behind
72 fF.

Via resistance (part-14)
------------------------

The flow's own report after routing had shown the part-13 station path at
-5 ps where sign-off found -120 ps. The technology LEF gives the cut layers
no resistance, and sign-off sets the kit's (17.2 ohm on V1 to V3). With the
same resistances set from the platform's RC settings before every
extraction, the flow's report of the same layout read -133.5 ps at SS and
-82.1 ps at FF, in line with sign-off. The routed repair could not mend
these paths (-124.5 ps after it): the wires themselves were too long.

Stations in their pins' rows (part-15)
--------------------------------------

The routed part-14 layout had 252 nets more than twice as long as their pins'
spread, mostly station wires, up to 308 um for 85 um
(``stream_out_data[588]``: from the west access channel up 40 um over the
bank on M5 to free M6 tracks and back down). A bit's west and east pins stand
at one height on their own M6 track, but global placement had left its
station cells at other heights, so their M6 runs took other bits' tracks. A
hook after global placement now moves each station into its pins' row:
input buffer at the west end, output buffer at the east end, the register and
the cells between in the nearest access channel (7,291 moves for 1,284
bits).

.. list-table::
   :header-rows: 1

   * - Flow's timer, SS, extracted wires
     - part-14
     - part-15
   * - Setup after routing
     - -133.5 ps
     - +0.8 ps
   * - Setup after the routed repair
     - -124.5 ps
     - +6.3 ps
   * - Router violations before further calls
     - 2
     - 0
   * - Run time, floorplan to views
     - 28 min (part-13)
     - 8.5 min

Final layout and sign-off (part-15)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, placed
     - 23,095 (14,620 synthesized), 3,498 um2
   * - Partition
     - 118.476 x 210.6 um, 24,951 um2, 59.4% utilization
   * - Router violations
     - 0
   * - Register clock arrival, SS / FF
     - 252 to 277 ps / 145 to 165 ps
   * - Bank clock arrival, SS / FF
     - 237 to 241 ps / 147 to 151 ps
   * - Sign-off setup slack, SS / TT / FF
     - +3.9 ps / +37.8 ps / +50.6 ps
   * - Sign-off hold slack, SS / TT / FF
     - +26.7 ps / +17.7 ps / +9.6 ps
   * - Clock skew, clock slew, port skew
     - 25 ps, 31 ps, 14 ps
   * - Static IR drop, power
     - 0.28% (2.0 mV), 54.8 mW with the banks' 46.6 mW
   * - Mutants, coverage
     - 90% and 75% control; 100% lines and branches

The whole sign-off passed (SIGNOFF PASS, 27 checks, 9 minutes) and was run
again with ``--record`` to write the figures into ``signoff.csv``. Excerpts are
in ``kvc_part_signoff.txt``. Slack figures rest on the banks' typical-only
views with a 10% derate and are estimates to that extent.

