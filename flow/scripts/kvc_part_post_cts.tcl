# Clock tree completion and timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The net that feeds a clock net through buffers alone, up to the clock's own net, or NULL where a
# clock gate stands in the way
proc ungated_root {net root_name} {
  while {[$net getName] ne $root_name} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Find the leaf buffers of the ungated register tree, those that drive register clock pins
set leaves {}
set root_name [lindex $::part_bank_clocks 0 1]
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  set registers 0
  foreach load [[$output getNet] getITerms] {
    if {[regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers && [ungated_root [[$inst findITerm A] getNet] $root_name] ne "NULL"} {
    lappend leaves $inst
  }
}
puts "Clock tree: [llength $leaves] leaf buffers on the ungated tree"
if {![llength $leaves]} {
  utl::error FLW 910 "The clock tree has no ungated leaf buffers."
}

# Hang each spare flop on the ungated leaf buffer nearest to it
foreach name $::part_spare_flops {
  set pin [[$block findInst $name] findITerm CLK]
  set pin_box [$pin getBBox]
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  $pin connect [[$nearest findITerm Y] getNet]
}
puts "Clock tree: [llength $::part_spare_flops] spare flops hung on their nearest leaf buffers"

# Read the constraints again with the tree built, so that port delays count from the registers'
# mean clock arrival
set ::clock_tree_built 1
source $::env(PART_SDC_FILE)
set_propagated_clock [all_clocks]

# Late clock arrival at a pin at the slow corner
proc slow_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late
  return $late
}

# The buffer that drives a net, or an empty string where no buffer does
proc net_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Give each bank a buffer of its own at its pin, and drive these from one trunk buffer amid the
# banks, so that the tree's nets take one buffer's load where the banks join them
set master [[ord::get_db] findMaster $::env(PART_CLOCK_BUFFER)]
set trunk_net [odb::dbNet_create $block bank_clock_trunk]
$trunk_net setSigType CLOCK
set bank_pins {}
set index 0
foreach entry $::part_bank_clocks {
  set pin [[$block findInst [lindex $entry 0]] findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set buffer [odb::dbInst_create $block $master "bank_clock_buffer_$index"]
  set net [odb::dbNet_create $block "bank_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$pin_x - [$master getWidth] / 2}] [expr {$pin_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend bank_pins [lindex $entry 0] $pin_x $pin_y
  incr index
}

# Place the trunk buffer amid the bank pins and feed it, at first, from the net that drives the
# ungated leaf buffer nearest to that place
set sum_x 0
set sum_y 0
foreach {name x y} $bank_pins {
  incr sum_x $x
  incr sum_y $y
}
set trunk_x [expr {$sum_x / $index}]
set trunk_y [expr {$sum_y / $index}]
set nearest ""
foreach leaf $leaves {
  lassign [$leaf getLocation] x y
  set distance [expr {abs($x - $trunk_x) + abs($y - $trunk_y)}]
  if {$nearest eq "" || $distance < $best} {
    set nearest $leaf
    set best $distance
  }
}
set trunk [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PART_CLOCK_TRUNK_BUFFER)] bank_clock_trunk_buffer]
[$trunk findITerm Y] connect $trunk_net
[$trunk findITerm A] connect [[$nearest findITerm A] getNet]
$trunk setLocation $trunk_x $trunk_y
$trunk setPlacementStatus PLACED
global_connect
detailed_placement
estimate_parasitics -placement

# Mean late arrival at the bank pins at the slow corner
foreach pin [get_pins -hierarchical */clk] {
  set timer_pins([get_full_name $pin]) $pin
}
proc bank_arrival {names} {
  upvar timer_pins timer_pins
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [slow_arrival $timer_pins([string map {\\ {}} $name]/clk)]}]
  }
  return [expr {$sum / [llength $names]}]
}

# Move the trunk buffer's input up the ungated tree, a level at a time, while the banks are
# clocked more than 15 ps after the registers' mean arrival. The banks stand at the die's edges,
# far from the leaves, so a leaf's feed clocks them late.
set target [mean_clock_arrival clk slow]
set bank_names [lmap {name x y} $bank_pins { set name }]
set input [$trunk findITerm A]
set arrival [bank_arrival $bank_names]
while {$arrival - $target > 15} {
  set driver [net_buffer [$input getNet]]
  if {$driver eq ""} break
  set feed [$input getNet]
  $input disconnect
  $input connect [[$driver findITerm A] getNet]
  estimate_parasitics -placement
  set earlier [bank_arrival $bank_names]
  if {$target - $earlier > $arrival - $target} {
    $input disconnect
    $input connect $feed
    break
  }
  set arrival $earlier
}
estimate_parasitics -placement
puts [format "Clock tree: banks clocked at %.1f ps on average from %s, registers at %.1f ps, at the slow corner" \
  [bank_arrival $bank_names] [[$input getNet] getName] $target]
foreach name $bank_names {
  puts [format "Clock tree: %s clocked at %.1f ps" $name [slow_arrival $timer_pins([string map {\\ {}} $name]/clk)]]
}

# Order the scan chains by clock branch, now that the tree stands, so that consecutive flops
# share a leaf wherever they can; the moved scan output drivers are legalized with the repair
source [file join [file dirname [info script]] scan_order.tcl]
set chains {}
for {set chain 0} {$chain < $::env(PART_SCAN_CHAINS)} {incr chain} {
  lappend chains [list "scan_in\[$chain\]" "scan_out_driver_$chain"]
}
scan_order_by_clock $chains clk

# Time the feedthrough outputs as sign-off does
source $::env(PART_PORT_VIEW_TCL)

# Repair setup, then hold at both corners, then setup again where hold cells took slack; in one
# call a hold miss on a port path could have setup taken back. The bus inputs' minimum delays
# (the bus plan, section Minimum input delays) leave their paths little hold to repair.
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold
repair_timing_helper -setup

# Legalize the new cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
