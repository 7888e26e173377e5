# laypnr settings for placement and repair

# Let repair spend up to 20% of area for 1% of the period, since the partition has room.
set_opt_config -area_per_period 20

# Close the ends that are within reach while a few others can't meet: the enables of clock gates
# fed from pins and the feedthroughs would otherwise hold the whole repair back.
set_opt_config -close_reachable 1

# Keep a buffer at every port through all repairs, as sign-off asks of each port that switches
set_opt_config -keep_port_buffers 1

# Keep nets that span more than 40 um on M4 to M6, where the bus plan routes them, so that
# placement, repair and the router all take them at those layers' resistance. The setting
# stays in the database, and nets behind new buffers take it over.
set block [ord::get_db_block]
set reach [expr {40 * [$block getDbUnitsPerMicron]}]
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] > $reach} {
    lappend long_nets $net
  }
}
if {[llength $long_nets]} {
  set_net_routing -layers M4-M6 $long_nets
}
puts "Long nets: [llength $long_nets] nets over 40 um kept on M4 to M6"
