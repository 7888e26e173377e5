# Flat timing of the top with its partitions

proc stop {message} {
  puts "flat_timing: $message"
  puts "flat_timing: FAIL"
  exit 1
}

foreach name {FLAT_CORNER FLAT_MODE FLAT_LIBS FLAT_SDC FLAT_TOP FLAT_PART TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE)}]
set parasitics [expr {$estimate ? "placement estimate" : "extracted"}]
set label "corner $::env(FLAT_CORNER), mode $::env(FLAT_MODE), $parasitics parasitics"
puts "flat_timing: $label"

# Refuse to time without parasitics. The estimate comes from placement and stands in for
# extraction only while the routed levels do not exist, so its results are labelled.
foreach name {TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF FLAT_SDC} {
  if {![file readable $::env($name)]} {
    stop "no file [string map [list [pwd]/ {}] $::env($name)] ($name)"
  }
}
if {$estimate} {
  puts "flat_timing: PLACEMENT ESTIMATE, not a sign-off figure: wires estimated from placement, ideal clocks"
}
if {[info exists ::env(FLAT_THREADS)]} {
  sta::set_thread_count $::env(FLAT_THREADS)
}

# Read the libraries and link the top with its four partitions
foreach lib $::env(FLAT_LIBS) {
  if {![file readable $lib]} {
    stop "no library [string map [list [pwd]/ {}] $lib]"
  }
  read_liberty $lib
}
set top_name $::env(FLAT_TOP)
set part_name $::env(FLAT_PART)
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design $top_name]} {
  stop "$top_name does not link"
}
set partitions [lsort [lmap cell [get_cells -filter "ref_name == $part_name" *] { get_full_name $cell }]]
if {$partitions ne {u_part0 u_part1 u_part2 u_part3}} {
  stop "instances of $part_name are '$partitions', not u_part0 to u_part3"
}
puts "flat_timing: linked $top_name with [llength [get_cells -hierarchical *]] cells, partitions $partitions of $part_name"

# Read each level's parasitics, the partition's once for every copy
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(PART_SPEF)
}
puts "flat_timing: parasitics of the top from [file tail $::env(TOP_SPEF)], of each partition from [file tail $::env(PART_SPEF)]"

# Find drivers without parasitics. A driver whose net has no load is harmless; any other
# stands for wire that the timing below leaves out. Sta does not join a partition's wire from
# one port straight to another with the top's nets on both sides, so such a feedthrough shows
# here as partially annotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set expected [dict create]
set drivers [dict create unannotated {} partially {}]
set missing_loads {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found ([0-9]+) unannotated drivers} $line -> count]} {
    set section unannotated
    dict set expected $section $count
  } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers} $line -> count]} {
    set section partially
    dict set expected $section $count
  } elseif {[regexp {^ (\S+)$} $line -> pin] && $section ne ""} {
    dict lappend drivers $section $pin
  } elseif {[regexp {^  (\S+)$} $line -> pin] && $section eq "partially"} {
    lappend missing_loads $pin
  } elseif {[string trim $line] ne ""} {
    stop "report_parasitic_annotation gave a line that this script does not read: $line"
  }
}
foreach section {unannotated partially} {
  if {![dict exists $expected $section] || [dict get $expected $section] != [llength [dict get $drivers $section]]} {
    stop "report_parasitic_annotation did not list its $section drivers"
  }
}
set unloaded 0
set gaps {}
foreach pin [dict get $drivers unannotated] {
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $pin]] -filter "direction == input"]
  if {[llength $loads] == 0 && [llength [get_ports -quiet -of_objects [get_nets -quiet -of_objects [get_pins $pin]]]] == 0} {
    incr unloaded
  } else {
    lappend gaps $pin
  }
}
set gaps [concat $gaps [dict get $drivers partially]]
puts "flat_timing: [llength [dict get $drivers unannotated]] drivers without parasitics, $unloaded of them without a load"
puts "flat_timing: [llength [dict get $drivers partially]] drivers with parasitics to only part of their loads, missing: [lrange $missing_loads 0 9]"

