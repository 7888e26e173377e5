# Bus plan against the layout

set failures 0
proc verdict {name ok detail} {
  global failures
  puts [format "check %-26s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
  flush stdout
  if {!$ok} {
    incr failures
  }
}

proc stop {message} {
  puts "check_bus_plan: $message"
  puts "check_bus_plan: FAIL"
  exit 1
}

foreach name {PART_NAME TOP_NAME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set part_name $::env(PART_NAME)
set top_name $::env(TOP_NAME)
foreach name {TECH_LEF CELL_LEFS PART_ABSTRACT PART_DEF TOP_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  foreach file $::env($name) {
    if {![file readable $file]} {
      stop "no file [string map [list [pwd]/ {}] $file] ($name)"
    }
  }
}

# Load each level into a database of its own
proc load_layout {lefs def} {
  set db [odb::dbDatabase_create]
  odb::read_lef $db $::env(TECH_LEF)
  foreach lef $lefs {
    odb::read_lef $db $lef
  }
  if {[odb::read_def [$db getTech] $def] eq "NULL"} {
    stop "cannot read $def"
  }
  return [[$db getChip] getBlock]
}
set part [load_layout $::env(CELL_LEFS) $::env(PART_DEF)]
set top [load_layout [concat $::env(CELL_LEFS) $::env(PART_ABSTRACT)] $::env(TOP_DEF)]
foreach block [list $part $top] name [list $part_name $top_name] file [list $::env(PART_DEF) $::env(TOP_DEF)] {
  if {[$block getName] ne $name} {
    stop "[file tail $file] is the layout of [$block getName], not $name"
  }
}
set dbu [$part getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
puts "check_bus_plan: partition [file tail $::env(PART_DEF)], top [file tail $::env(TOP_DEF)]"

# Sort instances into kinds. Registers and clock gates end a cone, and so do the pins of macros
# and partitions.
proc kind {inst} {
  global part_name
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq $part_name} {
    return partition
  }
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $name]} {
    return register
  }
  if {[regexp {^TIE(HI|LO)} $name]} {
    return constant
  }
  return logic
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {$direction eq "output" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Follow a net forward through logic to the nearest registers, macros, partitions and ports.
# Each end is {kind instance-or-port pin}.
proc fan_out {net} {
  set ends {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[dict size $seen] > 2000} {
      return [list [list overflow "" ""]]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list port [$bterm getName] ""]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [kind $inst]
      if {$kind eq "logic"} {
        foreach output [signal_iterms $inst output] {
          lappend queue [$output getNet]
        }
      } else {
        lappend ends [list $kind $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  return $ends
}

# Follow a net backward through logic to its nearest sources
proc fan_in {net} {
  set sources {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      lappend sources [list open "" ""]
      continue
    }
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[dict size $seen] > 2000} {
      return [list [list overflow "" ""]]
    }
    set driven 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend sources [list port [$bterm getName] ""]
        set driven 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driven 1
      set inst [$iterm getInst]
      set kind [kind $inst]
      if {$kind eq "logic"} {
        foreach input [signal_iterms $inst input] {
          lappend queue [$input getNet]
        }
      } else {
        lappend sources [list $kind $inst [[$iterm getMTerm] getName]]
      }
    }
    if {!$driven} {
      lappend sources [list undriven [$net getName] ""]
    }
  }
  return $sources
}

proc describe {ends} {
  set words {}
  foreach end [lrange $ends 0 2] {
    lassign $end kind object pin
    if {$kind in {port undriven open overflow}} {
      lappend words "$kind $object"
    } else {
      lappend words "$kind [$object getName]/$pin"
    }
  }
  if {[llength $ends] > 3} {
    lappend words "[expr {[llength $ends] - 3}] more"
  }
  return "\[[join $words {, }]\]"
}

# List the bus bits by their input ports on the partition
set buses {append stream broadcast notify}
set fields [dict create]
foreach bus $buses {
  dict set fields $bus {}
}
foreach bterm [$part getBTerms] {
  if {[regexp {^(append|stream|broadcast|notify)_in_(.+)$} [$bterm getName] -> bus field]} {
    dict lappend fields $bus $field
  }
}
foreach bus $buses {
  dict set fields $bus [lsort -dictionary [dict get $fields $bus]]
}
set widths [lmap bus $buses { llength [dict get $fields $bus] }]
puts "check_bus_plan: bus widths at the partition: [join [lmap bus $buses width $widths { string cat $bus " " $width }] {, }]"
verdict bus_widths [expr {$widths eq {515 769 288 6}}] "append, stream, broadcast, notify: $widths (planned 515 769 288 6)"

# Find one station register between each append and stream pin pair of the partition
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
}
set station_faults {}
foreach bus {append stream} {
  set stations [dict create]
  foreach field [dict get $fields $bus] {
    set sources [fan_in [port_net $part ${bus}_out_$field]]
    set ends [fan_out [port_net $part ${bus}_in_$field]]
    lassign [lindex $sources 0] kind station
    if {[llength $sources] != 1 || $kind ne "register"} {
      lappend station_faults "${bus}_out_$field from [describe $sources]"
      continue
    }
    if {[lsearch -exact $ends [list register $station D]] < 0} {
      lappend station_faults "${bus}_in_$field does not reach the D pin of [$station getName]"
    }
    if {[lsearch -index 0 $ends port] >= 0} {
      lappend station_faults "${bus}_in_$field reaches an output port around its station"
    }
    dict set stations [$station getName] 1
  }
  puts "check_bus_plan: partition $bus: [dict size $stations] station registers for [llength [dict get $fields $bus]] bits"
  if {[dict size $stations] != [llength [dict get $fields $bus]]} {
    lappend station_faults "$bus: [dict size $stations] station registers for [llength [dict get $fields $bus]] bits"
  }
}
verdict partition_stations [expr {[llength $station_faults] == 0}] \
  "[llength $station_faults] faults [lrange $station_faults 0 3]"

