# Top pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]

# Put one pin on a die edge, centred on a track, 0.4 um deep
proc place_pin {name layer side coordinate} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 930 "No port $name."
  }
  set half [expr {[$layer getWidth] / 2}]
  set depth [expr {round(0.4 * [$block getDbUnitsPerMicron])}]
  switch $side {
    west  { set box [list [$die xMin] [expr {$coordinate - $half}] [expr {[$die xMin] + $depth}] [expr {$coordinate + $half}]] }
    east  { set box [list [expr {[$die xMax] - $depth}] [expr {$coordinate - $half}] [$die xMax] [expr {$coordinate + $half}]] }
    north { set box [list [expr {$coordinate - $half}] [expr {[$die yMax] - $depth}] [expr {$coordinate + $half}] [$die yMax]] }
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$box
  $bpin setPlacementStatus FIRM
}

# Whether an upright track runs within 100 nm of an M7 supply strap. The straps' via stacks reach
# down to the top row's rails at the north edge, and a pin there would break their spacing.
proc under_strap {x} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {$::env(TOP_M7_STRAP_WIDTH) * $dbu}]
  set step [expr {$::env(TOP_M7_STRAP_PITCH) * $dbu / 2}]
  set first [expr {$::env(TOP_M7_STRAP_OFFSET) * $dbu + $width / 2}]
  set offset [expr {fmod($x - $first, $step)}]
  set distance [expr {min(abs($offset), $step - abs($offset))}]
  return [expr {$distance < $width / 2 + 0.1 * $dbu}]
}

# Tracks of a layer between two coordinates, every step-th one, clear of the M7 straps when upright
proc tracks {layer low high step} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set coordinates [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  set picked {}
  set count 0
  foreach coordinate $coordinates {
    if {$coordinate < $low || $coordinate > $high} continue
    if {[$layer getDirection] eq "VERTICAL" && [under_strap $coordinate]} continue
    if {$count % $step == 0} {
      lappend picked $coordinate
    }
    incr count
  }
  return $picked
}

# Spread pins evenly over a list of tracks
proc spread {names tracks} {
  if {[llength $names] > [llength $tracks]} {
    utl::error FLW 931 "[llength $names] pins need more than the [llength $tracks] tracks given."
  }
  set pairs {}
  set index 0
  foreach name $names {
    lappend pairs $name [lindex $tracks [expr {$index * [llength $tracks] / [llength $names]}]]
    incr index
  }
  return $pairs
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Centre of a partition pin in the top's frame, across its edge (y) or along it (x)
proc partition_pin {instance pin axis} {
  set iterm [[[ord::get_db_block] findInst $instance] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 932 "No pin $pin on $instance."
  }
  set box [$iterm getBBox]
  return [expr {$axis eq "y" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
}

# Find the partition band and the east region
set west_partition [[$block findInst u_part3] getBBox]
set east_partition [[$block findInst u_part0] getBBox]
set band_middle [expr {([$east_partition yMin] + [$east_partition yMax]) / 2}]
set band_reach [expr {round(12 * $dbu)}]
set east_start [expr {[$east_partition xMax] + [[odb::dbIntProperty_find $block top_channel] getValue]}]

# Append data on M6 at the height of u_part3's append inputs, so that each bit runs straight
# from its pin through the ingress to the partition
foreach name [port_names app_data*] {
  regsub {^app_data} $name append_in_data pin
  place_pin $name $m6 west [partition_pin u_part3 $pin y]
}

# Append control on M4 in the middle of the west edge
set append_control [concat app_valid app_first [port_names app_layer*] app_ready]
set west_tracks [tracks $m4 [expr {$band_middle - $band_reach}] [expr {$band_middle + $band_reach}] 4]
foreach {name y} [spread $append_control $west_tracks] {
  place_pin $name $m4 west $y
}
puts "Pins: [llength [port_names app_*]] append pins on the west edge"

# Stream data and valid on M6 at the height of u_part0's stream outputs
foreach name [concat [port_names str_data*] str_valid] {
  regsub {^str_} $name stream_out_ pin
  place_pin $name $m6 east [partition_pin u_part0 $pin y]
}

# Stream tags and the gather request on M4 in the middle of the east edge
set east_control [concat [port_names str_tag*] str_last str_empty req_valid req_ready \
  [port_names req_layer*] [port_names req_tag*]]
set east_tracks [tracks $m4 [expr {$band_middle - $band_reach}] [expr {$band_middle + $band_reach}] 4]
foreach {name y} [spread $east_control $east_tracks] {
  place_pin $name $m4 east $y
}
puts "Pins: [llength [port_names str_*]] stream and [llength [port_names req_*]] request pins on the east edge"

# Partition scan chains on M5 straight above each partition's own scan pins
foreach instance {u_part0 u_part1 u_part2 u_part3} quarter {0 1 2 3} {
  foreach direction {scan_in scan_out} {
    foreach chain {0 1} {
      set x [partition_pin $instance "$direction\[$chain\]" x]
      place_pin "$direction\[[expr {2 * $quarter + $chain}]\]" $m5 north $x
    }
  }
}

# Clocks, resets and test controls on M5 in the middle of the north edge, between the two
# regions that the clock trunk feeds
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set north_control {clk reg_clk rst_n reg_rst_n test_mode scan_en}
set middle_tracks [tracks $m5 [expr {$middle - 2 * $dbu}] [expr {$middle + 2 * $dbu}] 8]
foreach {name x} [spread $north_control $middle_tracks] {
  place_pin $name $m5 north $x
}

# Top scan chains and the register port on M5 above the east region
set top_scan {}
for {set chain 8} {$chain < 12} {incr chain} {
  lappend top_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set register_port [concat $top_scan [port_names axi_*]]
set east_north_tracks [tracks $m5 [expr {$east_start + $dbu}] [expr {[$die xMax] - $dbu}] 4]
foreach {name x} [spread $register_port $east_north_tracks] {
  place_pin $name $m5 north $x
}
puts "Pins: [llength $register_port] register port and top scan pins above the east region"

# Fail on ports left without a pin
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 933 "Port [$bterm getName] has no pin."
  }
}
