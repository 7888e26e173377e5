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
  report_checks -path_delay $delay -through $boundary -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay $delay -through $boundary -format full_clock_expanded -fields {fanout cap slew} -digits 1
}

# Report the worst paths of the whole design
foreach delay {max min} kind {setup hold} {
  puts "flat_timing: worst $kind paths"
  report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -format end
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
if {$setup_wns < 0} {
  lappend faults [format "setup WNS %.1f ps" $setup_wns]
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