# Port reference of the top. The constraints' at_mean_arrival picks its pin among every register
# of the flat netlist, the partitions' too, which lands later than the top's own mean; top_mean
# counts the port delays from the top's own mean clock arrival at this corner instead.
set port_reference ""
if {[info exists ::env(FLAT_PORT_REFERENCE)]} {
  set port_reference $::env(FLAT_PORT_REFERENCE)
}
if {$port_reference ni {"" top_mean}} {
  stop "FLAT_PORT_REFERENCE is '$port_reference', not top_mean or empty"
}

# Rising-edge arrival of a clock at a register clock pin, early and late
proc rise_arrival {clock pin} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+) } $line -> found early late] && $found eq $clock} {
      return [list $early $late]
    }
  }
  return {}
}

# Stand-in for at_mean_arrival: virtual clocks whose ideal latencies are the mean early and the
# mean late arrival at the top's registers outside the partitions. A shifted waveform would move
# the output paths' capture edge into the launch cycle, so the latency carries the figure. The
# timer counts from a reference pin's late arrival for setup and its early arrival for hold, at
# inputs and outputs alike, as sign-off's top runs do; a launching clock takes its maximum latency
# for setup, but a capturing clock its minimum one. The input delays therefore take a clock with the
# early and late means as they are, and the output delays a second clock with the two swapped.
# The virtual clocks capture the output paths, so they take the clock's uncertainty too.
proc output_reference {options} {
  set clock_at [lsearch -exact $options -clock]
  set clock_name [lindex $options $clock_at+1]
  if {$clock_at >= 0 && [string match *_top_mean $clock_name]} {
    lset options $clock_at+1 ${clock_name}_out
  }
  return $options
}

