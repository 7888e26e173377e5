# Notify inputs held to the partition's minimum input delay

# The notify inputs only pass the partition, so its timing view has no hold arc at them to repair
# against. Their floor at the fast corner is the partition's mean clock arrival (its clock pin's
# arrival plus the mean of its own tree, which the view gives) plus the bus's minimum input delay.
proc notify_limits {} {
  set budget ""
  set sdc_file [open $::env(TOP_PART_SDC_FILE)]
  foreach line [split [read $sdc_file] "\n"] {
    regexp {^set_input_delay .* -min ([-0-9.]+) \[get_ports \{notify_in_\*\}\]} $line -> budget
  }
  close $sdc_file
  set mean_file [open $::env(TOP_VIEWS)/$::env(TOP_PARTITION)_fast.mean]
  set mean [string trim [read $mean_file]]
  close $mean_file
  if {$budget eq "" || ![string is double -strict $mean]} {
    utl::error FLW 975 "No minimum delay of notify_in in $::env(TOP_PART_SDC_FILE), or no mean clock arrival in the fast view."
  }
  return [list $budget $mean]
}

# Rising arrivals at a pin at the fast corner: midway for a clock pin, earliest for data
proc notify_arrival {pin kind} {
  with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
  set early {}
  set late {}
  foreach {- e l} [regexp -all -inline {[rf] (-?[0-9.]+):(-?[0-9.]+)} $text] {
    lappend early $e
    lappend late $l
  }
  if {![llength $early]} {
    utl::error FLW 976 "No arrival at [get_full_name $pin] in the fast corner."
  }
  if {$kind eq "clock"} {
    return [expr {([lindex $early 0] + [lindex $late 0]) / 2}]
  }
  return [tcl::mathfunc::min {*}$early]
}

# Notify inputs whose data change sooner than the floor plus a margin (ps)
proc short_notify_inputs {margin} {
  lassign [notify_limits] budget mean
  set short {}
  foreach partition {u_part0 u_part1 u_part2 u_part3} {
    set floor [expr {[notify_arrival [get_pins $partition/clk] clock] + $mean + $budget + $margin}]
    foreach pin [get_pins $partition/notify_in_*] {
      set arrival [notify_arrival $pin data]
      if {$arrival < $floor} {
        lappend short $pin
        puts [format "Notify: %s at %.1f ps, floor %.1f ps" [get_full_name $pin] $arrival $floor]
      }
    }
  }
  return $short
}

# Put a delay cell before each short input, round by round, until none is short
proc hold_notify_inputs {margin prefix estimate} {
  set cells 0
  for {set round 0} {$round < 4} {incr round} {
    set short [short_notify_inputs $margin]
    if {![llength $short]} break
    foreach pin $short {
      set name ${prefix}_[incr cells]
      insert_buffer -buffer_cell $::env(TOP_NOTIFY_DELAY_CELL) -load_pins $pin -buffer_name $name -net_name ${name}_net
    }
    if {$estimate} {
      estimate_parasitics -placement
    }
  }
  if {[llength [short_notify_inputs $margin]]} {
    utl::error FLW 977 "Notify inputs stay before their floor after four rounds."
  }
  puts "Notify: $cells delay cells before the partitions' notify inputs, margin $margin ps"
  return $cells
}
