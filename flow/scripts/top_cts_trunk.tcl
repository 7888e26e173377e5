# Top clock trunks

# The project's options of timing repair, for the repair after the tree
source $::env(LAYPNR_REPAIR_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell $::env(TOP_TRUNK_CELL)
set tap_cell $::env(TOP_TAP_CELL)

# Estimate clock wires as M5 instead of the platform's average, which is far more resistive.
set_wire_rc -clock -layer M5

# Take the SRAMs' clock pins off the clock. The tree builder would give them a macro tree of their
# own, clocked apart from the registers that feed them; the post-tree hook hangs them on the tree.
set ::top_sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  lappend ::top_sram_clocks [$inst getName]
  [$inst findITerm clk] disconnect
}
puts "Trunk: [llength $::top_sram_clocks] SRAM clock pins taken off the clock"

# Find the clock gates of the lead inputs: those of clk whose every register captures one of the
# inputs. Each gate and its registers get a feed of their own, which the post-tree hook balances
# ahead of their region, so that the registers meet hold against the inputs' minimum delay of 0
# without a chain of hold buffers on every bit. Registers on clk without a gate stay with their
# region, because the tree builder clocked such ones on the lead tap 30 ps apart from the gated
# branch.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}
set capture [dict create]
foreach pin [get_fanout -from [get_ports $::env(TOP_LEAD_INPUTS)] -endpoints_only] {
  dict set capture [get_full_name [$pin instance]] 1
}
set ::top_lead_cells [dict create]
foreach iterm [[$block findNet clk] getITerms] {
  set gate [$iterm getInst]
  set gated {}
  foreach output [$gate getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK"} {
        lappend gated [plain_name [$load getInst]]
      }
    }
  }
  if {![llength $gated] || [llength [lmap name $gated {if {[dict exists $capture $name]} continue; set name}]]} continue
  dict set ::top_lead_cells [plain_name $gate] 1
  foreach name $gated {
    dict set ::top_lead_cells $name 1
  }
  puts "Trunk: clock gate [$gate getName] of [llength $gated] registers takes the lead feed"
}

# Partition row and the height of the trunk in the north strip
set west_edge [[[$block findInst u_part3] getBBox] xMin]
set east_edge [[[$block findInst u_part0] getBBox] xMax]
set ::top_west_edge $west_edge
set ::top_east_edge $east_edge
set strip_bottom [[[$block findInst u_part0] getBBox] yMax]
set trunk_y [expr {($strip_bottom + [[$block getDieArea] yMax]) / 2}]
set tap_y [expr {$strip_bottom + round(1.5 * $dbu)}]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Insert one buffer before a list of load pins and keep it as placed by hand
proc trunk_buffer {cell loads x y name} {
  set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location [list [microns $x] [microns $y]] \
    -buffer_name $name -net_name ${name}_net]
  return [[ord::get_db_block] findInst [get_full_name $inst]]
}

# Sort a clock's loads by the unit that they belong to: the west region (the ingress), the
# synchronizers in the middle of the north strip, the partitions, and the east region for the rest.
# The placer spreads some of each region's cells into the north strip, so the place of a cell
# does not tell its region.
proc region_of {name} {
  if {[dict exists $::top_lead_cells [string map {\\ {}} $name]]} {
    return lead
  }
  foreach region {west middle} {
    foreach pattern $::env(TOP_[string toupper $region]_CELLS) {
      if {[string match $pattern $name]} {
        return $region
      }
    }
  }
  return east
}

proc region_loads {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set loads [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::env(TOP_PARTITION)} {
      dict lappend loads [$inst getName] [pin_name $iterm]
    } elseif {[string match spare_* [$inst getName]]} {
      dict lappend loads [spare_region $inst] [pin_name $iterm]
    } else {
      dict lappend loads [region_of [$inst getName]] [pin_name $iterm]
    }
  }
  return $loads
}

# Spare flops go by place: the west and east regions, and the middle feed for those in the
# north strip, which runs along the synchronizers' row
proc spare_region {inst} {
  set x [lindex [$inst getLocation] 0]
  if {$x < $::top_west_edge} {
    return west
  }
  if {$x >= $::top_east_edge} {
    return east
  }
  return middle
}

