# Partition pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set corner_margin [expr {round(0.5 * $dbu)}]

# Find the bank rows and the band between them
set south_top [$die yMin]
set north_bottom [$die yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] == [$die yMin]} {
    set south_top [expr {max($south_top, [$box yMax])}]
  }
  if {[$box yMax] == [$die yMax]} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}

# Tracks of a layer between two coordinates that keep the wide-metal spacing (72 nm) from every
# supply strap, so that the top level can reach each pin straight across the channel.
proc free_tracks {layer low high} {
  set block [ord::get_db_block]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set grid [$block findTrackGrid $layer]
  set coordinates [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set reach [expr {[$layer getWidth] / 2 + 72}]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
        lappend straps [expr {$vertical ? [list [$wire xMin] [$wire xMax]] : [list [$wire yMin] [$wire yMax]]}]
      }
    }
  }
  set free {}
  foreach coordinate $coordinates {
    if {$coordinate < $low || $coordinate > $high} continue
    set clear 1
    foreach strap $straps {
      if {$coordinate + $reach > [lindex $strap 0] && $coordinate - $reach < [lindex $strap 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $coordinate
    }
  }
  return $free
}

# Spread a number of pins evenly over a list of tracks
proc spread {tracks count} {
  if {$count > [llength $tracks]} {
    utl::error FLW 905 "$count pins need more than the [llength $tracks] free tracks."
  }
  set picked {}
  for {set i 0} {$i < $count} {incr i} {
    lappend picked [lindex $tracks [expr {$i * [llength $tracks] / $count}]]
  }
  return $picked
}

# Put one pin, 0.4 um deep, on a die edge and centred on a track
proc place_edge_pin {name layer side coordinate} {
  set block [ord::get_db_block]
  set pin_depth [expr {round(0.4 * [$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 906 "No port $name."
  }
  set half [expr {[$layer getWidth] / 2}]
  switch $side {
    west  { set box [list [$die xMin] [expr {$coordinate - $half}] [expr {[$die xMin] + $pin_depth}] [expr {$coordinate + $half}]] }
    east  { set box [list [expr {[$die xMax] - $pin_depth}] [expr {$coordinate - $half}] [$die xMax] [expr {$coordinate + $half}]] }
    north { set box [list [expr {$coordinate - $half}] [expr {[$die yMax] - $pin_depth}] [expr {$coordinate + $half}] [$die yMax]] }
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$box
  $bpin setPlacementStatus FIRM
}

# Names of the ports that match a pattern, in bit order
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# The port on the far edge that carries the same bus field
proc partner {name} {
  regsub {_in_} $name {_out_} name
  return $name
}

# Append and stream buses: M6 over the bank rows, each half from the band outwards
set m6 [$tech findLayer M6]
set west_buses [concat [port_names stream_in_*] [port_names append_in_*]]
set half [expr {([llength $west_buses] + 1) / 2}]
set south_tracks [lreverse [free_tracks $m6 [expr {[$die yMin] + $corner_margin}] $south_top]]
set north_tracks [free_tracks $m6 $north_bottom [expr {[$die yMax] - $corner_margin}]]
set south_names [lrange $west_buses 0 [expr {$half - 1}]]
set north_names [lrange $west_buses $half end]
foreach names [list $south_names $north_names] tracks [list $south_tracks $north_tracks] {
  foreach name $names y [spread $tracks [llength $names]] {
    place_edge_pin $name $m6 west $y
    place_edge_pin [partner $name] $m6 east $y
  }
}
puts "Pins: [llength $west_buses] append and stream pin pairs on M6, [llength $south_tracks] and [llength $north_tracks] free tracks over the bank rows"

# Notify and broadcast buses: M4 in the band, inputs on the side they come from
set m4 [$tech findLayer M4]
set band_margin [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set band_tracks [free_tracks $m4 [expr {$south_top + $band_margin}] [expr {$north_bottom - $band_margin}]]
set band_pairs {}
foreach name [port_names notify_in_*] {
  lappend band_pairs [list $name west]
}
foreach name [port_names broadcast_in_*] {
  lappend band_pairs [list $name east]
}
foreach pair $band_pairs y [spread $band_tracks [llength $band_pairs]] {
  lassign $pair name side
  place_edge_pin $name $m4 $side $y
  place_edge_pin [partner $name] $m4 [expr {$side eq "west" ? "east" : "west"}] $y
}
puts "Pins: [llength $band_pairs] notify and broadcast pin pairs on M4, [llength $band_tracks] free tracks in the band"

# Clock, reset, test and scan: M5 on the north edge, the clock in the middle
set m5 [$tech findLayer M5]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set north_names [concat [port_names scan_in*] rst_n [port_names part_id*] clk test_mode scan_en [port_names scan_out*]]
set span [expr {round(4 * $dbu)}]
set north_tracks [free_tracks $m5 [expr {$middle - $span}] [expr {$middle + $span}]]
set spacing 4
set first [expr {[llength $north_tracks] / 2 - $spacing * ([llength $north_names] / 2)}]
foreach name $north_names {
  place_edge_pin $name $m5 north [lindex $north_tracks $first]
  incr first $spacing
}
puts "Pins: [llength $north_names] clock, reset, test and scan pins on M5 at the north edge"

# Fail on ports left without a pin
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 907 "Port [$bterm getName] has no pin."
  }
}
