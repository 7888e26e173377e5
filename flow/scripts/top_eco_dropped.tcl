# Top functional ECO: DROPPED register and ID revision 2

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_eco_start.odb 5_0_eco_start.sdc
source $::env(TOP_HOOKS)/top_summary.tcl
source $::env(TOP_HOOKS)/cut_resistance.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set_propagated_clock [all_clocks]

# Note the start: every cell's master and place, and every net's pins
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# Clear the fill, which gives way to the new cells and is placed again after routing
set fill_removed 0
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]] && [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "ECO: $fill_removed fill cells removed"

# Follow the changes from here for the router
global_route -start_incremental

# Time the start on its own extraction at both corners
proc extract_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}
extract_corners $results/5_0_eco_start.spef
top_timing_summary "ECO: start"

# Registers of the start design by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regsub {\$_[A-Z0-9_]*$} $name {} base]} {
    dict set registers $base $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    utl::error FLW 980 "ECO: no register $name in the start design."
  }
  return [dict get $::registers $name]
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 981 "ECO: [$inst getName]/$pin is not connected."
  }
  return $net
}

# The flops have QN alone, so each register's value is read inverted
proc inverted {name} {
  return [pin_net [register $name] QN]
}

# New cells and nets, each gate named after the net that it drives
set new_cells {}
set is_new [dict create]
set cell_kinds [dict create]
proc add_cell {name master kind pins} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} {
    utl::error FLW 982 "ECO: no master $master."
  }
  set inst [odb::dbInst_create $::block $cell_master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend ::new_cells $inst
  dict set ::is_new [$inst getName] 1
  dict lappend ::cell_kinds $kind $inst
  return $inst
}
proc gate {master output inputs} {
  set net [odb::dbNet_create $::block eco_$output]
  set pins [list Y $net]
  if {[string match {AO2*} $master] || [string match {OA2*} $master]} {
    set names [lrange {A1 A2 B1 B2} 0 [expr {[llength $inputs] - 1}]]
    if {[llength $inputs] == 3} {
      set names {A1 A2 B}
    }
  } else {
    set names [lrange {A B C D E} 0 [expr {[llength $inputs] - 1}]]
  }
  foreach name $names input $inputs {
    lappend pins $name $input
  }
  add_cell eco_${output}_gate $master logic $pins
  return $net
}

# Register names of the new flops, as the patched RTL's synthesis writes them
set synth_text [read [open $::env(ECO_SYNTH_NETLIST)]]
proc synth_register {name} {
  set pattern [string map {\[ \\\[ \] \\\] . \\.} $name]
  if {![regexp "\\\\($pattern\\\$_\[A-Z0-9_\]*) " $::synth_text -> full]} {
    utl::error FLW 983 "ECO: the patched netlist has no register $name."
  }
  return [string map {\[ \\\[ \] \\\]} $full]
}

set and2 AND2x2_ASAP7_75t_R
set and3 AND3x1_ASAP7_75t_R
set and4 AND4x1_ASAP7_75t_R
set inv INVx1_ASAP7_75t_R
set nand2 NAND2x1_ASAP7_75t_R
set nor2 NOR2x1_ASAP7_75t_R
set nor3 NOR3x1_ASAP7_75t_R
set or2 OR2x2_ASAP7_75t_R
set or3 OR3x1_ASAP7_75t_R
set ao21 AO21x1_ASAP7_75t_R
set ao22 AO22x1_ASAP7_75t_R
set oa21 OA21x2_ASAP7_75t_R
set flop SDFHx1_ASAP7_75t_R

# The read data's last stage, which ends the read mux's paths, in LVT
set read_or2 OR2x2_ASAP7_75t_L
set read_or3 OR3x1_ASAP7_75t_L

# Flops of the new registers. Clock, scan enable and scan input follow once they are placed.
set hit_dropped [add_cell [synth_register u_regfile.hit_dropped] $flop flop {}]
set dropped_flops {}
for {set layer 0} {$layer < 8} {incr layer} {
  lappend dropped_flops [add_cell [synth_register "u_regfile.dropped\[$layer\]"] $flop flop {}]
}
set hit_dropped_n [odb::dbNet_create $block eco_hit_dropped_n]
[$hit_dropped findITerm QN] connect $hit_dropped_n
set dropped_n {}
for {set layer 0} {$layer < 8} {incr layer} {
  set net [odb::dbNet_create $block eco_dropped_n_$layer]
  [[lindex $dropped_flops $layer] findITerm QN] connect $net
  lappend dropped_n $net
}

