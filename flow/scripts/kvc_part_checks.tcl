# Placed partition checks

set failures 0
proc verdict {name ok detail} {
  global failures
  puts [format "check %-24s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if {!$ok} {
    incr failures
  }
}

# Load the placed design at both corners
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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the committed constraints; a name that matches nothing is a warning of the timer, so any
# warning while they are read fails the check.
utl::teeStringBegin
read_sdc $::env(PART_SDC)
set sdc_messages [utl::teeStringEnd]
set sdc_warnings [regexp -all -line {^\[WARNING} $sdc_messages]
verdict constraints_read [expr {$sdc_warnings == 0}] "$sdc_warnings warnings while reading [file tail $::env(PART_SDC)]"

# Time the placement at the slow corner
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Look for unconstrained endpoints and other setup faults
utl::teeStringBegin
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set setup_messages "[utl::teeStringEnd]$setup_report"
puts $setup_report
set setup_faults [regexp -all -line {^(Warning|\[WARNING)} $setup_messages]
set unconstrained 0
regexp {There (?:is|are) ([0-9]+) unconstrained endpoints?} $setup_messages -> unconstrained
verdict unconstrained_ends [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints"
verdict timing_setup [expr {$setup_faults == 0}] "$setup_faults faults reported by check_setup"

# Check the banks: fixed, inside the core, on the manufacturing grid, apart, pins on track
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set banks {}
set bank_faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend banks $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bank_faults "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bank_faults "$name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend bank_faults "$name is off the manufacturing grid"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set tracks [[$block findTrackGrid $layer] getGridY]
    if {[lsearch -integer -sorted $tracks [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] < 0} {
      lappend bank_faults "$name pin [[$iterm getMTerm] getName] is off the [$layer getName] tracks"
      break
    }
  }
}
foreach first $banks {
  foreach second $banks {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend bank_faults "[$first getName] overlaps [$second getName]"
    }
  }
}
verdict banks_legal [expr {[llength $bank_faults] == 0 && [llength $banks] == 8}] \
  "[llength $banks] banks, [llength $bank_faults] faults [lrange $bank_faults 0 4]"

# Check that the legal placement is legal
if {$::env(PART_LEGAL)} {
  set legal [expr {![catch {check_placement -verbose} message]}]
  verdict placement_legal $legal "check_placement"
}

# Check supplies: every supply pin on a net of its kind, and each grid in one piece
set supply_faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {[llength $supply_faults] == 0}] \
  "[llength $supply_faults] supply pins off VDD and VSS [lrange $supply_faults 0 4]"
# Take the cells' rails into the grid check only once the cells stand in rows
set grid_mode [expr {$::env(PART_LEGAL) ? "" : "-floorplanning"}]
foreach net_name {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net_name {*}$grid_mode}]}]
  verdict "grid_$net_name" $grid_ok "check_power_grid $grid_mode on $net_name"
}

# Report slow-corner timing and the worst paths with their logic depth
set stage $::env(PART_STAGE)
set reports $::env(PART_REPORTS)
file mkdir $reports
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_worst_paths.rpt
set wns [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
set summary [open $reports/${stage}_timing.txt w]
puts $summary [format "%s, slow corner: WNS %.1f ps, TNS %.1f ps" $stage $wns $tns]
puts $summary [format "%-9s %-6s %-6s %-48s %s" slack_ps cells logic startpoint endpoint]
foreach path_end [find_timing_paths -corner slow -path_delay max -group_path_count 25 -endpoint_path_count 1 -sort_by_slack] {
  set pins [lmap point [get_property $path_end points] { get_property $point pin }]
  set ends [lmap pin [list [lindex $pins 0] [lindex $pins end]] {
    expr {[$pin is_top_level_port] ? "" : [get_full_name [$pin instance]]}
  }]
  set cells [dict create]
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set name [get_full_name [$pin instance]]
    if {$name ni $ends} {
      dict set cells $name [get_property [$pin instance] ref_name]
    }
  }
  set logic [llength [lsearch -all -inline -not -regexp [dict values $cells] {^(BUF|INV|HB)}]]
  puts $summary [format "%-9.1f %-6d %-6d %-48s %s" [get_property $path_end slack] [dict size $cells] $logic \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $summary
puts [exec cat $reports/${stage}_timing.txt]

# Count cells and area, taps and fill apart
set counts [dict create cells 0 area 0.0 taps 0 macro_area 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    dict incr counts taps
  } else {
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $reports/${stage}_cells.txt w]
puts $summary [format "%s: %d cells, %.1f um2 of cells, %d taps, %.1f um2 of banks, core %.1f um2, utilization %.1f%%" \
  $stage [dict get $counts cells] [dict get $counts area] [dict get $counts taps] [dict get $counts macro_area] $core_area \
  [expr {100 * ([dict get $counts area] + [dict get $counts macro_area]) / $core_area}]]
close $summary
puts [exec cat $reports/${stage}_cells.txt]

# Write the placed layout and netlist, and a netlist without the scan outputs for the
# equivalence check, which holds scan_en at 0
write_def $::env(PART_BUILD)/def/$stage.def
write_verilog -remove_cells {TAPCELL*} $::env(PART_BUILD)/netlist/$stage.v
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(PART_BUILD)/netlist/${stage}_without_scan_out.v

puts "checks: $failures failed"
if {$failures} {
  exit 1
}
