# Hand-off read-back of the netlists with one corner's SPEF and one mode's SDC

proc fail {message} {
  puts "readback: $message"
  puts "readback: FAIL"
  exit 1
}

# Find the views of this corner and mode
set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)
set dir $::env(READBACK_DIR)
set top $::env(READBACK_TOP)
set part $::env(READBACK_PART)
set sdc $dir/[expr {$mode eq "func" ? "kvc_top.sdc" : "kvc_top_$mode.sdc"}]
set files [list $dir/$part.v $dir/$top.v $dir/${top}_$corner.spef $dir/${part}_$corner.spef $sdc]
foreach file $files {
  if {![file readable $file] || [file size $file] == 0} {
    fail "no file [file tail $file]"
  }
}
if {[info exists ::env(READBACK_THREADS)]} {
  sta::set_thread_count $::env(READBACK_THREADS)
}
puts "readback: corner $corner, mode $mode: [join [lmap file $files { file tail $file }] {, }]"

# Link both levels
foreach library $::env(READBACK_LIBS) {
  read_liberty $library
}
read_verilog $dir/$part.v
read_verilog $dir/$top.v
if {![link_design $top]} {
  fail "$top does not link"
}
set partitions [lsort [lmap cell [get_cells -filter "ref_name == $part" *] { get_full_name $cell }]]
puts "readback: linked $top with [llength [get_cells -hierarchical *]] cells, partitions [join $partitions {, }]"
if {[llength $partitions] != 4} {
  fail "four partitions expected"
}

# Read each level's parasitics, the partition's once for every copy
if {[catch {read_spef $dir/${top}_$corner.spef} message]} {
  fail "${top}_$corner.spef does not read: $message"
}
foreach partition $partitions {
  if {[catch {read_spef -path $partition $dir/${part}_$corner.spef} message]} {
    fail "${part}_$corner.spef does not read into $partition: $message"
  }
}
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
  fail "report_parasitic_annotation gave no count of unannotated drivers"
}
puts "readback: parasitics read, $unannotated drivers without parasitics"

# Read the mode's SDC on its own. The banks inside the partitions are derated by 10% for their
# typical-only view, as the partition's own constraints do, since the top's SDC only names the
# top's SRAMs.
if {[catch {read_sdc $sdc} message]} {
  fail "[file tail $sdc] does not read: $message"
}
set banks [get_lib_cells -quiet */fakeram_256x128]
if {[llength $banks] == 0} {
  fail "no Liberty cell fakeram_256x128 for the partitions' banks"
}
set_timing_derate -early 0.90 -cell_delay $banks
set_timing_derate -late 1.10 -cell_delay $banks
set clocks [lmap clock [all_clocks] { get_name $clock }]
set propagated [llength [lsearch -all [lmap clock [all_clocks] { get_property $clock is_propagated }] 1]]
puts "readback: [file tail $sdc] read, clocks [join $clocks {, }], $propagated of them propagated"

# Check the constraints
with_output_to_variable setup_report {check_setup -verbose}
set findings [lsearch -all -inline -regexp [split $setup_report "\n"] {^Warning|^Error|unclocked|loop|unconstrained}]
puts "readback: check_setup: [llength $findings] findings"
foreach line [lrange $findings 0 9] {
  puts "readback:   $line"
}

# Report setup and hold
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "readback: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
  $setup [total_negative_slack -max] $hold [total_negative_slack -min]]
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

# Report the worst slack of each port group against its budget
set port_groups {
  "app_ inputs"  {-from {app_valid app_first app_layer[*] app_data[*]}}
  "app_ready"    {-to {app_ready}}
  "req_ inputs"  {-from {req_valid req_layer[*] req_tag[*]}}
  "req_ready"    {-to {req_ready}}
  "str_ outputs" {-to {str_valid str_data[*] str_tag[*] str_last str_empty}}
  "axi_ inputs"  {-from {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}}
  "axi_ outputs" {-to {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}}
  "test inputs"  {-from {test_mode scan_en scan_in[*]}}
  "scan_out"     {-to {scan_out[*]}}
  "resets"       {-from {rst_n reg_rst_n}}
}
set untimed {}
foreach {group selection} $port_groups {
  lassign $selection direction names
  set slacks {}
  foreach delay {max min} {
    set ends [find_timing_paths $direction [get_ports $names] -path_delay $delay -group_path_count 1 -sort_by_slack]
    lappend slacks [expr {[llength $ends] ? [format "%.1f ps" [get_property [lindex $ends 0] slack]] : "none"}]
  }
  puts "readback: ports $group: setup slack [lindex $slacks 0], hold slack [lindex $slacks 1]"
  if {[lindex $slacks 0] eq "none" || ([lindex $slacks 1] eq "none" && $group ne "resets")} {
    lappend untimed $group
  }
}

# Report the clock insertion delay at the registers of both levels
report_clock_latency -include_internal_latency
foreach clock $clocks {
  set late {}
  set early {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set late_arrival [get_property $pin arrival_max_rise]
    set early_arrival [get_property $pin arrival_min_rise]
    if {[string is double -strict $late_arrival] && abs($late_arrival) < 1e6
        && [string is double -strict $early_arrival] && abs($early_arrival) < 1e6} {
      lappend late $late_arrival
      lappend early $early_arrival
    }
  }
  if {[llength $late] == 0} {
    fail "no register clock pin of $clock has an arrival"
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  puts [format "readback: %s at %d register pins: late %.1f to %.1f ps, mean %.1f; early %.1f to %.1f ps, mean %.1f" \
    $clock [llength $late] [lindex $late 0] [lindex $late end] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
    [lindex $early 0] [lindex $early end] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
}

if {[llength $untimed] > 0} {
  fail "no timed path at the ports: [join $untimed {, }]"
}
if {[llength [lsearch -all -regexp $findings {loop|unclocked}]] > 0} {
  fail "check_setup found loops or unclocked registers"
}
if {$setup < 0 || $hold < 0} {
  fail "negative slack"
}
puts "readback: PASS"
