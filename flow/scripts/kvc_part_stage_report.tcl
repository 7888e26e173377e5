# Stage timing report

# Load the stage at both corners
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
read_def $::env(PART_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage $::env(PART_STAGE)
set mode $::env(PART_MODE)
set reports $::env(PART_REPORTS)
file mkdir $reports

# Read the mode's constraints against the built tree
set ::clock_tree_built 1
source $::env(PART_MODE_SDC)
set_propagated_clock [all_clocks]

# Take placement estimates before routing, extracted wires after it
if {$::env(PART_PARASITICS) eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  source [file join [file dirname [info script]] cut_resistance.tcl]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $reports/${stage}_${mode}.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

# Summarize setup and hold at each corner
set summary [open $reports/${stage}_${mode}_timing.txt w]
foreach corner {slow fast} {
  set setup_wns [worst_slack -max -corner $corner]
  set setup_tns [total_negative_slack -max -corner $corner]
  set hold_wns [worst_slack -min -corner $corner]
  set hold_tns [total_negative_slack -min -corner $corner]
  puts $summary [format "%s %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $stage $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
}

# Count slew, capacitance and fanout limits broken
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set broken [regexp -all -line {\(VIOLATED\)} $limits]
puts $summary "$stage $mode: $broken slew, capacitance or fanout limits broken"

# Measure the clock arrivals at the registers as sign-off's constraint script does, banks aside
lassign [::clock_arrival::measure clk] name pins means
dict for {corner mean} $means {
  set times {}
  dict for {pin corners} $pins {
    lappend times [dict get $corners $corner]
  }
  puts $summary [format "%s %s %s: clock arrival at %d registers %.1f to %.1f ps, mean %.1f ps" $stage $mode \
    $corner [llength $times] [expr {1e12 * [tcl::mathfunc::min {*}$times]}] \
    [expr {1e12 * [tcl::mathfunc::max {*}$times]}] [expr {1e12 * $mean}]]
}

# Measure the clock arrivals at the banks
set bank_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend bank_masters [[$inst getMaster] getName]
  }
}
set bank_times [dict create]
foreach pin [get_pins -hierarchical */clk] {
  if {[get_property [$pin instance] ref_name] ni $bank_masters} continue
  dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk] {
    dict lappend bank_times $corner [expr {1e12 * $time}]
  }
}
dict for {corner times} $bank_times {
  puts $summary [format "%s %s %s: clock arrival at %d banks %.1f to %.1f ps" $stage $mode $corner \
    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
close $summary

# Keep the worst paths of each kind
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_${mode}_setup_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_${mode}_hold_paths.rpt
report_clock_skew > $reports/${stage}_${mode}_skew.rpt
puts $limits
puts [exec cat $reports/${stage}_${mode}_timing.txt]

# Count cells and area, taps and fill apart
if {$mode eq "func"} {
  set counts [dict create cells 0 area 0.0 buffers 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set cells [open $reports/${stage}_cells.txt w]
  puts $cells [format "%s: %d cells, %.1f um2 of cells" $stage [dict get $counts cells] [dict get $counts area]]
  close $cells
  puts [exec cat $reports/${stage}_cells.txt]
}
