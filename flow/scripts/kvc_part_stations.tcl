# Station rows

# Place each append and stream bit in the row of its pins. A bit's west and east pins stand at the
# same height on their own M6 track, so a station whose cells share that row crosses the banks on
# that track alone. Left where global placement puts them, the stations sat at other heights, and
# the router led a few hundred of their wires around the busy M6 tracks, up to 300 um for 85.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Row segments by height: the banks split the rows beside them into the two access channels
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}

# The row segments that contain height y
proc station_segments {segments y} {
  dict for {bottom list} $segments {
    set top [lindex $list 0 2]
    if {$y >= $bottom && $y < $top} {
      return [list $bottom [lsort -integer -index 0 $list]]
    }
  }
  return {}
}

# The cell on the only load of a net, or an empty string
proc station_single_load {net} {
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1} {
    return ""
  }
  return [[lindex $loads 0] getInst]
}

# The output net of a cell with one output
proc station_output_net {inst} {
  set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  if {[llength $outputs] != 1} {
    return "NULL"
  }
  return [[lindex $outputs 0] getNet]
}

# The driver of a net through a cell's single signal input, or an empty string
proc station_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc station_input_net {inst} {
  set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]} }]
  if {[llength $inputs] != 1} {
    return "NULL"
  }
  return [[lindex $inputs 0] getNet]
}
proc station_is_register {inst} {
  string match {SDF*} [[$inst getMaster] getName]
}

# Move a cell into the row at y, its x clamped into the nearest segment of that row
proc station_move {inst bottom list x} {
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach segment $list {
    lassign $segment left right
    set clamped [expr {max($left, min($right - $width, $x))}]
    if {$best eq "" || abs($clamped - $x) < abs([lindex $best 0] - $x)} {
      set best [list $clamped]
    }
  }
  $inst setLocation [lindex $best 0] $bottom
  $inst setPlacementStatus PLACED
}

# Walk each bit from its west pin to its register and from its register to its east pin
set moved 0
set bits 0
foreach {bus_in bus_out} {append_in append_out stream_in stream_out} {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match "${bus_in}_*" $name]} continue
    set partner [$block findBTerm [string map [list $bus_in $bus_out] $name]]
    if {$partner eq "NULL"} {
      utl::error FLW 940 "No east pin for $name."
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set found [station_segments $segments [$pin_box yCenter]]
    if {$found eq ""} {
      utl::error FLW 941 "No row at the height of $name."
    }
    lassign $found bottom list
    incr bits

    # West part: the input buffer at the west end of the row, the rest of the path in place
    set net [$bterm getNet]
    for {set step 0} {$step < 6} {incr step} {
      set inst [station_single_load $net]
      if {$inst eq ""} break
      set x [expr {$step == 0 ? [lindex $list 0 0] : [[$inst getBBox] xMin]}]
      station_move $inst $bottom $list $x
      incr moved
      if {[station_is_register $inst]} break
      set net [station_output_net $inst]
      if {$net eq "NULL"} break
    }

    # East part: the output buffer at the east end of the row, back to the register
    set net [$partner getNet]
    for {set step 0} {$step < 6} {incr step} {
      set inst [station_driver $net]
      if {$inst eq ""} break
      set x [expr {$step == 0 ? [lindex $list end 1] : [[$inst getBBox] xMin]}]
      station_move $inst $bottom $list $x
      incr moved
      if {[station_is_register $inst]} break
      set net [station_input_net $inst]
      if {$net eq "NULL"} break
    }
  }
}
if {$bits == 0} {
  utl::error FLW 942 "No append or stream pins found."
}
puts "Stations: $moved cells of $bits bits moved into the rows of their pins"
