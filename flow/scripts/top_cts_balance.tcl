# Top clock balance and timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions {u_part0 u_part1 u_part2 u_part3}

# Rising-edge clock arrival at a pin in one corner, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 970 "No rising clock arrival at $pin in the $corner corner."
  }
  return [expr {($early + $late) / 2}]
}

# Rising clock slew at a pin in one corner, midway between early and late
proc clock_slew {pin corner} {
  with_output_to_variable text {report_slews -scenes $corner $pin}
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 974 "No rising slew at $pin in the $corner corner."
  }
  return [expr {($early + $late) / 2}]
}

# Clock tree delay inside the partition, from its timing view of a corner: the rising early and
# late clock tree paths of its clock pin, each a table over the pin's slew or a single value
proc insertion_tables {corner} {
  if {[info exists ::top_insertion_tables($corner)]} {
    return $::top_insertion_tables($corner)
  }
  set view $::env(TOP_VIEWS)/$::env(TOP_PARTITION)_$corner.lib
  set handle [open $view]
  set text [read $handle]
  close $handle
  set templates [dict create]
  foreach {match name index} [regexp -all -inline \
      {lu_table_template\((\w+)\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set tables [dict create]
  foreach {match side template values} [regexp -all -inline \
      {timing_type : (min|max)_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $text] {
    set index [expr {$template eq "scalar" ? {0} : [dict get $templates $template]}]
    dict set tables $side [list $index [split $values ,]]
  }
  if {[dict size $tables] != 2} {
    utl::error FLW 973 "No early and late clock tree path of the clock pin in $view."
  }
  set ::top_insertion_tables($corner) $tables
  return $tables
}

proc interpolate {index values x} {
  if {[llength $index] == 1 || $x <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    if {$x <= [lindex $index $i] || $i == [llength $index] - 1} break
  }
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc partition_insertion {pin corner} {
  set slew [clock_slew $pin $corner]
  set total 0.0
  dict for {side table} [insertion_tables $corner] {
    set total [expr {$total + [interpolate {*}$table $slew]}]
  }
  return [expr {$total / 2}]
}

# Find the tree's leaf buffers of clk, those that drive its registers' clock pins
set clk_register_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![get_property [$pin instance] is_macro]} {
    dict set clk_register_pins [get_full_name $pin] 1
  }
}
set leaves {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  foreach load [[$output getNet] getITerms] {
    if {[dict exists $clk_register_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]} {
      lappend leaves $inst
      break
    }
  }
}
if {![llength $leaves]} {
  utl::error FLW 971 "The clock tree of clk has no leaf buffers."
}

# Give each SRAM a buffer of its own on the tree of the nearest leaf buffer, so that no leaf is
# loaded with its pin. The buffer hangs the given number of levels above the leaf, within the
# region's tree: the SRAMs want 50 ps of hold on every input, and a clock a level or two ahead of
# the registers' gives it without a chain of hold buffers on each input, while the read data gets
# that much more of the cycle.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set master [[ord::get_db] findMaster $::env(TOP_TAP_CELL)]
foreach sram_name $::top_sram_clocks {
  set pin [[$block findInst $sram_name] findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  for {set level 0} {$level < $::env(TOP_SRAM_CLOCK_LEVELS)} {incr level} {
    set driver [driver_of $feed]
    if {$driver eq "NULL" || [regexp {^(reg_)?clk_tap_} [$driver getName]]} break
    set feed [[$driver findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$sram_name"]
  set net [odb::dbNet_create $block "sram_clock_$sram_name"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$pin_x - [$master getWidth] / 2}] [expr {$pin_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells [$buffer getName]]
  puts [format "Balance: %s clocked from %s, %d levels above the leaf %.1f um from its pin" $sram_name \
    [$feed getName] $level [expr {double($best) / $dbu}]]
}
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Group the register clock pins of a clock by region as the trunk did, at most a sample of each
proc region_pins {clock sample} {
  set groups [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    dict lappend groups [region_of [get_full_name [$pin instance]]] [get_full_name $pin]
  }
  dict for {region pins} $groups {
    set step [expr {max(1, [llength $pins] / $sample)}]
    set picked {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
      lappend picked [lindex $pins $index]
    }
    dict set groups $region $picked
  }
  return $groups
}

# The trunk buffers in front of a group, where its delay is added
proc trunk_nodes {patterns} {
  set nodes {}
  foreach pattern $patterns {
    set found ""
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $pattern [$inst getName]]} {
        set found $inst
        break
      }
    }
    if {$found eq ""} {
      utl::error FLW 972 "No trunk buffer matches $pattern."
    }
    lappend nodes $found
  }
  return $nodes
}

# Mean clock latency of a group, and for the lead group that of its earliest register, which the
# port skew limit bounds
proc group_latency {name pins inside corner} {
  set latencies [lmap pin $pins {expr {[clock_arrival $pin $corner] + ($inside ? [partition_insertion $pin $corner] : 0.0)}}]
  if {$name eq "lead"} {
    return [tcl::mathfunc::min {*}$latencies]
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

proc report_groups {groups label} {
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    set line [format "Balance: %-8s %-5s" $label $corner]
    foreach {name pins nodes inside} $groups {
      append line [format " %s %.1f" $name [group_latency $name $pins $inside $corner]]
    }
    puts $line
  }
}

# Add a delay buffer before a trunk buffer and keep it. The buffer and the net into it are lifted
# from dont_touch for the insertion and kept again.
proc add_delay {node cell name} {
  lassign [$node getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set feed [get_nets [[[$node findITerm A] getNet] getName]]
  set node_cell [get_cells [$node getName]]
  unset_dont_touch $feed
  unset_dont_touch $node_cell
  set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins [$node getName]/A] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net]
  set_dont_touch $feed
  set_dont_touch $node_cell
  set_dont_touch $inst
  set_dont_touch [get_nets -of_objects [get_pins [get_full_name $inst]/Y]]
  return [[ord::get_db_block] findInst [get_full_name $inst]]
}

# Distance from the aim at which a group ends with the given delay cells before each of its trunk
# buffers, which are taken out again
proc delay_miss {nodes cells name pins inside corner target} {
  set insts {}
  foreach cell $cells {
    foreach node $nodes {
      lappend insts [add_delay $node $cell clk_delay_$name]
    }
  }
  estimate_parasitics -placement
  set miss [expr {abs([group_latency $name $pins $inside $corner] - $target)}]
  foreach inst [lreverse $insts] {
    remove_delay $inst
  }
  estimate_parasitics -placement
  return $miss
}

# Take a delay buffer out again, lifting its loads and nets from dont_touch while they are rewired
proc remove_delay {inst} {
  set input [get_nets [[[$inst findITerm A] getNet] getName]]
  set output [[$inst findITerm Y] getNet]
  unset_dont_touch $input
  unset_dont_touch [get_nets [$output getName]]
  unset_dont_touch [get_cells [$inst getName]]
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} continue
    set load_cell [get_cells [$load getName]]
    unset_dont_touch $load_cell
    $iterm disconnect
    $iterm connect [[ord::get_db_block] findNet [get_full_name $input]]
    set_dont_touch $load_cell
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  set_dont_touch $input
}

# Groups: name, sampled clock pins, the trunk buffers before them, and whether the partitions' own
# clock tree delay counts. The partitions take their delay at each of their four taps alike, below
# the pairs that also feed the regions. The lead group takes every clock pin, as its earliest one
# counts.
set sample $::env(TOP_BALANCE_SAMPLE)
set clk_regions [region_pins clk $sample]
set register_regions [region_pins reg_clk $sample]
set groups [list \
  partitions [lmap name $partitions {string cat $name /clk}] \
    [trunk_nodes [lmap name $partitions {string cat clk_tap_ $name *}]] 1 \
  west [dict get $clk_regions west] [trunk_nodes clk_trunk_west_feed*] 0 \
  lead [dict get [region_pins clk [llength [all_registers -clock clk]]] lead] [trunk_nodes clk_trunk_lead_feed*] 0 \
  east [dict get $clk_regions east] [trunk_nodes clk_trunk_east_feed*] 0 \
  middle [dict get $clk_regions middle] [trunk_nodes clk_tap_middle*] 0 \
  register_east [dict get $register_regions east] [trunk_nodes reg_clk_trunk_east_feed*] 0 \
  register_middle [dict get $register_regions middle] [trunk_nodes reg_clk_tap_middle*] 0]
report_groups $groups before

# Delay the early groups towards the latest one at the balance corner, which sets the aim once.
# The lead group aims the lead time ahead of the others. Each round tries the delay steps at each
# trunk buffer of the group furthest short of its aim, and keeps the step that ends nearest the
# aim, as long as that is nearer than the group stood.
set corner $::env(TOP_BALANCE_CORNER)
set tolerance $::env(TOP_BALANCE_TOLERANCE)
proc lead_time {name} {
  return [expr {$name eq "lead" ? $::env(TOP_LEAD_TIME) : 0.0}]
}
set aim 0.0
foreach {name pins nodes inside} $groups {
  set aim [expr {max($aim, [group_latency $name $pins $inside $corner] + [lead_time $name])}]
}

# Steps of one delay cell and of two in a row, since one cell alone can step further than the
# lead time leaves. A pair is taken only where it ends nearer the aim than every single cell.
set delays [lmap cell $::env(TOP_DELAY_CELLS) {list $cell}]
foreach first $::env(TOP_DELAY_CELLS) {
  foreach second [lrange $::env(TOP_DELAY_CELLS) [lsearch $::env(TOP_DELAY_CELLS) $first] end] {
    lappend delays [list $first $second]
  }
}
set done {}
set added 0
for {set round 0} {$round < $::env(TOP_BALANCE_ROUNDS)} {incr round} {
  set earliest ""
  foreach {name pins nodes inside} $groups {
    set short [expr {$aim - [lead_time $name] - [group_latency $name $pins $inside $corner]}]
    if {$name ni $done && $short > $tolerance && ($earliest eq "" || $short > $most_short)} {
      set earliest $name
      set most_short $short
      set group [list $pins $nodes $inside]
    }
  }
  if {$earliest eq ""} break
  lassign $group pins nodes inside
  set target [expr {$aim - [lead_time $earliest]}]
  set lowest [expr {$target - $most_short}]
  set best ""
  foreach cells $delays {
    set miss [delay_miss $nodes $cells $earliest $pins $inside $corner $target]
    if {$best eq "" || $miss < $best_miss - 0.5} {
      set best $cells
      set best_miss $miss
    }
  }
  if {$best_miss >= $most_short} {
    lappend done $earliest
    puts [format "Balance: %s stays %.1f ps short of %.1f" $earliest $most_short $target]
    continue
  }
  foreach cell $best {
    foreach node $nodes {
      add_delay $node $cell clk_delay_$earliest
    }
  }
  estimate_parasitics -placement
  incr added [expr {[llength $nodes] * [llength $best]}]
  puts [format "Balance: %s %.1f to %.1f ps by %s, aim %.1f" $earliest $lowest \
    [group_latency $earliest $pins $inside $corner] [join $best " and "] $target]
}

# Mean clock arrival of a clock's registers at a corner, midway between early and late
proc register_mean {clock corner} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      lappend arrivals [clock_arrival $pin $corner]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Trim a group of one trunk buffer that stays beyond the tolerance by the size of one of the
# delay buffers before it, since a delay cell steps by 18 ps or more. The lead group is trimmed
# whenever it can come nearer, to the lead time ahead of the registers' mean, which is what the
# port skew limit counts from.
proc swap_cell {inst cell} {
  set inst_cell [get_cells [$inst getName]]
  unset_dont_touch $inst_cell
  $inst swapMaster [[ord::get_db] findMaster $cell]
  set_dont_touch $inst_cell
}
set mean [register_mean clk $corner]
foreach {name pins nodes inside} $groups {
  set target [expr {$name eq "lead" ? $mean - [lead_time $name] : $aim}]
  set best_miss [expr {abs([group_latency $name $pins $inside $corner] - $target)}]
  if {[llength $nodes] != 1 || ($name ne "lead" && $best_miss <= $tolerance)} continue
  set chain {}
  set driver [driver_of [[[lindex $nodes 0] findITerm A] getNet]]
  while {$driver ne "NULL" && [string match clk_delay_* [$driver getName]]} {
    lappend chain $driver
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  set best {}
  foreach inst $chain {
    set start [[$inst getMaster] getName]
    foreach cell $::env(TOP_TRIM_CELLS) {
      if {$cell eq $start} continue
      swap_cell $inst $cell
      estimate_parasitics -placement
      set miss [expr {abs([group_latency $name $pins $inside $corner] - $target)}]
      if {$miss < $best_miss} {
        set best [list $inst $cell $start]
        set best_miss $miss
      }
    }
    swap_cell $inst $start
  }
  if {[llength $best]} {
    lassign $best inst cell start
    swap_cell $inst $cell
    puts [format "Balance: %s trimmed, %s from %s to %s, %.1f ps from its aim %.1f" $name [$inst getName] $start $cell \
      $best_miss $target]
  }
  estimate_parasitics -placement
}
report_groups $groups after
puts "Balance: $added delay buffers added"

# Delay the registers that the tree clocks far ahead of their clock's mean, a buffer before them
# on their leaf net, so that every register on a port path stays within the port skew limit. The
# lead registers stand ahead by design and have a wider window of their own.
set raised 0
foreach clock {clk reg_clk} {
  for {set round 0} {$round < 3} {incr round} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[get_property [$pin instance] is_macro]} continue
      lappend arrivals [list $pin [clock_arrival $pin $corner]]
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
    set early [dict create]
    foreach entry $arrivals {
      lassign $entry pin arrival
      set window $::env(TOP_SINK_WINDOW)
      if {[dict exists $::top_lead_cells [get_full_name [$pin instance]]]} {
        set window $::env(TOP_LEAD_WINDOW)
      }
      if {$arrival < $mean - $window} {
        dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    if {![dict size $early]} break
    dict for {net_name pins} $early {
      set name clk_raise_[incr raised]
      set inst [insert_buffer -buffer_cell [lindex $::env(TOP_DELAY_CELLS) 0] -load_pins $pins \
        -buffer_name $name -net_name ${name}_net]
      set_dont_touch $inst
    }
    estimate_parasitics -placement
    puts [format "Balance: %s round %d, %d registers beyond their window ahead of the mean %.1f ps on %d leaf nets delayed" \
      $clock $round [llength [concat {*}[dict values $early]]] $mean [dict size $early]]
  }
}

# Order the top's scan chains by clock branch, now that the tree stands, so that consecutive
# flops share a leaf wherever they can; the moved scan output drivers are legalized with the
# repair. The core clock's tree comes first, the register clock's after it.
source $::env(TOP_HOOKS)/scan_order.tcl
set chains {}
for {set chain 0} {$chain < $::env(TOP_SCAN_CHAINS)} {incr chain} {
  set port [expr {$::env(TOP_SCAN_FIRST_CHAIN) + $chain}]
  lappend chains [list "scan_in\[$port\]" "scan_out_driver_$port"]
}
scan_order_by_clock $chains {clk reg_clk}

# Read the constraints again with the tree built, so that port delays count from the registers'
# mean clock arrival, then repair setup and hold at both corners and legalize the new cells
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# Leave scan_en and test_mode free from here on, as sign-off's shift mode sets scan_en to 1: hold
# repair then mends the scan paths, which the functional case analysis would hide. Their setup
# in functional mode is not judged, as the two stay constant there.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement
source $::env(TOP_HOOKS)/top_summary.tcl
top_timing_summary "Clock tree: built"

# Hold the partitions' notify inputs to their minimum input delay, with a margin for the routes
source $::env(TOP_HOOKS)/top_notify_hold.tcl
hold_notify_inputs $::env(TOP_NOTIFY_MARGIN) notify_delay 1

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_groups $groups repaired
top_timing_summary "Clock tree: repaired"
