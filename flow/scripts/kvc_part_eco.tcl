# Routed timing repair

# Load the routed partition at both corners
read_lef $::env(TECH_LEF)
foreach lef $::env(PART_LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach library $::env(PART_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(PART_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(PART_DB)
source $::env(LAYPNR_REPAIR_TCL)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the constraints against the built tree, and time ports as sign-off does
set ::clock_tree_built 1
source $::env(PART_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PART_PORT_VIEW_TCL)

# Extract the routed wires and read them at each corner
proc extract_both_corners {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
source [file join [file dirname [info script]] cut_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_both_corners $::env(PART_ECO_DIR)/before.spef
proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "ECO %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
report_slack before

# Note each cell's place and size and each net's pins, to find the nets that the repair touches
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_pins $net]
}

# Repair slew and capacitance, then setup and hold on the extracted wires, among the routes
remove_fillers
global_route -start_incremental

# Put a buffer back between each port and the logic behind it, as sign-off asks of every port
# that switches; earlier repairs took a few away
proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}
set port_master [[ord::get_db] findMaster $::env(PART_PORT_BUFFER)]
set core [$block getCoreArea]
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {[$net isDoNotTouch]} continue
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
  if {$input && ![llength $logic]} continue
  if {!$input && ($driver eq "" || [is_buffer [$driver getInst]])} continue
  set buffer [odb::dbInst_create $block $port_master "port_buffer_$port_buffers"]
  set inner [odb::dbNet_create $block "port_net_$port_buffers"]
  if {$input} {
    foreach iterm $logic {
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    foreach iterm [$net getITerms] {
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
  incr port_buffers
}
global_connect
repair_design
repair_timing -setup -setup_margin $::env(PART_ECO_SETUP_MARGIN)

# Register-to-register paths inside the partition keep 20 ps of setup at the slow corner, since the
# flat timing reads them as the partition does and the flat setup slack of release 1.0 was +18.5 ps:
# the first layout of release 1.1 (part-19) read +16.0 ps there, on the rotators' magnitude_q.
# A pass that changes the cells of failing paths alone aims every end at that margin.
repair_timing -setup -setup_margin 20 -few_cells
repair_timing -hold -hold_margin $::env(PART_ECO_HOLD_MARGIN)
detailed_placement
check_placement -verbose

# Take the wires off every net whose pins changed or moved, so that the router draws them anew
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# Route the changed nets, then fill the rows again
detailed_route -output_drc $::env(PART_ECO_DIR)/eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report the repaired timing on fresh extraction, and save the layout
extract_both_corners $::env(PART_ECO_DIR)/after.spef
report_slack after
write_db $::env(PART_ECO_DB)
write_sdc -no_timestamp $::env(PART_ECO_SDC)
file delete $::env(PART_ECO_DIR)/before.spef $::env(PART_ECO_DIR)/after.spef
