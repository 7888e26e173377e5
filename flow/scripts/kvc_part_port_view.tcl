# Output ports as sign-off times them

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
source $::env(PART_SDC_FILE)
rename set_output_delay {}
rename part_set_output_delay set_output_delay
puts [format "Ports: outputs timed against the reference register's late arrival, %.1f ps later" $::part_output_gap]

# Leave the enables of clock gates that input ports drive out of setup repair. The gates are
# clocked some 160 ps before their registers while the inputs come 700 ps or more into the cycle,
# so these paths miss by more than repair can mend, and their miss would have it take back whole
# rounds that mend the rest. Sign-off times them from the committed constraints.
set gate_enables [get_pins -hierarchical */ENA]
set_false_path -setup -from [all_inputs] -to $gate_enables
puts "Ports: [llength $gate_enables] clock gate enables left out of setup repair on paths from inputs"
