# Top detailed route judgement

# Count the router's violations left in its last report, and stop the flow if any remain
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set violations 0
if {[file exists $report]} {
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $handle
}
if {$violations > 0} {
  utl::error FLW 991 "Detailed route: $violations violations left in $report."
}
puts "Detailed route: no violations left"