# Check that broadcast and notify pass the partition as feedthroughs, and that the partition
# captures the read, write and coefficient fields of the broadcast and nothing else
set feedthrough_faults {}
set captured [dict create]
foreach bus {broadcast notify} {
  foreach field [dict get $fields $bus] {
    set sources [fan_in [port_net $part ${bus}_out_$field]]
    if {$sources ne [list [list port ${bus}_in_$field ""]]} {
      lappend feedthrough_faults "${bus}_out_$field from [describe $sources]"
    }
    set ends [fan_out [port_net $part ${bus}_in_$field]]
    if {[lsearch -exact $ends [list port ${bus}_out_$field ""]] < 0} {
      lappend feedthrough_faults "${bus}_in_$field does not reach ${bus}_out_$field"
    }
    set registers [lsearch -all -inline -index 0 $ends register]
    set others [lsearch -all -inline -index 0 -not -regexp $ends {^(register|port)$}]
    if {[llength $others]} {
      lappend feedthrough_faults "${bus}_in_$field reaches [describe $others]"
    }
    set capture [expr {$bus eq "broadcast" && ![string match rel_* $field] && ![string match coef_index* $field]}]
    set on_data [lsearch -all -inline -index 2 $registers D]
    set on_gates [lsearch -all -inline -index 2 $registers ENA]
    if {$capture && [llength $on_data] + [llength $on_gates] == 0} {
      lappend feedthrough_faults "${bus}_in_$field is not captured"
    }
    if {!$capture && [llength $registers]} {
      lappend feedthrough_faults "${bus}_in_$field reaches [describe $registers]"
    }
    regsub {\[[0-9]+\]$} $field {} group
    dict lappend captured "$bus $group" "[llength $on_data] registers and [llength $on_gates] clock gate enables"
  }
}
foreach group [dict keys $captured] {
  puts "check_bus_plan: partition $group: each bit to [join [lsort -unique [dict get $captured $group]] { or }]"
}
verdict partition_feedthroughs [expr {[llength $feedthrough_faults] == 0}] \
  "[llength $feedthrough_faults] faults [lrange $feedthrough_faults 0 3]"