proc top_mean_arrival {name} {
  global partitions sdc_text estimate
  set clock [get_clocks -quiet $name]
  if {[llength $clock] != 1} {
    stop "port reference: the constraints ask for the mean arrival of $name, which is no clock"
  }
  set virtual ${name}_top_mean
  if {[llength [get_clocks -quiet $virtual]]} {
    return [list -clock $virtual]
  }

  # Measure over the top's own registers, macros and clock gates left out
  if {!$estimate} {
    foreach other [all_clocks] {
      if {![get_property $other is_virtual]} {
        set_propagated_clock $other
      }
    }
  }
  set top_sum 0.0
  set top_early 0.0
  set top_late 0.0
  set top_count 0
  set flat_sum 0.0
  set flat_count 0
  set without 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    set range [rise_arrival $name $pin]
    if {[llength $range] != 2} {
      incr without
      continue
    }
    set middle [expr {([lindex $range 0] + [lindex $range 1]) / 2}]
    set flat_sum [expr {$flat_sum + $middle}]
    incr flat_count
    set inside 0
    foreach partition $partitions {
      if {[string match $partition/* [get_full_name $pin]]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      set top_sum [expr {$top_sum + $middle}]
      set top_early [expr {$top_early + [lindex $range 0]}]
      set top_late [expr {$top_late + [lindex $range 1]}]
      incr top_count
    }
  }
  if {$top_count == 0} {
    stop "port reference: no clock arrival of $name at the top's own registers at the $::env(FLAT_CORNER) corner"
  }
  set mean [expr {$top_sum / $top_count}]
  set early [expr {$top_early / $top_count}]
  set late [expr {$top_late / $top_count}]
  set period [get_property $clock period]
  if {$mean < 0 || $mean >= $period} {
    stop [format "port reference: mean clock arrival of %s %.1f ps, outside its period of %.1f ps" $name $mean $period]
  }

  # Create the virtual clocks of the input and the output delays
  set waveform [lmap edge [$clock waveform] { format %.3f [sta::time_sta_ui $edge] }]
  foreach clock_name [list $virtual ${virtual}_out] first [list $early $late] second [list $late $early] {
    create_clock -name $clock_name -period $period -waveform $waveform
    set_clock_latency -min [format %.3f $first] [get_clocks $clock_name]
    set_clock_latency -max [format %.3f $second] [get_clocks $clock_name]
  }
  set copied 0
  foreach line [split $sdc_text "\n"] {
    if {[regexp {^\s*set_clock_uncertainty\s+(.*\S)\s+\[get_clocks \{?([^\s\]\}]+)\}?\]\s*$} $line -> options target] && $target eq $name} {
      set_clock_uncertainty {*}$options [get_clocks [list $virtual ${virtual}_out]]
      incr copied
    }
  }
  puts [format "flat_timing: port reference %s, corner %s: %.1f ps early, %.1f ps late, mean %.1f ps, at %d top registers (%.1f ps over all %d registers of the flat netlist, %d registers without a rising arrival); virtual clocks %s and %s_out with %d uncertainty lines" \
    $name $::env(FLAT_CORNER) $early $late $mean $top_count [expr {$flat_count ? $flat_sum / $flat_count : 0}] $flat_count $without $virtual $virtual $copied]
  return [list -clock $virtual]
}

# Write the constraints with the stand-in, without the sign-off helper
set sdc $::env(FLAT_SDC)
if {$port_reference eq "top_mean"} {
  if {![info exists ::env(FLAT_SDC_COPY)] || $::env(FLAT_SDC_COPY) eq ""} {
    stop "FLAT_SDC_COPY, the file for the constraints with the top's mean reference, is not set"
  }
  set handle [open $sdc]
  set sdc_text [read $handle]
  close $handle
  set copy_text [regsub -all -line {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $sdc_text {}]
  set replaced [regsub -all {\[at_mean_arrival (\w+)\]} $copy_text {[top_mean_arrival \1]} copy_text]
  set outputs [regsub -all -line {^(\s*set_output_delay\s+)\{\*\}(\$\w+)} $copy_text {\1{*}[output_reference \2]} copy_text]
  if {$replaced == 0} {
    stop "port reference: [file tail $sdc] takes no port reference from at_mean_arrival"
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival} $copy_text]} {
    stop "port reference: [file tail $sdc] uses the sign-off helper in a form that this script does not replace"
  }
  set handle [open $::env(FLAT_SDC_COPY) w]
  puts $handle "# Generated by scripts/flat_timing.tcl from [file tail $sdc], whose at_mean_arrival references"
  puts $handle "# are replaced by top_mean_arrival of that script: virtual clocks at the top's own mean clock arrival"
  puts -nonewline $handle $copy_text
  close $handle
  set sdc $::env(FLAT_SDC_COPY)
  puts "flat_timing: port reference from the top's own registers, $replaced references replaced and $outputs output delay commands moved to the output clocks in [file tail $sdc]"
}

# Constrain the mode. A routed layout has its clock trees, so its clocks propagate.
if {!$estimate} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {!$estimate} {
  set real_clocks {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      lappend real_clocks $clock
    }
  }
  set_propagated_clock $real_clocks
}

# Require the rising clock edge at every register, since every register of the design uses it. The
# timer's arrivals decide, not the structure: a clock gate whose SE pin the constraints hold at 1
# passes only the falling edge, which all_registers -rise_clock does not see.
proc rise_arrives {pin} {
  sta::redirect_string_begin
  report_arrival $pin
  set text [sta::redirect_string_end]
  if {[string trim $text] eq ""} {
    stop "no arrival report at [get_full_name $pin]"
  }
  regexp -line {^\(\S+ [\^v]\) r -?[0-9]} $text
}
set registers [all_registers -edge_triggered -clock_pins]
set rising {}
foreach pin $registers {
  if {[rise_arrives $pin]} {
    lappend rising $pin
  }
}
set unclocked_count [expr {[llength $registers] - [llength $rising]}]
puts "flat_timing: [llength $rising] of [llength $registers] register clock pins see a rising clock edge"

# Require a timed check at every endpoint in functional mode. In shift mode the scan enable pins
# are constant and the functional inputs of the scan flops are switched off, so those stay unconstrained.
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints}
set unconstrained_count 0
foreach line [split $unconstrained "\n"] {
  if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $line -> count]} {
    set unconstrained_count $count
  } elseif {[string trim $line] ne ""} {
    stop "check_setup gave a line that this script does not read: $line"
  }
}
puts "flat_timing: $unconstrained_count unconstrained endpoints"

# The top's constraints derate its own typical-only SRAMs. The partitions' banks, which only the
# flat netlist holds, have a typical view alone too: derate them by 10% as the partition's
# constraints do.
set banks [get_lib_cells -quiet */fakeram_256x128]
if {[llength $banks] == 0} {
  stop "no Liberty cell fakeram_256x128 for the partitions' banks"
}
set_timing_derate -early 0.90 -cell_delay $banks
set_timing_derate -late 1.10 -cell_delay $banks

# Report setup and hold over the whole design
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "flat_timing: setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
puts [format "flat_timing: hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]

# Report the worst slack of the paths from and to the top's ports
set port_slacks {}
foreach delay {max min} {
  foreach selection [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]] {
    set ends [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -sort_by_slack]
    lappend port_slacks [expr {[llength $ends] ? [format "%.1f ps" [get_property [lindex $ends 0] slack]] : "none"}]
  }
}
puts [format "flat_timing: port paths, setup WNS %s from inputs and %s to outputs, hold WNS %s from inputs and %s to outputs" {*}$port_slacks]

# Report the worst paths through the bus pins of the partitions
set buses {append_* stream_* broadcast_* notify_*}
set boundary [get_pins [concat {*}[lmap partition $partitions { lmap bus $buses { string cat $partition / $bus } }]]]
puts "flat_timing: [llength $boundary] bus pins on the partitions"
foreach delay {max min} kind {setup hold} {
  puts "flat_timing: worst $kind paths through a partition's bus pin"
  report_checks -path_delay $delay -through $boundary -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end
  report_checks -path_delay $delay -through $boundary -format full_clock_expanded -fields {fanout cap slew} -digits 1
}

# Minimum input budgets of the partitions' buses against the flat design. For each partition and
# bus, the least early arrival at the first cells behind the bus's input pins, which stand at the
# pins, is counted from the mean clock arrival of that partition's registers, midway between
# early and late as the partition's port budgets count. The
# partition's functional constraints assume that the data change no sooner than their -min
# input delay; where the flat design shows an earlier arrival at the fast corner, where the
# budgets were derived and where hold binds, that budget is contradicted. Other corners print
# their arrivals and say where one comes before its budget, unjudged.
proc arrival_range {pin} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  set early {}
  set late {}
  foreach line [split $text "\n"] {
    if {![string match "(clk ^)*" $line]} continue
    foreach {- e l} [regexp -all -inline {[rf] (-?[0-9]+\.?[0-9]*):(-?[0-9]+\.?[0-9]*)} $line] {
      lappend early $e
      lappend late $l
    }
  }
  if {![llength $early]} { return {} }
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}
set budget_faults {}
if {!$estimate && $::env(FLAT_MODE) eq "func"} {
  if {![info exists ::env(FLAT_PART_SDC)] || ![file readable $::env(FLAT_PART_SDC)]} {
    stop "no partition constraints to compare the minimum input budgets with (FLAT_PART_SDC)"
  }
  set budgets [dict create]
  set sdc_file [open $::env(FLAT_PART_SDC)]
  foreach line [split [read $sdc_file] "\n"] {
    if {[regexp {^set_input_delay .* -min ([-0-9.]+) \[get_ports \{(\w+_in)_\*\}\]} $line -> delay bus]} {
      dict set budgets $bus $delay
    }
  }
  close $sdc_file
  if {[lsort [dict keys $budgets]] ne {append_in broadcast_in notify_in stream_in}} {
    stop "the partition constraints give minimum input delays for '[dict keys $budgets]', not the four buses"
  }
  foreach partition $partitions {
    set sum 0.0
    set count 0
    foreach pin $rising {
      if {![string match $partition/* [get_full_name $pin]] || [get_property $pin lib_pin_name] ne "CLK"} continue
      if {[get_property [$pin instance] is_macro]} continue
      set range [arrival_range $pin]
      if {[llength $range] == 2} {
        set sum [expr {$sum + ([lindex $range 0] + [lindex $range 1]) / 2}]
        incr count
      }
    }
    if {$count < 4000} {
      stop "only $count register clock pins with a clock arrival in $partition"
    }
    set mean [expr {$sum / $count}]
    dict for {bus budget} $budgets {
      set least ""
      set least_pin ""
      foreach net [get_nets $partition/${bus}_*] {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          if {[get_property $load is_hierarchical]} continue
          set range [arrival_range $load]
          if {[llength $range] == 2 && ($least eq "" || [lindex $range 0] < $least)} {
            set least [lindex $range 0]
            set least_pin [get_full_name $load]
          }
        }
      }
      if {$least eq ""} {
        set constant [llength [get_pins -quiet $partition/${bus}_*]]
        puts "flat_timing: minimum input $partition $bus: no timed arrival at any of its $constant pins (tied or constant)"
        continue
      }
      set margin [expr {$least - $mean}]
      puts [format "flat_timing: minimum input %s %s: least arrival %.1f ps at %s, mean clock arrival %.1f ps of %d registers, %.1f ps after it; budget %s ps" \
        $partition $bus $least $least_pin $mean $count $margin $budget]
      if {$margin < $budget && $::env(FLAT_CORNER) ne "fast"} {
        puts [format "flat_timing: minimum input %s %s before its budget at this corner, not judged: the budgets are derived and judged at the fast corner, where hold binds" $partition $bus]
      } elseif {$margin < $budget} {
        lappend budget_faults [format "%s %s arrives %.1f ps after the mean clock, before its budget of %s ps" $partition $bus $margin $budget]
      }
    }
  }
}

# Report the worst endpoints of the whole design, by slack over every path group, so that the
# reset synchronizers' max-delay bounds stand where their slack puts them
foreach delay {max min} kind {setup hold} {
  puts "flat_timing: worst $kind paths"
  report_checks -path_delay $delay -group_path_count 8 -endpoint_path_count 1 -sort_by_slack -format end
}

# Judge
set faults {}
if {$unclocked_count > 0} {
  lappend faults "$unclocked_count register clock pins without a rising clock edge"
}
if {$unconstrained_count > 0 && $::env(FLAT_MODE) eq "func"} {
  lappend faults "$unconstrained_count unconstrained endpoints"
}
if {[llength $gaps] > 0} {
  lappend faults "[llength $gaps] loaded drivers without full parasitics ([lrange $gaps 0 9])"
}
foreach fault $budget_faults {
  lappend faults "minimum input budget contradicted: $fault"
}
# Setup slack must stay at least the floor given, in ps: release 1.1 keeps release 1.0's +18.5 ps
set setup_floor 0.0
if {[info exists ::env(FLAT_MIN_SETUP)] && $::env(FLAT_MIN_SETUP) ne ""} {
  set setup_floor $::env(FLAT_MIN_SETUP)
}
if {$setup_wns < $setup_floor} {
  lappend faults [format "setup WNS %.1f ps, below the floor of %.1f ps" $setup_wns $setup_floor]
}
if {$hold_wns < 0} {
  lappend faults [format "hold WNS %.1f ps" $hold_wns]
}
if {[llength $faults]} {
  puts "flat_timing: [join $faults {, }]"
  puts "flat_timing: FAIL ($label)"
  exit 1
}
puts "flat_timing: PASS ($label)"
