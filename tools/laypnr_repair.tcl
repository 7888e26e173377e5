# laypnr's timing repair as the project uses it, sourced by every flow session that repairs timing
#
# Hold: laypnr pads the ends that meet the hold margin narrowly, for coupling and variation, with
# up to 0.6% of the area at each call (RSZ-9495: 1,308 such ends took 300 hold cells in one routed
# repair of the partition of release 1.0, with no end below the margin). Sign-off times no
# coupling, and no limit of the specification asks for it; the flow's hold margins (2 ps in the
# partition's routed repair, 4 ps in the top) stand in. -hold_missed_only keeps repair to the
# ends below the margin.
#
# Setup before detailed routing, where LAYPNR_FEW_CELLS is 1: laypnr sizes all cells together,
# for slack and area, whichever ends fail. On the partition's global routes that grew some 4,000
# cells for 30 failing ends, and the faster short paths took about 1,000 hold cells right after.
# -few_cells changes the cells of failing paths alone.
if {[info commands laypnr_repair_timing] eq ""} {
  rename repair_timing laypnr_repair_timing
  proc repair_timing {args} {
    if {"-hold_missed_only" ni $args} {
      lappend args -hold_missed_only
    }
    if {[info exists ::env(LAYPNR_FEW_CELLS)] && $::env(LAYPNR_FEW_CELLS) && "-few_cells" ni $args} {
      lappend args -few_cells
    }
    puts "Repair: repair_timing $args"
    laypnr_repair_timing {*}$args
  }
}
