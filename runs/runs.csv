run,level,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit_or_note
top-01,kvc_top,global route (pin access),,,,,,,partition north pins off the M5 tracks and shut in by the abstract's obstructions
top-02,kvc_top,ECO,0.042,0.000,0.009,,0,5388,placed views; regions fed from the root; 19976 repair buffers
top-04,kvc_top,global route,-0.064,-0.126,0.010,,,,placed views; stopped: resets' input delay counted the reference pin's latency
top-05,kvc_top,final report,0.091,0.000,0.014,851,0,,placed views; grid M7 5.4 M8 M9 10.8 bumps 32.4; drop 1.19% without partitions
top-07,kvc_top,final report,0.055,0.000,0.016,0,0,5274,placed views; SRAM bars through M5 and M6; stacks two cuts wide; density 0.45
top-08,kvc_top,final report,0.104,0.000,0.015,0,0,,placed views; balance keeps the nearest cell; sign-off slack +0.061 ns hold +0.015 ns (run before this change)
top-09,kvc_top,final report,0.088,0.000,0.016,0,0,,routed partition views (LEF and Liberty of 00:42); sign-off slack +0.088 ns hold +0.016 ns
top-10,kvc_top,sign-off,0.069,0.000,0.015,0,0,4969,routed views and GDS; whole sign-off FAIL: gatesim rtl (stale netlist) lvs drc (merge) crossings levels record
part-01,kvc_part,clock tree,-0.315,-94.700,0.006,,,,feedthrough set_max_delay against reference-pin port delays; bound removed from the SDC
part-02,kvc_part,clock tree,-0.193,-30.988,-0.004,,,,banks on the ungated leaf feed: banks 357-408 ps against registers 297-338 ps; trunk buffer and walk-up after
part-03,kvc_part,clock tree,-0.110,-34.565,0.003,,,,repair taken back (RSZ-9930): output reference gap 45 ps and clock-gate enables from inputs; port view hook
part-04,kvc_part,global route,-0.159,-24.123,0.001,4629,,,25% reserve on M6; 4542 tracks over on M6 above the middle banks
part-05,kvc_part,detailed route,-0.068,-18.741,0.001,12,144,,M6 10% M5 15% reserves; 144 M4 violations at west band pins from M5 strap via stacks
part-06,kvc_part,ECO,-0.205,-15.308,-0.009,12,32,3648,M5 straps offset 2.7 um: route clean; ECO at 10 ps hold margin left 32 M6 shorts
part-07,kvc_part,GDS,-0.197,-27.968,0.000,,0,3524,ECO hold margin 2 ps; quick sign-off: clock-gate enables and feedthroughs -0.039; 5 ports unbuffered
part-08,kvc_part,sign-off,-0.164,-31.699,-0.007,,0,3524,one feed buffer at the input pin; whole sign-off failed on instance and net of one name in the netlist
part-09,kvc_part,ECO,-0.152,-30.837,-0.004,,0,,two feed buffers; pin net kept from repair reached old repeaters (22.6 fF); ECO stopped on ODB-0372
part-10,kvc_part,sign-off,-0.171,-32.264,0.001,29,0,3657,tap buffer at each feedthrough input; whole sign-off run; setup misses at SS and TT remain
part-11,kvc_part,ECO,-0.164,-27.506,-0.001,,0,,trial: 647 input-path buffers sized to BUFx12f; hold repair gave it back; dropped
top-11,kvc_top,sign-off,0.021,0.000,0.013,0,0,4972,resynthesized RTL; own GDS merge; reset crossings listed; sign-off FAIL on levels only; drop 0.99%
top-12,kvc_top,sign-off,0.080,0.000,0.014,0,0,5016,partition's last views and GDS; reserve 0.16 below M6; sign-off OPEN (levels pending); drop 1.12% at 252 mW
part-12,kvc_part,detailed route,-0.054,-0.079,0.003,,2,,RTL: no clock gate enabled from pins; new port budgets; scan_en held at 0; route left 2 M6 shorts and the ECO stopped at extraction
part-13,kvc_part,sign-off,-0.120,-0.273,,,0,,further router call closed the route; sign-off: 16 setup endpoints and 5 outputs on station wires; 8 slew misses
part-14,kvc_part,ECO,-0.125,-0.485,0.007,,0,,extraction with the vias' resistance: flow's timer -133.5 ps like sign-off; ECO could not mend the long station wires
part-15,kvc_part,sign-off,0.004,0.000,0.010,,0,3498,stations in their pins' rows; SIGNOFF PASS; recorded
top-13,kvc_top,clock tree,-1.065,-4.514,-0.071,,,,die widened to 3:1; part-14 views ask 1.4 ns setup at scan_en; stopped at global route
top-14,kvc_top,ECO,0.092,0.000,0.013,0,0,,scan_en and test_mode held at 0 in functional mode; new bumps into the sign-off configuration
top-15,kvc_top,GDS,0.080,0.000,0.007,0,0,,part-15 views; channels 12.036 um over the limit; sign-off stopped
top-16,kvc_top,sign-off,0.093,0.000,0.015,0,0,4814,step rounded down: channels 11.988 um; SIGNOFF PASS; flat timing -21.7 ps setup and -6.7 ps hold (views without wires)
top-17,kvc_top,sign-off,0.073,0.000,0.013,0,0,4713,views read their extracted wires; SIGNOFF PASS; flat timing passes at SS and FF in both modes; recorded
top-18,kvc_top,global route,-0.044,-0.044,-0.004,0,,,RTL with req_ready selected by req_layer in the same cycle: req_layer to req_ready misses setup by 43 ps; stopped at global route
top-19,kvc_top,GDS,0.065,0.000,0.015,0,0,,RTL 5e85c24: req_ready a register again; gathers of other layers accepted during a rewrite
top-20,kvc_top,sign-off,0.069,0.000,0.014,0,0,4873,RTL 4e3b43b; sign-off passed all but levels (partition run with an older bench) and record; gather_gap_cycles 0
top-21,kvc_top,sign-off,0.063,0.000,0.013,0,0,4251,flow 618bfa4: early clock feed for the append registers; SRAM clocks two levels up; crosstalk cures off; 26873 cells; SIGNOFF PASS; recorded
part-16,kvc_part,sign-off,0.004,0.000,0.010,,0,3498,layout of part-15 under the limits with the outline goal and the new bench; SIGNOFF PASS; recorded
part-17,kvc_part,sign-off,0.004,0.000,0.010,,0,3498,layout of part-15; the partition bench adds reset_async (twelve runs); SIGNOFF PASS; recorded with no figure moved
v1.0-part,kvc_part,release sign-off,0.004,0.000,0.010,,0,3498,release build of commit dd022f1 (tag v1.0): make release from a fresh clone; whole and --release sign-off SIGNOFF PASS; figures equal part-17
v1.0-top,kvc_top,release sign-off,0.063,0.000,0.013,0,0,4251,release build of commit dd022f1 (tag v1.0): make release from a fresh clone; whole and --release sign-off SIGNOFF PASS; figures equal top-21
part-18a,kvc_part,routed repair,,,,,0,,hold recovery development in a build folder of its own: delay cells HB1xp67-HB4xp67 free and scan chains ordered by clock branch; 1891 hold cells (3082 before); stage report setup +0.5 ps at SS
part-18b,kvc_part,routed repair,,,,,0,,as part-18a with few-cell sizing on the global routes and a routed setup margin of 4 ps; 1734 hold cells; stage report setup -3.2 ps at SS (an HB2xp67 on a broadcast input)
part-18c,kvc_part,detailed route,,,,,0,,as part-18b with minimum input delays of 20 ps on the append and stream inputs and a route hold margin of 2 ps; 666 hold cells before the routed repair; stopped
part-18,kvc_part,sign-off,0.017,0.000,-0.001,,0,3218,as part-18c with no padding of ends that meet the hold margin; 128 hold cells; SIGNOFF FAIL: hold -0.6 ps at FF on three append inputs (the two tools' reference registers differ)
part-19,kvc_part,sign-off,0.010,0.000,0.004,,0,3218,as part-18 with a guard of 6 ps on the minimum input delays in repair; 244 hold cells; 20573 cells; 55.04 mW; SIGNOFF PASS; recorded then superseded by part-20
top-22,kvc_top,ECO,0.053,0.000,0.004,0,,,hold recovery on part-18's views: delay cells; scan chains ordered by clock branch; no padding; hold margin 4 ps; 870 hold cells (3833 before); not signed off
top-22x,kvc_top,ECO,0.055,0.000,0.004,0,,,top-22 with TOP_LEAD_TIME=0 in a build folder of its own: 828 hold cells but 650 on the append port inputs against 553; the lead was kept
top-23,kvc_top,sign-off,0.050,0.000,0.004,0,,,top-22's flow on part-19's views; sign-off stopped after electrical failed (req_valid without a port buffer)
top-24,kvc_top,sign-off,0.050,0.000,0.002,0,0,4018,top-23 with a buffer put back at every port that meets logic (req_valid and scan_out[8]); 861 hold cells; 24244 cells; block 106536 cells and 1837 hold cells; 258.5 mW; SIGNOFF PASS; recorded then superseded by top-25; flat setup +16.0 ps at SS
part-20,kvc_part,sign-off,0.017,0.000,0.004,,0,3218,part-19 with a routed setup pass aimed at 20 ps (flat setup of part-19 +16.0 ps at SS against release 1.0's +18.5 ps); 244 hold cells; 20573 cells; 55.04 mW; SIGNOFF PASS; recorded
top-25,kvc_top,sign-off,0.056,0.000,0.003,0,0,4028,top-24's flow on part-20's views; ports buffered again: scan_out[8] and str_data[139] to [141]; 872 hold cells; 24315 cells; block 106607 cells and 1848 hold cells; 258.6 mW; flat +29.0 ps SS and +2.1 ps FF hold; SIGNOFF PASS; recorded
v1.1-part,kvc_part,release sign-off,0.017,0.000,0.004,,0,3218,release build of commit 01f66b3 (tag v1.1): make release from a fresh clone in 71 minutes; whole and --release sign-off SIGNOFF PASS; figures equal part-20
v1.1-top,kvc_top,release sign-off,0.056,0.000,0.003,0,0,4028,release build of commit 01f66b3 (tag v1.1): make release from a fresh clone; whole and --release sign-off SIGNOFF PASS; figures equal top-25; flat and all project checks PASS
part-21,kvc_part,sign-off,0.020,0.000,0.004,,0,3193,first layout at 909 ps (1.1 GHz): synthesis at high effort without SLVT; SLVT in timing repair only; views hold the bus inputs to their minimum input delays; a first pass stopped at fill without SLVT fillers (DPL-0050); global route +9.5 ps; 1780 SLVT cells; 288 hold cells; 20725 cells; 58.0 mW at 1.1 GHz; SIGNOFF PASS; recorded
top-26,kvc_top,sign-off,0.049,0.000,0.001,0,0,4054,first top at 909 ps on part-21's views: notify inputs held to the partition's minimum delay (no cell needed); lead window 42 ps; 69 SLVT cells; 1225 hold cells (529 into u_part3); 24566 cells; block 107466 cells and 2377 hold cells; 272.4 mW at 1.1 GHz; flat +28.4 ps SS; SIGNOFF PASS; recorded; make flat-timing FAIL at FF: u_part3 append inputs 18.4 ps after its mean clock (budget 20) and notify inputs -7.2 ps (budget 0)
top-27,kvc_top,sign-off,0.053,0.000,0.003,0,0,4063,top-26's flow on part-21's views with a 5 ps guard on their hold floors; the routed repair holds the notify inputs again (1 delay cell on u_part3's notify_in_last_wait); 1367 hold cells (658 into u_part3); 24708 cells; block 107608 cells and 2519 hold cells; 272.4 mW at 1.1 GHz; SIGNOFF PASS; recorded
v1.2-part,kvc_part,release sign-off,0.020,0.000,0.004,,0,3193,release build of commit f773240 (tag v1.2): make release from a fresh clone in 79 minutes; whole and --release sign-off SIGNOFF PASS at 909 ps; figures equal part-21
v1.2-top,kvc_top,release sign-off,0.053,0.000,0.003,0,0,4063,release build of commit f773240 (tag v1.2): make release from a fresh clone; whole and --release sign-off SIGNOFF PASS at 909 ps; figures equal top-27; flat and all project checks PASS
eco-01,kvc_top_eco,sign-off,0.048,0.000,0.003,0,0,4073,ECO of release 1.3 on top-27 (DROPPED register and ID revision 2): 88 cells added (77 logic 9 flops 1 scan inverter 1 tie) and none moved or removed; 153 nets rerouted; ID bit 0 by a tie in its read path; flat +28.4 ps SS and +2.7 ps FF with budgets held; 272.44 mW; IR 1.228%; abstract equal to release 1.2's; mutants 28 of 30; SIGNOFF PASS; recorded
v1.3-part,kvc_part,release sign-off,0.020,0.000,0.004,,0,3193,release build of commit 093b3ac (tag v1.3): make release from a fresh clone in 119 minutes; whole and --release sign-off SIGNOFF PASS at 909 ps; figures equal part-21
v1.3-top,kvc_top,release sign-off,0.053,0.000,0.003,0,0,4063,release build of commit 093b3ac (tag v1.3): release 1.2's top rebuilt; whole and --release sign-off SIGNOFF PASS; figures equal top-27; make checks PASS
v1.3-eco,kvc_top_eco,release sign-off,0.048,0.000,0.003,0,0,4073,release build of commit 093b3ac (tag v1.3): the ECO on the rebuilt top; whole and --release sign-off SIGNOFF PASS with frozen; figures equal eco-01; make eco-checks PASS
part-22,kvc_part,sign-off,0.007,0.000,0.004,,0,3269,release 1.4 first layout: 14 spare clusters (308 cells) five of them in the band between the bank rows and spare flops as tree sinks; SIGNOFF PASS but insertion 291 ps SS (release 1.2 about 264) 527 hold cells and 21049 cells without spares so the block exceeds 108700
top-28,kvc_top,route,0.007,0.000,0.004,0,0,,top on part-22's views: 23 spare clusters (506 cells); 25234 cells without spares and 1682 hold cells (1037 into u_part3 append); not signed off
part-23,kvc_part,route,0.002,0.000,-0.001,,0,,spare flops taken off the tree and hung on their nearest leaf after it; insertion 282 ps SS; 591 hold cells and 21164 cells; hold -1.0 ps at FF in the stage report; not signed off
part-24,kvc_part,sign-off,0.013,0.000,0.003,,0,3236,release 1.4 partition: no spare anchor in the band (13 clusters 286 spares) and spare flops hung on leaves after the tree; insertion back to release 1.2's (263.8 ps SS); 290 hold cells; 20677 cells without spares; chains 2135 and 2136; SIGNOFF PASS with --record
top-29,kvc_top,sign-off,0.021,0.000,0.003,0,0,4186,release 1.4 top on part-24's views: 23 spare clusters (506 spares); 25418 cells without spares; block 108126 without spares and 3074 hold cells; chains 1575 and 1576; SIGNOFF PASS with --record; flat timing FAIL at -8.6 ps SS on req_valid to u_gather_issue.wait_tag (+16.1 ps at the top alone)
top-30,kvc_top,sign-off,0.043,0.000,0.003,0,0,4186,release 1.4 top: top-29 with the routed repair's setup margin of 30 ps on the top's own paths (resizing only); flat +17.9 ps SS and +2.7 ps FF with the partition budgets held (u_part3 append +25.8 notify +4.7); abstract LEF equal to release 1.2's; clk mean insertion 505.2 ps SS; SIGNOFF PASS with --record
v1.4-part,kvc_part,release sign-off,0.013,0.000,0.003,,0,3236,release build of commit e6f9401 (tag v1.4): make release from a fresh clone in 91 minutes; whole and --release sign-off SIGNOFF PASS at 909 ps; figures equal part-24
v1.4-top,kvc_top,release sign-off,0.043,0.000,0.003,0,0,4186,release build of commit e6f9401 (tag v1.4): whole and --release sign-off SIGNOFF PASS with the planted fault caught; figures equal top-30; make checks PASS
part-25,kvc_part,sign-off,0.013,0.000,0.003,,0,3236,release 1.5's partition: part-24 rebuilt by make base from commit e6f9401 in build/base; SIGNOFF PASS; figures equal part-24
top-31,kvc_top,sign-off (layout figures),0.043,0.000,0.003,0,,4186,release 1.5's base: top-30 rebuilt by make base from commit e6f9401; placement slack clocks electrical power and ir only (make base-figures); figures equal top-30 (272.947 mW; 1.228%; 25924 cells)
eco-02,kvc_top_eco,sign-off,0.034,0.000,0.003,0,0,4186,release 1.5: metal-only ECO of top-31 from 31 spares (30 gates and 1 flop in clusters 18 13 21); 63 nets on M2-M4; frozen: 0 cells added removed resized moved with M5-M9 and V4-V9 held; -9.8 ps on cack_rdata[8]; flat +17.9 ps SS and +2.7 ps FF with budgets held; abstract LEF equal to release 1.4's; SIGNOFF PASS with --record
v1.5-part,kvc_part,release sign-off,0.013,0.000,0.003,,0,3236,release build of commit 7922933 (tag v1.5): make release from a fresh clone in 102 minutes; base rebuilt from e6f9401; whole and --release sign-off SIGNOFF PASS; figures equal part-24
v1.5-eco,kvc_top_eco,release sign-off,0.034,0.000,0.003,0,0,4186,release build of commit 7922933 (tag v1.5): ECO on the rebuilt base; whole and --release sign-off SIGNOFF PASS with both faults caught; figures equal eco-02; make eco-checks PASS
part-n2-01,kvc_part_n2,sign-off,0.016,0.000,0.006,,0,2929,release 1.6 derivative partition (two rotators): 115.776 x 210.6 um at 54% start utilization; placed +17.8 ps; global route with no edge short of tracks; SIGNOFF PASS with --record; power 56.92 mW; IR 0.56%
top-n2-01,kvc_top_n2,sign-off,0.029,0.000,0.002,0,0,4165,derivative top 682.56 x 231.12 um with the released lead of 36 ps; SIGNOFF FAIL on clocks only: port skew 49.0 ps SS and 45.6 ps TT (limit 45.45); flat timing hold -4.4 ps FF into the sink store value SRAM
top-n2-02,kvc_top_n2,route (clocks),,,,0,,,lead window 36 ps with the lead of 36 ps: port skew still 49.0 ps; sign-off --only clocks,slack
top-n2-03,kvc_top_n2,global route,0.011,0.000,0.004,1,,,leads of 30 ps and 26 ps: one gcell edge over its adjusted capacity by one track with free tracks (GRT-9010); the top's step now judges such edges as the partition's does
top-n2-04,kvc_top_n2,sign-off,0.018,0.000,0.003,0,0,4163,release 1.6 derivative top: lead 26 ps window 32 ps; routed repair setup margin 4 ps; sink store SRAM hold 10 ps past the constraints; port skew 35.9 ps; flat +8.9 ps SS and +2.5 ps FF with the top's own port reference and the budgets held; power 268.19 mW; SIGNOFF PASS with --record
v1.6-part,kvc_part,release sign-off,0.013,0.000,0.003,,0,3236,release build of commit e95a180 (tag v1.6): make release from a fresh clone in 122 minutes; release 1.5's base rebuilt from e6f9401; whole and --release sign-off SIGNOFF PASS; figures equal part-24
v1.6-eco,kvc_top_eco,release sign-off,0.034,0.000,0.003,0,0,4186,release build of commit e95a180 (tag v1.6): release 1.5's ECO on the rebuilt base; whole and --release sign-off SIGNOFF PASS with both faults caught; figures equal eco-02; make eco-checks PASS
v1.6-part-n2,kvc_part_n2,release sign-off,0.016,0.000,0.006,,0,2929,release build of commit e95a180 (tag v1.6): derivative partition; whole and --release sign-off SIGNOFF PASS with the planted fault caught; figures equal part-n2-01
v1.6-top-n2,kvc_top_n2,release sign-off,0.018,0.000,0.003,0,0,4163,release build of commit e95a180 (tag v1.6): derivative top; whole and --release sign-off SIGNOFF PASS with the planted faults caught; figures equal top-n2-04; make n2-checks PASS
part-26,kvc_part,sign-off,0.013,0.000,0.003,,0,3236,release 1.7 shift constraints (SE pins of the scan flops held at 1 instead of scan_en) on the base partition rebuilt from e6f9401; SIGNOFF PASS; shift setup +1866.3 ps SS and hold +2.7 ps FF; check-shift-clocks 4271 of 4271 (release 1.6's constraints 1369)
eco-03,kvc_top_eco,sign-off,0.034,0.000,0.003,0,0,4186,release 1.7 shift constraints on release 1.5's ECO'd top; SIGNOFF PASS (32 passed); shift +454.2 ps SS and +3.3 ps FF; flat 23427 of 23427 register pins clocked in every session and shift +454.2 / +2.7 ps; eco-checks PASS after the hand-off reference rule was restored (a gated reference read -1.2 ps fast hold on the scan inputs in the read-back)
part-n2-02,kvc_part_n2,sign-off,0.016,0.000,0.006,,0,2929,release 1.7 shift constraints on the derivative partition; SIGNOFF PASS (30 passed); shift +1871.3 ps SS and +5.6 ps FF; check-shift-clocks 4090 of 4090 (release 1.6's constraints 1386 on the placement)
top-n2-05,kvc_top_n2,sign-off,0.018,0.000,0.003,0,0,4163,release 1.7 shift constraints on the derivative top; SIGNOFF PASS (31 passed); shift +452.8 ps SS and +2.5 ps FF; flat 22704 of 22704 clocked and shift +452.8 / +2.5 ps; n2-checks PASS
v1.7-part,kvc_part,release sign-off,0.013,0.000,0.003,,0,3236,release build of commit fd11f37 (tag v1.7): make release from a fresh clone in 146 minutes; whole and --release sign-off SIGNOFF PASS; figures equal part-26
v1.7-eco,kvc_top_eco,release sign-off,0.034,0.000,0.003,0,0,4186,release build of commit fd11f37 (tag v1.7): whole and --release sign-off SIGNOFF PASS with both faults caught; figures equal eco-03; make eco-checks PASS with check-shift-clocks 4271/4271 and 6302/6302
v1.7-part-n2,kvc_part_n2,release sign-off,0.016,0.000,0.006,,0,2929,release build of commit fd11f37 (tag v1.7): whole and --release sign-off SIGNOFF PASS; figures equal part-n2-02
v1.7-top-n2,kvc_top_n2,release sign-off,0.018,0.000,0.003,0,0,4163,release build of commit fd11f37 (tag v1.7): whole and --release sign-off SIGNOFF PASS; figures equal top-n2-05; make n2-checks PASS with check-shift-clocks 4090/4090 and 6303/6303
