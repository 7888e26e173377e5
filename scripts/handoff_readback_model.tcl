# Hand-off read-back of the abstract and one timing model

proc fail {message} {
  puts "readback: $message"
  puts "readback: FAIL"
  exit 1
}

# Find the views of this corner
set corner $::env(READBACK_CORNER)
set top $::env(READBACK_TOP)
set lef $::env(READBACK_DIR)/$top.lef
set liberty $::env(READBACK_DIR)/${top}_$corner.lib
foreach file [list $lef $liberty] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "no file [file tail $file]"
  }
}

# Read the technology, a site for the die and the block's own views
read_lef $::env(READBACK_TECH_LEF)
foreach cell_lef $::env(READBACK_CELL_LEFS) {
  read_lef $cell_lef
}
if {[catch {read_lef $lef} message]} {
  fail "[file tail $lef] does not read: $message"
}
if {[catch {read_liberty $liberty} message]} {
  fail "[file tail $liberty] does not read: $message"
}

# Check that both views describe the top with the same signal pins
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  fail "[file tail $lef] has no macro $top"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set lef_pins {}
set directions [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend lef_pins [$mterm getName]
  dict set directions [$mterm getName] [string tolower [$mterm getIoType]]
}
set lib_cell [get_lib_cells -quiet */$top]
if {[llength $lib_cell] == 0} {
  fail "[file tail $liberty] has no cell $top"
}
set lib_pins [lmap pin [get_lib_pins -of_objects $lib_cell] { get_name $pin }]
set buses [dict create]
foreach pin $lef_pins {
  if {[regexp {^(.+)\[([0-9]+)\]$} $pin -> bus bit]} {
    dict set buses $bus [expr {max($bit, [dict exists $buses $bus] ? [dict get $buses $bus] : 0)}]
    dict set directions $bus [dict get $directions $pin]
  } else {
    dict set buses $pin -1
  }
}
set only_lef {}
foreach pin $lef_pins {
  if {$pin ni $lib_pins} {
    lappend only_lef $pin
  }
}
set only_lib {}
foreach pin $lib_pins {
  if {$pin ni $lef_pins && ![dict exists $buses $pin]} {
    lappend only_lib $pin
  }
}
puts [format "readback: %s: macro %s %.3f x %.3f um, %d signal pins, class %s" \
  [file tail $lef] $top $width $height [llength $lef_pins] [$master getType]]
puts "readback: [file tail $liberty]: cell $top, [llength $lib_pins] pins and buses"
if {[llength $only_lef] > 0 || [llength $only_lib] > 0} {
  fail "pins differ: only in the LEF [lrange $only_lef 0 4], only in the Liberty [lrange $only_lib 0 4]"
}

# Write a test top with one copy of the block, every pin wired to a port of its own
set test_top $::env(READBACK_OUT)/readback_top_$corner.v
set handle [open $test_top w]
puts $handle "module readback_top ([join [dict keys $buses] {, }]);"
dict for {bus msb} $buses {
  set range [expr {$msb >= 0 ? "\[$msb:0\] " : ""}]
  puts $handle "  [dict get $directions $bus] $range$bus;"
}
puts $handle "  $top u_block ([join [lmap bus [dict keys $buses] { string cat . $bus ( $bus ) }] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $test_top
if {[catch {link_design readback_top} message]} {
  fail "the test top does not link: $message"
}

# Place the block in an empty die with a 20 um margin
set margin 20
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 5 5 [expr {$width + 2 * $margin - 5}] [expr {$height + 2 * $margin - 5}]]
set instance [[ord::get_db_block] findInst u_block]
$instance setOrigin [expr {$margin * $dbu}] [expr {$margin * $dbu}]
$instance setPlacementStatus FIRM
set box [$instance getBBox]
puts [format "readback: u_block placed at (%.3f, %.3f) to (%.3f, %.3f) in a die of %.3f x %.3f um" \
  [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
  [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
  [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]

# Time the block's model from the test top's ports
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 2000 [get_ports reg_clk]
set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set inputs [lsearch -all -inline -not -exact $inputs [get_ports reg_clk]]
set_input_delay -clock clk 0 $inputs
set_output_delay -clock clk 0 [all_outputs]
# Report the constraints' check, the clock pin loads, the arcs and the paths through the block
with_output_to_variable setup_report {check_setup -verbose}
set setup_lines [llength [lsearch -all -regexp [split $setup_report "\n"] {\S}]]
puts "readback: check_setup on the test top: $setup_lines lines of warnings"
foreach pin {clk reg_clk} {
  set capacitance [get_property [get_lib_pins */$top/$pin] capacitance]
  puts [format "readback: %s pin capacitance %.2f fF" $pin $capacitance]
}
set arcs [llength [concat {*}[get_timing_edges -of_objects [get_cells u_block]]]]
puts "readback: $arcs timing arcs on u_block"
if {$arcs == 0} {
  fail "the model of $top has no timing arcs"
}
with_output_to_variable through {report_checks -from $inputs -to [all_outputs] -unconstrained -format end -group_path_count 100}
set paths {}
foreach line [split $through "\n"] {
  if {[regexp {^(\S+) \(output\)\s+\S+\s+(\S+)} $line -> endpoint arrival]} {
    lappend paths "$endpoint at $arrival ps"
  }
}
puts "readback: [llength $paths] paths from an input to an output through the block[expr {[llength $paths] ? ": [join $paths {, }]" : ""}]"
# Keep the worst paths in the log
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
puts "readback: PASS"
