# Clock report of one level at one corner

proc stop {message} {
  puts "clock_report: FAIL $message"
  exit 1
}

# Run a report and return its text
proc report_text {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    stop "[lindex $args 0]: $message"
  }
  return $text
}

foreach name {CLOCK_LEVEL CLOCK_CORNER CLOCK_LIBS CLOCK_NETLIST CLOCK_SPEF CLOCK_SDC CLOCK_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)

# A top names the module of its partitions, a partition names none
set part_name [expr {[info exists ::env(CLOCK_PARTITION)] ? $::env(CLOCK_PARTITION) : ""}]
set is_top [expr {$part_name ne ""}]
set clocks [expr {$is_top ? {clk reg_clk} : {clk}}]
set spef_name [file tail $::env(CLOCK_SPEF)]
puts "clock_report: $level, $corner corner, parasitics $::env(CLOCK_SPEF)"
if {[info exists ::env(CLOCK_THREADS)]} {
  sta::set_thread_count $::env(CLOCK_THREADS)
}

# Check every input before the first read
set inputs [concat $::env(CLOCK_LIBS) [list $::env(CLOCK_NETLIST) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)]]
if {$is_top} {
  if {![info exists ::env(CLOCK_BLOCK_LIB)] || $::env(CLOCK_BLOCK_LIB) eq ""} {
    stop "CLOCK_BLOCK_LIB, the partition's timing view, is not set"
  }
  lappend inputs $::env(CLOCK_BLOCK_LIB)
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    stop "no file $file"
  }
}

# Read the libraries and link the level
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
if {$is_top} {
  read_liberty $::env(CLOCK_BLOCK_LIB)
}
read_verilog $::env(CLOCK_NETLIST)
if {![link_design $level]} {
  stop "$level does not link"
}
set partitions {}
if {$is_top} {
  set partitions [lsort [lmap cell [get_cells -filter "ref_name == $part_name" *] { get_full_name $cell }]]
  if {$partitions ne {u_part0 u_part1 u_part2 u_part3}} {
    stop "instances of $part_name are '$partitions', not u_part0 to u_part3"
  }
}
puts "clock_report: linked $level with [llength [get_cells *]] cells"

# Read the parasitics
read_spef $::env(CLOCK_SPEF)

# Constrain the level with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
foreach clock $clocks {
  if {[get_clocks -quiet $clock] eq ""} {
    stop "no clock $clock in [file tail $::env(CLOCK_SDC)]"
  }
}

# Refuse a clock net without parasitics
set annotation [report_text report_parasitic_annotation -report_unannotated]
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^ (\S+)$} $line -> pin]} {
    lappend unannotated $pin
  }
}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> count]} {
  stop "report_parasitic_annotation gave no count of unannotated drivers"
}
set clock_gaps {}
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin ne "" && [sta::is_clock $pin]} {
    lappend clock_gaps $name
  }
}
if {[llength $clock_gaps]} {
  stop "[llength $clock_gaps] clock drivers without parasitics in $spef_name: [lrange $clock_gaps 0 4]"
}
puts "clock_report: [llength $unannotated] drivers without parasitics, none on a clock net"

# Late arrival of the clock's rising edge at a pin, with the pin's own transition, in ps
proc late_arrival {clock pin} {
  set text [report_text report_arrival -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {[regexp "^\\($clock \\^\\) r \[-0-9.\]+:(-?\[0-9.\]+) " $line -> late]} {
      return $late
    }
  }
  return ""
}

proc arrivals {clock pins} {
  set found {}
  foreach pin $pins {
    set late [late_arrival $clock $pin]
    if {$late eq ""} {
      stop "no arrival of $clock at [get_full_name $pin]"
    }
    dict set found [get_full_name $pin] $late
  }
  return $found
}

proc extremes {found} {
  set sorted [lsort -real -stride 2 -index 1 $found]
  set sum [tcl::mathop::+ 0.0 {*}[dict values $found]]
  list [lindex $sorted 0] [lindex $sorted 1] [expr {$sum / [dict size $found]}] [lindex $sorted end] [lindex $sorted end-1]
}

# Sort the clock pins of each clock into registers, SRAMs and partitions
set registers [dict create]
set register_set [dict create]
foreach clock $clocks {
  set own {}
  set srams {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {$is_top && [get_property [$pin instance] ref_name] eq $part_name} continue
    if {[get_property [$pin instance] is_memory]} {
      lappend srams $pin
    } else {
      lappend own $pin
      dict set register_set [get_full_name $pin] 1
    }
  }
  if {![llength $own]} {
    stop "no register clock pins of $clock"
  }
  dict set registers $clock own [arrivals $clock $own]
  dict set registers $clock srams [arrivals $clock $srams]
  set blocks {}
  foreach partition $partitions {
    if {[late_arrival $clock [get_pins $partition/clk]] ne ""} {
      lappend blocks [get_pins $partition/clk]
    }
  }
  dict set registers $clock partitions [arrivals $clock $blocks]
  puts "clock_report: $clock reaches [llength $own] register clock pins, [llength $srams] SRAM clock pins and [llength $blocks] partitions"
}
if {$is_top && [dict size [dict get $registers clk partitions]] != 4} {
  stop "clk does not reach the clock pins of all four partitions"
}

