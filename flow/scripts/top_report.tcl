# Top placed report

# Load the slow corner and the placed top
foreach lib_file $::env(TOP_REPORT_LIBS) {
  read_liberty $lib_file
}
read_db $::env(TOP_REPORT_DB)
read_sdc $::env(TOP_REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Count the top's own cells, without taps and end caps
set block [ord::get_db_block]
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
puts [format "Report: %d top cells, %.1f um2 of standard cells in %.1f um2 of rows, utilization %.1f%%" \
  $cells $area $row_area [expr {100.0 * $area / $row_area}]]
report_design_area

# Report setup and hold at the slow corner
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Write the placed DEF for sign-off and the picture
write_def $::env(TOP_REPORT_DEF)
puts "Report: placed DEF in $::env(TOP_REPORT_DEF)"