# Build a clock's trunk from its port: a tap buffer for each group of loads, then the given chain
# buffers, each before the taps or chain buffers named in its list. Keep all of them as placed.
proc build_trunk {port taps chain tap_cell trunk_cell tap_y trunk_y} {
  set block [ord::get_db_block]
  set loads [region_loads $port]
  foreach group [dict keys $loads] {
    if {![dict exists $taps $group]} {
      utl::error FLW 961 "Clock $port has loads in the $group group, which has no tap."
    }
  }
  set inputs [dict create]
  dict for {group x} $taps {
    if {![dict exists $loads $group]} {
      utl::error FLW 960 "Clock $port has no loads in the $group group."
    }
    set y [expr {[string match u_part* $group] ? $tap_y : $trunk_y}]
    set tap [trunk_buffer $tap_cell [dict get $loads $group] $x $y ${port}_tap_$group]
    dict set inputs $group [pin_name [$tap findITerm A]]
    puts [format "Trunk: %s tap %s at x = %.1f drives %d pins" $port $group [microns $x] [llength [dict get $loads $group]]]
  }
  foreach {node x fed} $chain {
    set buffer [trunk_buffer $trunk_cell [lmap group $fed {dict get $inputs $group}] $x $trunk_y ${port}_trunk_$node]
    dict set inputs $node [pin_name [$buffer findITerm A]]
    puts [format "Trunk: %s %s at x = %.1f drives %s" $port $node [microns $x] $fed]
  }
}

# Tap places: regions at their middle, partitions under their clock pins, synchronizers under
# the ports
set die [$block getDieArea]
set west_x [expr {$west_edge / 2}]
set east_x [expr {($east_edge + [$die xMax]) / 2}]
set clk_taps [dict create west $west_x east $east_x]
foreach name {u_part3 u_part2 u_part1 u_part0} {
  set box [[[$block findInst $name] findITerm clk] getBBox]
  set partition_pin_x($name) [expr {([$box xMin] + [$box xMax]) / 2}]
  dict set clk_taps $name $partition_pin_x($name)
}
foreach port {clk reg_clk} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set port_x($port) [expr {([$box xMin] + [$box xMax]) / 2}]
}
dict set clk_taps middle $port_x(clk)

# Put the lead tap over the middle of its loads
set lead_x {}
foreach iterm [[$block findNet clk] getITerms] {
  if {[dict exists $::top_lead_cells [plain_name [$iterm getInst]]]} {
    lappend lead_x [lindex [[$iterm getInst] getLocation] 0]
  }
}
if {![llength $lead_x]} {
  utl::error FLW 962 "No clock gate of clk has registers that all capture the lead inputs."
}
dict set clk_taps lead [expr {[tcl::mathop::+ {*}$lead_x] / [llength $lead_x]}]

# Feed the four partitions by a balanced tree: the centre of the row, then the middle of each pair.
# Each region's feed hangs on its pair's buffer, on both sides alike, so that the regions share
# the trunk with their neighbour partitions as far as the pairs. The lead feed hangs on the pair
# nearer its tap.
set west_pair [expr {($partition_pin_x(u_part3) + $partition_pin_x(u_part2)) / 2}]
set east_pair [expr {($partition_pin_x(u_part1) + $partition_pin_x(u_part0)) / 2}]
set centre [expr {($west_pair + $east_pair) / 2}]
set west_fed {u_part3 u_part2 west_feed}
set east_fed {u_part1 u_part0 east_feed}
if {[dict get $clk_taps lead] < $centre} {
  set lead_pair $west_pair
  lappend west_fed lead_feed
} else {
  set lead_pair $east_pair
  lappend east_fed lead_feed
}
set clk_chain [list \
  west_feed $west_pair {west} \
  east_feed $east_pair {east} \
  lead_feed $lead_pair {lead} \
  west_pair $west_pair $west_fed \
  east_pair $east_pair $east_fed \
  centre $centre {west_pair east_pair} \
  root $port_x(clk) {centre middle}]
build_trunk clk $clk_taps $clk_chain $tap_cell $trunk_cell $tap_y $trunk_y

# Feed the register port's registers along the strip
set register_taps [dict create east $east_x middle $port_x(reg_clk)]
set register_chain [list east_feed $east_pair {east} root $port_x(reg_clk) {east_feed middle}]
build_trunk reg_clk $register_taps $register_chain $tap_cell $trunk_cell $tap_y $trunk_y

# Keep the trunk's cells, and its nets down to the partitions' pins, out of the tree builder's and
# the repairs' hands. The tree builder builds below the region taps and balances what it builds
# there; the post-tree hook balances the regions against the partitions.
foreach inst [$block getInsts] {
  if {![string match *_trunk_* [$inst getName]] && ![string match *_tap_* [$inst getName]]} continue
  set_dont_touch [get_cells [$inst getName]]
  set output [[$inst findITerm Y] getNet]
  if {[string match *_trunk_* [$inst getName]] || [string match *_tap_u_part* [$inst getName]]} {
    set_dont_touch [get_nets [$output getName]]
  }
}