# Find the partitions in one row, u_part3 west-most
set partitions {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq $part_name} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set order [lmap entry [lsort -integer -index 0 $partitions] { [lindex $entry 1] getName }]
verdict partition_row [expr {$order eq {u_part3 u_part2 u_part1 u_part0}}] "west to east: $order"
if {$order ne {u_part3 u_part2 u_part1 u_part0}} {
  stop "the partitions are not in the planned row"
}
foreach name $order {
  set instance($name) [$top findInst $name]
}
set west_edge [[$instance(u_part3) getBBox] xMin]
set east_edge [[$instance(u_part0) getBBox] xMax]
proc region {inst} {
  global west_edge east_edge
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  return [expr {$x < $west_edge ? "west" : $x > $east_edge ? "east" : "channel"}]
}
proc pin_net {partition pin} {
  global instance
  set iterm [$instance($partition) findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# Accept a single register in a region as the only source
proc single_register {sources region} {
  if {[llength $sources] != 1} {
    return 0
  }
  lassign [lindex $sources 0] kind inst
  return [expr {$kind eq "register" && [region $inst] eq $region}]
}

# Accept registers and macros only, all in a region
proc registers_in {ends region} {
  if {[llength $ends] == 0} {
    return 0
  }
  foreach end $ends {
    lassign $end kind inst
    if {$kind ni {register macro} || [region $inst] ne $region} {
      return 0
    }
  }
  return 1
}

# Check one link a bit between neighbouring partitions, with nothing else on it
proc link_faults {bus field from_partition to_partition} {
  set out_pin ${bus}_out_$field
  set in_pin ${bus}_in_$field
  set faults {}
  set sources [fan_in [pin_net $to_partition $in_pin]]
  lassign [lindex $sources 0] kind inst pin
  if {[llength $sources] != 1 || $kind ne "partition" || [$inst getName] ne $from_partition || $pin ne $out_pin} {
    lappend faults "$to_partition/$in_pin from [describe $sources]"
  }
  set ends [fan_out [pin_net $from_partition $out_pin]]
  lassign [lindex $ends 0] kind inst pin
  if {[llength $ends] != 1 || $kind ne "partition" || [$inst getName] ne $to_partition || $pin ne $in_pin} {
    lappend faults "$from_partition/$out_pin to [describe $ends]"
  }
  return $faults
}

set west_to_east {u_part3 u_part2 u_part1 u_part0}
set east_to_west {u_part0 u_part1 u_part2 u_part3}
foreach bus $buses {
  set top_faults($bus) {}
  set bus_registers($bus) [dict create]
}

# Trace the append bus: ingress station in the west region, the partitions, then the east region
foreach field [dict get $fields append] {
  set sources [fan_in [pin_net u_part3 append_in_$field]]
  if {![single_register $sources west]} {
    lappend top_faults(append) "u_part3/append_in_$field from [describe $sources], not one west register"
  } else {
    dict set bus_registers(append) [[lindex $sources 0 1] getName] 1
  }
  foreach from [lrange $west_to_east 0 2] to [lrange $west_to_east 1 3] {
    lappend top_faults(append) {*}[link_faults append $field $from $to]
  }
  set ends [fan_out [pin_net u_part0 append_out_$field]]
  if {![registers_in $ends east]} {
    lappend top_faults(append) "u_part0/append_out_$field to [describe $ends], not the east region"
  }
}

# Trace the stream: u_part3's input tied low, the partitions, then the east output register on the
# port of the same bit
foreach field [dict get $fields stream] {
  set sources [fan_in [pin_net u_part3 stream_in_$field]]
  lassign [lindex $sources 0] kind inst
  if {[llength $sources] != 1 || $kind ne "constant" || ![string match TIELO* [[$inst getMaster] getName]]} {
    lappend top_faults(stream) "u_part3/stream_in_$field from [describe $sources], not tied low"
  }
  foreach from [lrange $west_to_east 0 2] to [lrange $west_to_east 1 3] {
    lappend top_faults(stream) {*}[link_faults stream $field $from $to]
  }
  set ends [fan_out [pin_net u_part0 stream_out_$field]]

  # Skip the valid bit at the east edge, because the output assembly takes each beat's validity
  # from its own beat descriptor; the bus plan leaves u_part0's stream_out_valid open
  if {$field eq "valid"} {
    if {[llength $ends]} {
      lappend top_faults(stream) "u_part0/stream_out_valid drives [describe $ends], planned open"
    }
    continue
  }
  regsub {^data} $field {str_data} port
  regsub {^valid$} $port {str_valid} port
  if {![registers_in $ends east] || [lsearch -index 2 -not $ends D] >= 0} {
    lappend top_faults(stream) "u_part0/stream_out_$field to [describe $ends], not east registers"
    continue
  }
  foreach end $ends {
    set output [lindex [signal_iterms [lindex $end 1] output] 0]
    set after [fan_out [$output getNet]]
    if {[lsearch -exact $after [list port $port ""]] < 0} {
      lappend top_faults(stream) "[[lindex $end 1] getName] does not drive $port"
    }
    dict set bus_registers(stream) [[lindex $end 1] getName] 1
  }
}

# Trace the broadcast: launch register in the east region, feedthroughs, releases to the west region
foreach field [dict get $fields broadcast] {
  set sources [fan_in [pin_net u_part0 broadcast_in_$field]]
  if {![single_register $sources east]} {
    lappend top_faults(broadcast) "u_part0/broadcast_in_$field from [describe $sources], not one east register"
  } else {
    dict set bus_registers(broadcast) [[lindex $sources 0 1] getName] 1
  }
  foreach from [lrange $east_to_west 0 2] to [lrange $east_to_west 1 3] {
    lappend top_faults(broadcast) {*}[link_faults broadcast $field $from $to]
  }
  set ends [fan_out [pin_net u_part3 broadcast_out_$field]]
  if {[string match rel_* $field] ? ![registers_in $ends west] : [llength $ends] > 0} {
    lappend top_faults(broadcast) "u_part3/broadcast_out_$field to [describe $ends]"
  }
}

# Trace the notify bus: ingress register in the west, feedthroughs, ring controller register in the east
foreach field [dict get $fields notify] {
  set sources [fan_in [pin_net u_part3 notify_in_$field]]
  if {![single_register $sources west]} {
    lappend top_faults(notify) "u_part3/notify_in_$field from [describe $sources], not one west register"
  } else {
    dict set bus_registers(notify) [[lindex $sources 0 1] getName] 1
  }
  foreach from [lrange $west_to_east 0 2] to [lrange $west_to_east 1 3] {
    lappend top_faults(notify) {*}[link_faults notify $field $from $to]
  }
  set ends [fan_out [pin_net u_part0 notify_out_$field]]
  if {![registers_in $ends east] || [lsearch -index 2 -not $ends D] >= 0} {
    lappend top_faults(notify) "u_part0/notify_out_$field to [describe $ends], not the ring controller's register"
  }
}

# Report the registers on each bit from launch to destination
set chains {
  append    "ingress station, 4 partition stations, east region"
  stream    "4 partition stations, east output register on str_"
  broadcast "east launch register, 4 feedthroughs with a capture register in each partition"
  notify    "west ingress register, 4 feedthroughs, east ring controller register"
}
foreach {bus chain} $chains {
  set bits [llength [dict get $fields $bus]]
  verdict "top_$bus" [expr {[llength $top_faults($bus)] == 0}] \
    "$bits bits: $chain; [dict size $bus_registers($bus)] launch or output registers; [llength $top_faults($bus)] faults [lrange $top_faults($bus) 0 2]"
}

# Check each pin's edge, layer and height on the partition, and the same pin on the abstract
set band_low [[$part getDieArea] yMin]
set band_high [[$part getDieArea] yMax]
set die [$part getDieArea]
foreach inst [$part getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] == [$die yMin]} {
    set band_low [expr {max($band_low, [$box yMax])}]
  }
  if {[$box yMax] == [$die yMax]} {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}
puts "check_bus_plan: south bank row to y = [um $band_low] um, north bank row from y = [um $band_high] um"
set rules {
  append_in     {west M6 north_row}
  append_out    {east M6 north_row}
  stream_in     {west M6 {south_row north_row}}
  stream_out    {east M6 {south_row north_row}}
  broadcast_in  {east M4 band}
  broadcast_out {west M4 band}
  notify_in     {west M4 band}
  notify_out    {east M4 band}
}
set master [[$top findInst u_part0] getMaster]
set pin_faults {}
set abstract_faults {}
set place [dict create]
foreach bterm [$part getBTerms] {
  set name [$bterm getName]
  if {![regexp {^((append|stream|broadcast|notify)_(in|out))_} $name -> prefix]} continue
  set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
  if {[llength $boxes] != 1} {
    lappend pin_faults "$name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
  set span [expr {$y >= $band_high ? "north_row" : $y <= $band_low ? "south_row" : "band"}]
  lassign [dict get $rules $prefix] rule_side rule_layers rule_span
  if {$side ne $rule_side || $layer ni $rule_layers || $span ni $rule_span} {
    lappend pin_faults "$name on $side $layer in the $span"
  }
  dict set place $name [list $layer $y]
  set mterm [$master findMTerm $name]
  set same 0
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq $layer && [$shape xMin] == [$box xMin] && [$shape yMin] == [$box yMin] &&
            [$shape xMax] == [$box xMax] && [$shape yMax] == [$box yMax]} {
          set same 1
        }
      }
    }
  }
  if {!$same} {
    lappend abstract_faults $name
  }
}
set misplaced [dict create]
foreach fault $pin_faults {
  regexp {^(\S+?)(\[[0-9]+\])? (.*)$} $fault -> pin bit where
  dict incr misplaced "$pin $where"
}
dict for {group count} $misplaced {
  puts "check_bus_plan: $count pins $group"
}
verdict pin_edges_layers [expr {[llength $pin_faults] == 0 && [dict size $place] == 2 * [tcl::mathop::+ {*}$widths]}] \
  "[dict size $place] bus pins, [llength $pin_faults] off their planned edge, layer or rows"
