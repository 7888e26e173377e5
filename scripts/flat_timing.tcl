# Flat timing of the top with its partitions

proc stop {message} {
  puts "flat_timing: $message"
  puts "flat_timing: FAIL"
  exit 1
}

foreach name {FLAT_CORNER FLAT_MODE FLAT_LIBS FLAT_SDC TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF} {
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
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design kvc_top]} {
  stop "kvc_top does not link"
}
set partitions [lsort [lmap cell [get_cells -filter "ref_name == kvc_part" *] { get_full_name $cell }]]
if {$partitions ne {u_part0 u_part1 u_part2 u_part3}} {
  stop "partition instances are '$partitions', not u_part0 to u_part3"
}
puts "flat_timing: linked kvc_top with [llength [get_cells -hierarchical *]] cells, partitions $partitions"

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

# Constrain the mode. A routed layout has its clock trees, so its clocks propagate.
if {!$estimate} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {!$estimate} {
  set_propagated_clock [all_clocks]
}

# Require the rising clock edge at every register, since every register of the design uses it
set registers [all_registers -edge_triggered -clock_pins]
set rising [all_registers -edge_triggered -clock_pins -rise_clock [all_clocks]]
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