# Worst skew of each clock over the timed paths, from report_clock_skew. Its -clocks option
# fails in this version of the timer, so every clock is reported and each section is read. It can
# crash when run on more than one thread, so it runs on one. Each figure must add up from its
# parts, because the timer keeps the skews of its first call and gives wrong parts after any change.
# The partitions' own tree latency, from their timing views, counts at their clock pins.
proc clock_skew {check} {
  sta::set_thread_count 1
  set text [report_text report_clock_skew -$check -include_internal_latency -digits 3]
  set found {}
  set clock ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
      dict set found $clock [dict create parts 0.0]
    } elseif {$clock eq ""} {
      if {$line ne ""} {
        stop "report_clock_skew -$check gave a line before its first clock: $line"
      }
    } elseif {[regexp {^(-?[0-9.]+) (source|target) latency (\S+) [\^v]$} $line -> value end pin]} {
      dict set found $clock $end $pin
      dict set found $clock parts [expr {[dict get $found $clock parts] + $value}]
    } elseif {[regexp {^(-?[0-9.]+) (source|target) internal clock delay$} $line -> value end]} {
      dict set found $clock parts [expr {[dict get $found $clock parts] + $value}]
    } elseif {[regexp {^(-?[0-9.]+) (clock uncertainty|CRPR)$} $line -> value]} {
      dict set found $clock parts [expr {[dict get $found $clock parts] + $value}]
    } elseif {[regexp "^(-?\[0-9.\]+) $check skew$" $line -> value]} {
      dict set found $clock skew $value
    } elseif {![regexp {^-+$} $line] && $line ne ""} {
      stop "report_clock_skew -$check gave a line that this script does not read: $line"
    }
  }
  dict for {clock values} $found {
    if {[dict exists $values skew] && abs([dict get $values skew] - [dict get $values parts]) > 0.01} {
      stop "report_clock_skew -$check gives $clock a skew of [dict get $values skew] ps, not the sum of its parts"
    }
  }
  if {[info exists ::env(CLOCK_THREADS)]} {
    sta::set_thread_count $::env(CLOCK_THREADS)
  }
  return $found
}

proc pin_kind {pin} {
  global register_set is_top part_name
  if {[dict exists $register_set $pin]} {
    return register
  }
  set cell [[get_pins $pin] instance]
  if {$is_top && [get_property $cell ref_name] eq $part_name} {
    return partition
  }
  if {[get_property $cell is_memory]} {
    return SRAM
  }
  if {[get_property $cell is_clock_gate]} {
    return "clock gate"
  }
  return [get_property $cell ref_name]
}

set skews [dict create]
foreach check {setup hold} {
  dict set skews $check [clock_skew $check]
}

# Write the table
set digits {%.1f}
set lines {}
lappend lines "Clocks of $level, $corner corner, parasitics $spef_name, propagated clocks"
lappend lines "Arrivals are late arrivals of the rising clock edge at the pin, from the clock port, in ps."
foreach clock $clocks {
  set own [dict get $registers $clock own]
  lassign [extremes $own] first_pin first mean last last_pin
  lappend lines ""
  lappend lines "clock $clock"
  lappend lines [format "  %-34s %9d" "register clock pins" [dict size $own]]
  lappend lines [format "  %-34s %9.1f  %s" "insertion delay, minimum" $first $first_pin]
  lappend lines [format "  %-34s %9.1f" "insertion delay, mean" $mean]
  lappend lines [format "  %-34s %9.1f  %s" "insertion delay, maximum" $last $last_pin]
  lappend lines [format "  %-34s %9.1f" "skew over all register pins" [expr {$last - $first}]]
  foreach check {setup hold} {
    set found [dict get $skews $check]
    if {![dict exists $found $clock skew] || ![dict exists $found $clock source] || ![dict exists $found $clock target]} {
      stop "report_clock_skew -$check gave no skew of $clock"
    }
    set launch [dict get $found $clock source]
    set capture [dict get $found $clock target]
    lappend lines [format "  %-34s %9.1f  %s to %s" "$check skew on timed paths" [dict get $found $clock skew] \
      "$launch ([pin_kind $launch])" "$capture ([pin_kind $capture])"]
  }
  foreach group {srams partitions} label {"SRAM clock pins" "partition clock pins"} {
    set found [dict get $registers $clock $group]
    if {[dict size $found] == 0} continue
    lappend lines [format "  %-34s %9d" $label [dict size $found]]
    dict for {pin late} $found {
      lappend lines [format "    %-48s %9.1f" $pin $late]
    }
  }
}
lappend lines ""
lappend lines "Skews on timed paths are from report_clock_skew, with the clock uncertainty, the CRPR credit"
lappend lines "and the internal clock latency of the partitions' timing views."

set table [open $::env(CLOCK_TABLE) w]
puts $table [join $lines "\n"]
close $table
puts [join $lines "\n"]
puts "clock_report: $level $corner written to $::env(CLOCK_TABLE)"
