# Feedthrough repeaters

set block [ord::get_db_block]
set core [$block getCoreArea]
set master [[ord::get_db] findMaster $::env(PART_FEED_BUFFER)]

# The instance that drives a net, or an empty string
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Remove buffers and inverters that drive nothing, and those that only they fed
proc remove_dead_repeaters {inst} {
  while {$inst ne "" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    set inst [net_driver $input]
  }
}

# Place a cell with its centre at a pin's centre, pulled into the core by a margin
proc place_at_pin {inst bterm} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set master [$inst getMaster]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin - [$master getWidth], [$box xMin]))}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Replace each feedthrough's repeaters by two strong buffers, one at the input pin and one midway,
# each driving half the wire across the partition. With a third buffer at the output pin, one more
# cell delay would not fit the 70 ps that the port delays leave; with one buffer alone, the wire's
# delay grows with the square of its length. A tap buffer beside the pin takes the input's other
# loads, so that the pin's own net stays short; that net is kept from repairs, and hold buffers for
# the registers behind the tap go behind it. The old output side is removed.
set tap_master [[ord::get_db] findMaster $::env(PART_FEED_TAP_BUFFER)]
set count 0
foreach bterm [$block getBTerms] {
  set out_name [$bterm getName]
  if {![regexp {^(broadcast|notify)_out_} $out_name]} continue
  set in_bterm [$block findBTerm [regsub {_out_} $out_name {_in_}]]
  set out_net [$bterm getNet]
  set in_net [$in_bterm getNet]

  set suffix [string map {[ _ ] {}} [regsub {^(broadcast|notify)_out_} $out_name {\1_}]]
  if {$out_net eq $in_net} {
    set out_net [odb::dbNet_create $block "feed_out_$suffix"]
    $bterm connect $out_net
  } else {
    set old_driver [net_driver $out_net]
    if {$old_driver ne ""} {
      [$old_driver findITerm Y] disconnect
      remove_dead_repeaters $old_driver
    }
  }
  set middle_net [odb::dbNet_create $block "feed_middle_$suffix"]
  set first [odb::dbInst_create $block $master "feed_buffer_in_$suffix"]
  set second [odb::dbInst_create $block $master "feed_buffer_middle_$suffix"]
  [$first findITerm A] connect $in_net
  [$first findITerm Y] connect $middle_net
  [$second findITerm A] connect $middle_net
  [$second findITerm Y] connect $out_net
  place_at_pin $first $in_bterm
  set others {}
  foreach iterm [$in_net getITerms] {
    if {[$iterm getInst] ne $first} {
      lappend others $iterm
    }
  }
  if {[llength $others]} {
    set tap_net [odb::dbNet_create $block "feed_tap_$suffix"]
    foreach iterm $others {
      $iterm connect $tap_net
    }
    set tap [odb::dbInst_create $block $tap_master "feed_tap_buffer_$suffix"]
    [$tap findITerm A] connect $in_net
    [$tap findITerm Y] connect $tap_net
    place_at_pin $tap $in_bterm
  }
  $second setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [lindex [$first getLocation] 1]
  $second setPlacementStatus PLACED
  foreach object [list $first $second $in_net $middle_net $out_net] {
    $object setDoNotTouch 1
  }
  incr count
}
global_connect
puts "Feedthroughs: $count rebuilt as two [$master getName], at the input pin and midway"
