# Top routed ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(LAYPNR_REPAIR_TCL)
source $::env(TOP_HOOKS)/top_summary.tcl
set block [ord::get_db_block]
set results $::env(TOP_ECO_RESULTS)
set_propagated_clock [all_clocks]

# Give the repair a tighter hold at the sink store's SRAMs, whose inputs come from u_part0's
# append stations. The flat timing reads those paths worse than the partition's timing view
# lets the top see them (the derivative's first layout: -4.4 ps flat at FF, +1.9 ps at the top
# alone). The uncertainty is the repair's own and is taken off before the constraints are written.
set sink_clocks {}
if {$::env(TOP_ECO_SINK_HOLD) > 0} {
  set sink_clocks [get_pins -quiet {u_sink_store.*u_macro/clk}]
  if {![llength $sink_clocks]} {
    utl::error FLW 960 "No clock pin of a sink store SRAM found."
  }
  set_clock_uncertainty -hold $::env(TOP_ECO_SINK_HOLD) $sink_clocks
  puts "ECO: hold uncertainty $::env(TOP_ECO_SINK_HOLD) ps at [llength $sink_clocks] sink store SRAM clock pins"
}
proc clear_sink_hold {} {
  if {[llength $::sink_clocks]} {
    set_clock_uncertainty -hold $::env(TOP_SDC_HOLD_UNCERTAINTY) $::sink_clocks
  }
}

# Extract the routed wires. The kit has one set of rules, so both corners read the same file.
source $::env(TOP_HOOKS)/cut_resistance.tcl
proc extract_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}
extract_corners $results/5_routed.spef
lassign [top_timing_summary "ECO: routed"] setup hold

# Ports that meet logic with no buffer between, which sign-off's electrical check fails; an
# earlier repair can take a port's buffer away (req_valid, top-23)
proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}
proc unbuffered_ports {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    set logic {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {![is_buffer [$iterm getInst]]} {
        lappend logic $iterm
      }
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    if {$input && [llength $logic]} {
      lappend found [list $bterm $logic]
    } elseif {!$input && $driver ne "" && ![is_buffer [$driver getInst]]} {
      lappend found [list $bterm {}]
    }
  }
  return $found
}
set unbuffered [unbuffered_ports $block]
puts "ECO: [llength $unbuffered] ports meet logic with no buffer between"

# Notify inputs of the partitions that the repairs after the tree left before their minimum
# input delay on the routed wires (top-26: u_part3's by 7.2 ps at FF in the flat timing)
source $::env(TOP_HOOKS)/top_notify_hold.tcl
set short_notify [short_notify_inputs $::env(TOP_ECO_NOTIFY_MARGIN)]

# Write the routed design unchanged when it keeps the flow's setup and hold margins (ps) at both
# corners and every port has its buffer
if {$setup * 1000 >= $::env(TOP_ECO_SETUP_MARGIN) && $hold * 1000 >= $::env(HOLD_SLACK_MARGIN) && ![llength $unbuffered] \
    && ![llength $short_notify]} {
  puts "ECO: nothing to repair"
  clear_sink_hold
  orfs_write_db $results/5_route.odb
  write_sdc $results/5_route.sdc
  exit
}

# Note the cells and the pins of each net, to find the nets that the repair touches
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
}
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# Put a buffer back between each such port and its logic, at the port's pin, then repair setup and
# hold on the extracted parasitics, and legalize the new and resized cells
remove_fillers
global_route -start_incremental
set port_master [[ord::get_db] findMaster $::env(TOP_PORT_BUFFER)]
set core [$block getCoreArea]
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set count 0
foreach entry $unbuffered {
  lassign $entry bterm logic
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $port_master "port_buffer_$count"]
  set inner [odb::dbNet_create $block "port_net_$count"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $logic {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, [$box xMin]))}]
  set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "ECO: [$bterm getName] buffered by [$buffer getName]"
  incr count
}
hold_notify_inputs $::env(TOP_ECO_NOTIFY_MARGIN) notify_eco_delay 0
global_connect
repair_timing_helper

# Repair setup of the top's own paths to a margin of their own. The request port's paths into the
# ring controller read 25 ps worse in the flat timing than at the top alone (top-29: req_valid to
# wait_tag +16.1 ps here, -8.6 ps flat). Changing the cells of failing paths alone keeps the
# hold buffers in place, and a hold pass after it takes back any hold that the resizing cost.
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -few_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# Take the wires off each net whose pins changed or whose cells moved or changed size, so that
# the router routes them again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"

# Route the touched nets, fill the rows again and connect the new cells' supplies
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_antennas

# Time the result on its own extraction and write it
extract_corners $results/5_eco.spef
top_timing_summary "ECO: repaired"
clear_sink_hold
orfs_write_db $results/5_route.odb
write_sdc $results/5_route.sdc