# Decode a drop in the ring controller: a token in its last state, with beat 3 done, that is
# neither a window nor a sink token (token_state 5)
set state_n [lmap bit {0 1 2} { inverted "u_ring_ctrl.token_state\[$bit\]" }]
set last_done [gate $nor3 drop_last_done [list [lindex $state_n 2] [lindex $state_n 0] [inverted u_ring_ctrl.ntf_last_done]]]
set neither [gate $and3 drop_neither [list [lindex $state_n 1] [inverted u_ring_ctrl.token_window] [inverted u_ring_ctrl.token_sink]]]
set drop_any [gate $and2 drop_any [list $last_done $neither]]
set layer_n [lmap bit {0 1 2} { inverted "u_ring_ctrl.token_layer\[$bit\]" }]
set layer_true [lmap bit {0 1 2} { gate $inv drop_layer_$bit [list [lindex $layer_n $bit]] }]
set drop {}
for {set layer 0} {$layer < 8} {incr layer} {
  set inputs [list $drop_any]
  foreach bit {0 1 2} {
    lappend inputs [lindex [expr {($layer >> $bit) & 1 ? $layer_true : $layer_n}] $bit]
  }
  lappend drop [gate $and4 drop_$layer $inputs]
}

# Decode the register file's execute state (2) and a write of 1s to DROPPED with strobe 0
set rf_state_n [lmap bit {0 1 2} { inverted "u_regfile.state\[$bit\]" }]
set state_20 [gate $nand2 state_20 [list [lindex $rf_state_n 2] [lindex $rf_state_n 0]]]
set execute_n [gate $or2 execute_n [list [lindex $rf_state_n 1] $state_20]]
set write_n [inverted u_regfile.req_write]
set execute_write [gate $nor2 execute_write [list $execute_n $write_n]]
set dropped_strobe [gate $nor2 dropped_strobe [list $hit_dropped_n [inverted "u_regfile.req_wstrb\[0\]"]]]
set dropped_write_n [gate $nand2 dropped_write_n [list $execute_write $dropped_strobe]]

# Next state of each DROPPED bit: set by a drop, kept unless written with 1, cleared in reset.
# A drop in the cycle of a clearing write sets the bit.
set reset_high [gate $inv reset_high [list [inverted u_regfile.reset_n]]]
for {set layer 0} {$layer < 8} {incr layer} {
  set clear [gate $nor2 dropped_clear_$layer [list $dropped_write_n [inverted "u_regfile.req_wdata\[$layer\]"]]]
  set keep [gate $nor2 dropped_keep_$layer [list [lindex $dropped_n $layer] $clear]]
  set next [gate $oa21 dropped_next_$layer [list [lindex $drop $layer] $keep $reset_high]]
  [[lindex $dropped_flops $layer] findITerm D] connect $next
}

# Decode address 0x008 and the decode state (1), and load hit_dropped there
set address_n [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} { inverted "u_regfile.req_addr\[$bit\]" }]
set address_low [gate $and4 address_low [lmap bit {0 1 2 4} { lindex $address_n $bit }]]
set address_mid [gate $and4 address_mid [lmap bit {5 6 7 8} { lindex $address_n $bit }]]
set address_high [gate $and3 address_high [lmap bit {9 10 11} { lindex $address_n $bit }]]
set address_3 [gate $inv address_3 [list [lindex $address_n 3]]]
set decode_dropped [gate $and4 decode_dropped [list $address_low $address_mid $address_high $address_3]]
set state_0 [gate $inv state_0 [list [lindex $rf_state_n 0]]]
set decode [gate $and3 decode [list [lindex $rf_state_n 2] [lindex $rf_state_n 1] $state_0]]
set decode_n [gate $inv decode_n [list $decode]]
set hit_dropped_q [gate $inv hit_dropped_q [list $hit_dropped_n]]
set hit_next [gate $ao22 hit_dropped_next [list $decode $decode_dropped $decode_n $hit_dropped_q]]
[$hit_dropped findITerm D] connect $hit_next

# Move a flop's D pin from its next-state net to a new net, and return the old net
proc take_next_state {name net} {
  set iterm [[register $name] findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  return $old
}

# Fan-in cone of a net back to flops, macros and ports, as a dict of cell names
proc fanin_cone {net} {
  set cone [dict create]
  set seen [dict create]
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDFH* [$master getName]] || [$master isBlock]} continue
      dict set cone [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend stack [$input getNet]
        }
      }
    }
  }
  return $cone
}

