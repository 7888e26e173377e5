# Ports as sign-off times them, with a guard on the minimum input delays

# The layout tool's timer takes the reference register's early clock arrival for the required
# time at an output port, and its late arrival for an input; sign-off takes the late one for
# both. The gap is some 45 ps at the slow corner, which would count against every path to an
# output, and against a feedthrough's 70 ps above all. Read the constraints once more with each
# output's maximum delay lowered by the gap, so that repair works to the budgets that sign-off
# checks; the committed constraints stay as they are.
source $::env(PART_SDC_FILE)
set reference [lindex [at_mean_arrival clk] end]
with_output_to_variable text { report_arrival -scene slow -digits 3 $reference }
regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
set ::part_output_gap [expr {$late - $early}]
rename set_output_delay part_set_output_delay
proc set_output_delay {args} {
  set at [lsearch -exact $args -max]
  if {$at >= 0} {
    lset args [expr {$at + 1}] [expr {[lindex $args [expr {$at + 1}]] - $::part_output_gap}]
  }
  part_set_output_delay {*}$args
}

# The minimum input delays count from a reference register that this tool and sign-off each pick
# near the mean clock arrival, and the two picks need not agree: sign-off read hold on three
# append inputs 5.3 ps below the routed repair's reading, and missed by 0.6 ps. Repair works to
# each input's minimum delay lowered by a guard that covers that difference.
set ::part_input_guard 6.0
rename set_input_delay part_set_input_delay
proc set_input_delay {args} {
  set at [lsearch -exact $args -min]
  if {$at >= 0} {
    lset args [expr {$at + 1}] [expr {[lindex $args [expr {$at + 1}]] - $::part_input_guard}]
  }
  part_set_input_delay {*}$args
}
source $::env(PART_SDC_FILE)
rename set_output_delay {}
rename part_set_output_delay set_output_delay
rename set_input_delay {}
rename part_set_input_delay set_input_delay
puts [format "Ports: outputs timed against the reference register's late arrival, %.1f ps later" $::part_output_gap]
puts [format "Ports: minimum input delays lowered by %.1f ps for repair" $::part_input_guard]

# Leave scan_en and test_mode free in the flow, as sign-off's shift mode sets scan_en to 1: hold
# repair then mends the scan paths, which the functional constraints' case analysis would hide.
# Their setup in functional mode is not judged, as the two stay constant there.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports {scan_en test_mode}]
puts "Ports: scan_en and test_mode free for hold repair"