verdict abstract_pins [expr {[llength $abstract_faults] == 0}] \
  "[llength $abstract_faults] pins of the top's abstract differ from the partition's layout [lrange $abstract_faults 0 3]"

# Check partner pins: equal height and layer on the partition, facing across every channel
set unequal {}
dict for {name where} $place {
  if {![regsub {_in_} $name {_out_} partner]} continue
  if {![dict exists $place $partner] || [dict get $place $partner] ne $where} {
    lappend unequal $name
  }
}
verdict partner_pins [expr {[llength $unequal] == 0}] "[llength $unequal] pins without a partner at their height and layer [lrange $unequal 0 3]"
set facing {}
foreach bus $buses {
  set pairs [expr {$bus eq "broadcast" ? [list u_part0 u_part1 u_part1 u_part2 u_part2 u_part3] : [list u_part3 u_part2 u_part2 u_part1 u_part1 u_part0]}]
  foreach {from to} $pairs {
    foreach field [dict get $fields $bus] {
      set out_box [[$instance($from) findITerm ${bus}_out_$field] getBBox]
      set in_box [[$instance($to) findITerm ${bus}_in_$field] getBBox]
      if {[$out_box yMin] != [$in_box yMin] || [$out_box yMax] != [$in_box yMax]} {
        lappend facing "$from/${bus}_out_$field"
      }
    }
  }
}
verdict pins_face_across_channels [expr {[llength $facing] == 0}] "[llength $facing] partner pins at different heights across a channel [lrange $facing 0 3]"

if {$failures} {
  puts "check_bus_plan: $failures failed"
  puts "check_bus_plan: FAIL"
  exit 1
}
puts "check_bus_plan: PASS"
