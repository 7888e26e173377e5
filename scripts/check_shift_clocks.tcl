# Shift-mode clock check: every scan flop of a level must take a rising clock edge at its clock
# pin under the level's shift-mode constraints, so that the timer checks setup and hold at its
# scan input. A clock gate whose SE pin the constraints hold at 1 passes only the falling edge to
# the registers behind it, and the check then fails.
#
# Inputs (environment): SHIFT_LEVEL, the level's name; SHIFT_SDC, its shift-mode constraints;
# SHIFT_LIBS, the cell and SRAM Liberty files; SHIFT_BLOCK_LIB, a partition's timing view for a
# top, or empty; TECH_LEF and SHIFT_LEFS, the technology and the cells' abstracts. The layout comes
# as DEF (SHIFT_DEF) or as a netlist (SHIFT_NETLIST). The check fails on any missing input, any warning while the
# constraints are read, a level without scan flops, or an arrival that it can't read.

set level $::env(SHIFT_LEVEL)
proc fail {message} {
  puts "check_shift_clocks: FAIL: $message"
  exit 1
}
foreach name {SHIFT_LEVEL SHIFT_SDC SHIFT_LIBS TECH_LEF SHIFT_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

# Libraries, then the layout
foreach library [concat $::env(SHIFT_LIBS) [expr {[info exists ::env(SHIFT_BLOCK_LIB)] ? $::env(SHIFT_BLOCK_LIB) : ""}]] {
  if {![file exists $library]} {
    fail "no file $library"
  }
  read_liberty $library
}
foreach file [concat $::env(TECH_LEF) $::env(SHIFT_LEFS)] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SHIFT_LEFS) {
  read_lef $lef
}
if {[info exists ::env(SHIFT_DEF)] && $::env(SHIFT_DEF) ne ""} {
  if {![file exists $::env(SHIFT_DEF)]} {
    fail "no file $::env(SHIFT_DEF)"
  }
  read_def $::env(SHIFT_DEF)
  set source $::env(SHIFT_DEF)
} elseif {[info exists ::env(SHIFT_NETLIST)] && [file exists $::env(SHIFT_NETLIST)]} {
  read_verilog $::env(SHIFT_NETLIST)
  link_design $level
  set source $::env(SHIFT_NETLIST)
} else {
  fail "no layout: set SHIFT_DEF or SHIFT_NETLIST to a file"
}
if {![file exists $::env(SHIFT_SDC)]} {
  fail "no file $::env(SHIFT_SDC)"
}

# The shift-mode constraints; any warning while they are read fails the check
utl::teeStringBegin
set status [catch {source $::env(SHIFT_SDC)} message]
set sdc_messages [utl::teeStringEnd]
if {$status} {
  fail "reading [file tail $::env(SHIFT_SDC)]: $message"
}
set warnings [regexp -all -line {^(\[WARNING|Warning)} $sdc_messages]
if {$warnings} {
  fail "$warnings warnings while reading [file tail $::env(SHIFT_SDC)]"
}
set clock_names [lmap clock [all_clocks] { get_name $clock }]
if {[llength $clock_names] == 0} {
  fail "no clock in [file tail $::env(SHIFT_SDC)]"
}

# The scan flops: every instance of a scan flop cell of the kit, chained or spare
set flops [get_cells -hierarchical -filter "ref_name =~ SDF*" *]
if {[llength $flops] == 0} {
  fail "$level has no scan flop in [file tail $source]"
}

# A flop is clocked with a rising edge when report_arrival gives a rise arrival at its clock pin
# from any clock's edge. Every line of the report must parse.
set rising 0
set missing {}
foreach flop $flops {
  set pin [get_pins -of_objects $flop -filter "name == CLK"]
  if {[llength $pin] != 1} {
    fail "[get_full_name $flop] has no clock pin CLK"
  }
  # The body runs in with_output_to_variable's own scope, so it takes the pin as a value.
  with_output_to_variable text [list report_arrival $pin]
  if {[string trim $text] eq ""} {
    fail "no arrival report at [get_full_name $pin]"
  }
  set clocked 0
  set lines 0
  foreach line [split [string trim $text] "\n"] {
    if {![regexp {^\(([^ ]+) ([\^v])\) r ([-0-9.:]+) f ([-0-9.:]+)$} [string trim $line] -> clock edge rise fall]} {
      fail "unparsed arrival line at [get_full_name $pin]: $line"
    }
    if {$clock ni $clock_names} {
      fail "arrival from unknown clock $clock at [get_full_name $pin]"
    }
    incr lines
    if {[regexp {^-?[0-9.]+:-?[0-9.]+$} $rise]} {
      set clocked 1
    } elseif {$rise ne "---:---"} {
      fail "unparsed rise arrival $rise at [get_full_name $pin]"
    }
  }
  if {$clocked} {
    incr rising
  } else {
    lappend missing [get_full_name $flop]
  }
}

set total [llength $flops]
puts [format "check_shift_clocks: %s: %d of %d scan flops clocked with a rising edge in the shift mode (%s)" \
  $level $rising $total [file tail $::env(SHIFT_SDC)]]
if {[llength $missing]} {
  puts "check_shift_clocks: without a rising edge, first 10: [lrange $missing 0 9]"
  fail "$level: [llength $missing] of $total scan flops get no rising clock edge in the shift mode"
}
puts "check_shift_clocks: PASS"
