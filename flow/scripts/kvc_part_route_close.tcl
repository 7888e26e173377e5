# Close the detailed route

# The router may stop with a few violations left; a further call goes on from the wires that the
# last one left. Call it up to three more times, and stop the flow if violations remain.
proc part_route_violations {report} {
  if {![file readable $report]} {
    utl::error FLW 920 "No router report $report to count violations in."
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

set report $::env(REPORTS_DIR)/5_route_drc.rpt
set count [part_route_violations $report]
set round 0
while {$count > 0 && $round < 3} {
  incr round
  puts "Route: $count violations left, further call $round"
  detailed_route {*}$::all_args
  set count [part_route_violations $report]
}
if {$count > 0} {
  utl::error FLW 921 "Detailed routing left $count violations after $round further calls."
}
puts "Route: no violations left after $round further calls"
