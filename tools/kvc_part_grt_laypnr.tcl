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