# The ID's bit 0 goes from 1 to 0. In bit 0's read path alone, take hit_id as 0: find the gate of
# that path which reads hit_id, through the buffers and inverters after the register, and tie
# that pin to the value it has while hit_id is 0.
set rdata_d {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend rdata_d [pin_net [register "u_regfile.cack_rdata\[$bit\]"] D]
}
set bit0_cone [fanin_cone [lindex $rdata_d 0]]
set other_cones [dict create]
foreach net [lrange $rdata_d 1 end] {
  set other_cones [dict merge $other_cones [fanin_cone $net]]
}
set hit_id_nets [dict create [[inverted u_regfile.hit_id] getName] 0]
set pending [list [inverted u_regfile.hit_id] 0]
set hit_id_pins {}
while {[llength $pending]} {
  lassign [lrange $pending 0 1] net value
  set pending [lrange $pending 2 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(INV|BUF|HB)} $master]} {
      set out [[$inst findITerm Y] getNet]
      set out_value [expr {[string match INV* $master] ? !$value : $value}]
      if {$out ne "NULL" && ![dict exists $hit_id_nets [$out getName]]} {
        dict set hit_id_nets [$out getName] $out_value
        lappend pending $out $out_value
      }
    } elseif {[dict exists $bit0_cone [$inst getName]] && ![dict exists $other_cones [$inst getName]]} {
      lappend hit_id_pins $iterm [expr {!$value}]
    }
  }
}
if {[llength $hit_id_pins] != 2} {
  utl::error FLW 985 "ECO: [expr {[llength $hit_id_pins] / 2}] gates of the ID's bit 0 read hit_id, not one."
}
lassign $hit_id_pins id_pin idle_value
set tie_master [expr {$idle_value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
set tie_net [odb::dbNet_create $block eco_id_revision]
set tie [add_cell eco_id_revision_tie $tie_master tie [list [expr {$idle_value ? "H" : "L"}] $tie_net]]
set id_gate [$id_pin getInst]
$id_pin disconnect
$id_pin connect $tie_net
lassign [$id_gate getLocation] x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED
puts "ECO: ID bit 0: [$id_gate getName]/[[$id_pin getMTerm] getName] ([[$id_gate getMaster] getName]) tied to $idle_value"

# Read data: DROPPED on bits 7:0 of a read in execute with hit_dropped, and the ID's bit 1 from 0
# to 1. The start netlist reads 0 on these bits for 0x008 and on bit 1 for the ID, so each next
# state is ORed.
set execute_hit [gate $nor2 execute_hit [list $execute_n $hit_dropped_n]]
set read_dropped_n [gate $nand2 read_dropped_n [list $execute_hit $write_n]]
set execute_id [gate $nor2 execute_id [list $execute_n [inverted u_regfile.hit_id]]]
set read_id [gate $and2 read_id [list $execute_id $write_n]]
for {set bit 0} {$bit < 8} {incr bit} {
  set dropped_bit [gate $nor2 read_dropped_$bit [list $read_dropped_n [lindex $dropped_n $bit]]]
  set name "u_regfile.cack_rdata\[$bit\]"
  set net [odb::dbNet_create $block eco_rdata_next_$bit]
  set old [take_next_state $name $net]
  if {$bit == 1} {
    add_cell eco_rdata_next_${bit}_gate $read_or3 logic [list A $old B $read_id C $dropped_bit Y $net]
  } else {
    add_cell eco_rdata_next_${bit}_gate $read_or2 logic [list A $old B $dropped_bit Y $net]
  }
}

# Response: OKAY in place of DECERR for 0x008 in the decode state
set okay_n [gate $nand2 dropped_okay_n [list $decode $decode_dropped]]
foreach bit {0 1} {
  set net [odb::dbNet_create $block eco_resp_next_$bit]
  set old [take_next_state "u_regfile.cack_resp\[$bit\]" $net]
  add_cell eco_resp_next_${bit}_gate $and2 logic [list A $old B $okay_n Y $net]
}

# Supplies
global_connect
puts "ECO: [llength $new_cells] cells created"

# Start each new cell at the mean place of the cells that it connects to, new cells placed so far
# included, then legalize the new cells alone with every start cell locked in place
proc connected_places {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![dict exists $placed [$cell getName]]} continue
      lassign [$cell getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list $xs $ys]
}
set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
    dict set placed [$inst getName] 1
  }
}
foreach round {1 2 3} {
  foreach inst $new_cells {
    lassign [connected_places $inst $placed] xs ys
    if {![llength $xs]} continue
    set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
    set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nearest start flop of a place, among flops with a clock and a scan enable
set start_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $is_new [$inst getName]]} {
    lappend start_flops $inst
  }
}
proc nearest_flop {inst} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  foreach other $::start_flops {
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# Clock each new flop from the leaf net of its nearest start flop, with that flop's scan enable
set new_flops [list $hit_dropped {*}$dropped_flops]
foreach inst $new_flops {
  set neighbour [nearest_flop $inst]
  [$inst findITerm CLK] connect [pin_net $neighbour CLK]
  [$inst findITerm SE] connect [pin_net $neighbour SE]
  puts "ECO: [$inst getName] clocked from [[pin_net $neighbour CLK] getName] beside [$neighbour getName]"
}

# Join the new flops to the scan chain of the start flop nearest to the first of them, ahead of
# that flop. An inverter after them keeps the chain's parity of inverting stages, since the nine
# flops each invert.
set chain_flop [nearest_flop $hit_dropped]
set chain_in [[$chain_flop findITerm SI] getNet]
[$chain_flop findITerm SI] disconnect
set previous $chain_in
foreach inst $new_flops {
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
}
set scan_net [odb::dbNet_create $block eco_scan_parity]
set parity [add_cell eco_scan_parity_gate $inv scan [list A $previous Y $scan_net]]
[$chain_flop findITerm SI] connect $scan_net
lassign [$chain_flop getLocation] x y
$parity setLocation $x $y
$parity setPlacementStatus PLACED
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "ECO: scan chain joined ahead of [$chain_flop getName], [llength $new_flops] flops and one inverter"

# Take the wires off each net whose pins changed, then route them again
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    lappend touched $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "ECO: [llength $touched] nets to route"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_dropped_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_antennas

# Extract and time the result at both corners, and the paths into the changed flops
extract_corners $results/5_4_eco_dropped.spef
top_timing_summary "ECO: routed"
set changed_pins {}
foreach inst $new_flops {
  lappend changed_pins "[$inst getName]/D" "[$inst getName]/SI"
}
foreach name [list "u_regfile.cack_resp\[0\]" "u_regfile.cack_resp\[1\]" {*}[lmap bit {0 1 2 3 4 5 6 7} { string cat "u_regfile.cack_rdata\[" $bit "\]" }] ] {
  lappend changed_pins "[[register $name] getName]/D"
}
lappend changed_pins "[$chain_flop getName]/SI"
set worst_setup 1e9
set worst_hold 1e9
foreach pin $changed_pins {
  set worst_setup [expr {min($worst_setup, [get_property [get_pins $pin] slack_max])}]
  set worst_hold [expr {min($worst_hold, [get_property [get_pins $pin] slack_min])}]
}
puts [format "ECO: changed endpoints (%d pins), both corners: setup %.1f ps, hold %.1f ps" [llength $changed_pins] \
  $worst_setup $worst_hold]
report_checks -path_delay max -to [get_pins $changed_pins] -fields {slew cap fanout} -digits 1
report_checks -path_delay min -to [get_pins $changed_pins] -digits 1

# Late clock arrival at a pin, at a corner
proc clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    utl::error FLW 984 "ECO: no clock arrival at $pin."
  }
  return $late
}

