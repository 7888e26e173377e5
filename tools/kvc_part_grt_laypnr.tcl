# laypnr settings for global routing

# Set the layers' reserves first
source $::env(PART_GRT_TCL)

# Route the feedthroughs' long wires on M5 and M6, the fastest layers of the partition
set block [ord::get_db_block]
set feed_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^feed_buffer_(in|middle)_} [$inst getName]]} {
    lappend feed_nets [[$inst findITerm Y] getNet]
  }
}
set_net_routing -layers M5-M6 $feed_nets
puts "Feedthroughs: [llength $feed_nets] wires kept on M5 and M6"

# Repair on the global routes changes the cells of failing paths alone (see the repair script)
set ::env(LAYPNR_FEW_CELLS) 1
source $::env(LAYPNR_REPAIR_TCL)

# On the global routes, repair hold to 2 ps, the routed repair's own margin, and not to the 5 ps
# that the placement estimate needs after the tree: the routes already foretell extraction to
# about 2.5 ps (release 1.0: 2.6 ps of hold left at the fast corner on extraction after a repair
# to 5 ps), and padding every end between 0 and 5 ps took some 600 hold cells.
set ::env(HOLD_SLACK_MARGIN) 2