# Start flops on a clock net and on the nets that its buffers drive
proc flops_below {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set other [$iterm getInst]
    if {[dict exists $::is_new [$other getName]]} continue
    set master [[$other getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend found $other
    } elseif {$depth > 0 && [string match BUF* $master]} {
      set out [[$other findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[flops_below $out [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# The driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Each new flop's clock arrival (slow corner, ps) against the start flops on its leaf net and on
# the branch that feeds the leaf's buffer
foreach scene {slow fast} {
  foreach inst $new_flops {
    set leaf [pin_net $inst CLK]
    set branch [[[net_driver $leaf] findITerm A] getNet]
    set own [clock_arrival "[$inst getName]/CLK" $scene]
    set line [format "ECO: clock %s %s %.1f ps" $scene [$inst getName] $own]
    foreach {label net depth} [list leaf $leaf 0 branch $branch 1] {
      set arrivals [lmap other [flops_below $net $depth] { clock_arrival "[$other getName]/CLK" $scene }]
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      append line [format ", %s %s %.1f to %.1f (%d flops) %s" $label [$net getName] $low $high [llength $arrivals] \
        [expr {$own >= $low && $own <= $high ? "within" : "outside"}]]
    }
    puts $line
  }
}

# Figures of the change
set moved 0
set removed 0
foreach {name state} $start_cells {
  if {[string match FILLER_* $name]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation]] ne $state} {
    incr moved
  }
}
foreach kind {logic flop scan tie repair} {
  set count [expr {[dict exists $cell_kinds $kind] ? [llength [dict get $cell_kinds $kind]] : 0}]
  puts "ECO: $count $kind cells added"
}
puts "ECO: [llength $new_cells] cells added, $removed start cells removed, $moved moved or resized (fill aside)"
set masters [dict create]
foreach inst $new_cells {
  dict incr masters [[$inst getMaster] getName]
}
foreach master [lsort [dict keys $masters]] {
  puts "ECO: master $master [dict get $masters $master]"
}

orfs_write_db $results/5_route.odb
write_sdc $results/5_route.sdc
