# Top hand-off views

# Load one corner and the routed top, and extract its wires with the vias' resistance
foreach library $::env(TOP_HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(TOP_HANDOFF_DB)
source [file join [file dirname [info script]] cut_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set corner $::env(TOP_HANDOFF_CORNER)
set handoff $::env(TOP_HANDOFF_DIR)
set top [[ord::get_db_block] getName]
write_spef $::env(TOP_HANDOFF_SPEF)
read_spef $::env(TOP_HANDOFF_SPEF)

# Tell whether a register's clock comes through a clock gate, walking its clock net back to a port
proc behind_clock_gate {pin} {
  set block [ord::get_db_block]
  set name [get_full_name $pin]
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    utl::error FLW 943 "No pin $name in the layout."
  }
  for {set step 0} {$step < 40} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set instance [$driver getInst]
    if {[string match ICG* [[$instance getMaster] getName]]} {
      return 1
    }
    set inputs [lsearch -all -inline -not -regexp [lmap term [$instance getITerms] {
      expr {[$term isInputSignal] ? $term : "-"} }] {^-$}]
    set iterm [lindex $inputs 0]
    foreach term $inputs {
      if {[[$term getMTerm] getName] in {A CLK}} {
        set iterm $term
      }
    }
  }
  return 0
}

# Midway between early and late arrival of a clock's rising edge at a pin
proc rise_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set at [string first "($clock ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length "($clock ^) r "]}] end] %f:%f early late] != 2} {
    return ""
  }
  set rise [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
  expr {($early + $late) / 2.0 - $rise}
}

# Pick the reference pin for a clock's port budgets. The pin of at_mean_arrival stands unless a
# clock gate feeds it; the nearest register without a clock gate to the mean then stands in. The
# pin is found at the slow corner and serves every corner, so the budgets at the fast corner move
# with its arrival there (the integration guide, section Hand-off views, gives the figures).
proc reference_pin {clock mean_pin} {
  if {![behind_clock_gate $mean_pin]} {
    return $mean_pin
  }
  set mean [mean_clock_arrival $clock]
  set best ""
  set best_gap 1e9
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro] || [behind_clock_gate $pin]} {
      continue
    }
    set arrival [rise_arrival $pin $clock]
    if {$arrival ne "" && abs($arrival - $mean) < $best_gap} {
      set best $pin
      set best_gap [expr {abs($arrival - $mean)}]
    }
  }
  if {$best eq ""} {
    utl::error FLW 944 "No register of $clock without a clock gate for the reference pin."
  }
  return $best
}

# Copy a mode's constraints with each at_mean_arrival replaced by the reference pin that it gave
# when the mode's SDC was read in this session, so that the copy sources nothing
proc write_mode_sdc {source target corner} {
  set handle [open $source]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  set output [open $target w]
  set resolved 0
  foreach line $lines {
    if {[regexp {^source .*/sdc\.tcl$} $line]} {
      puts $output "# Each reference below is the register clock pin nearest its clock's mean arrival, as the"
      puts $output "# sign-off procedure found it on the routed and extracted top at the $corner corner when"
      puts $output "# make top-handoff wrote this file, or the nearest register without a clock gate where"
      puts $output "# the register it found has one. The budgets thus count from that mean arrival."
      puts $output "# The netlist holds the clock trees, so the clocks propagate."
      puts $output "set_propagated_clock \[all_clocks\]"
      continue
    }
    if {[regexp {^set (\S+) \[at_mean_arrival (\S+)\]$} $line -> name clock]} {
      set reference [set ::$name]
      set index [lsearch -exact $reference -reference_pin]
      if {$index < 0} {
        utl::error FLW 940 "at_mean_arrival $clock gave no reference pin: $reference"
      }
      set mean_pin [lindex $reference [expr {$index + 1}]]
      set chosen [reference_pin $clock $mean_pin]
      set pin [get_full_name $chosen]
      puts $output [format "# %s mean arrival %.1f ps, %s at %.1f ps" $clock [mean_clock_arrival $clock] \
        [expr {$chosen eq $mean_pin ? "the sign-off procedure's pin" : "nearest register without a clock gate"}] \
        [rise_arrival $chosen $clock]]
      puts $output "set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
      incr resolved
      continue
    }
    if {[regexp {(^|\s)source\s|at_mean_arrival|mean_clock_arrival} $line]} {
      utl::error FLW 941 "[file tail $source] has a line that the hand-off can't resolve: $line"
    }
    puts $output $line
  }
  close $output
  if {$resolved == 0} {
    utl::error FLW 942 "[file tail $source] has no at_mean_arrival to resolve."
  }
  puts "Hand-off: constraints [file tail $target], $resolved references resolved"
}

# Write one mode's standalone constraints from its own SDC, driving cells included, as
# sign-off reads it
set ::clock_tree_built 1
if {[info exists ::env(TOP_HANDOFF_MODE_SDC)]} {
  source $::env(TOP_HANDOFF_MODE_SDC)
  write_mode_sdc $::env(TOP_HANDOFF_MODE_SDC) $handoff/[file tail $::env(TOP_HANDOFF_MODE_SDC)] $corner
  exit
}

# Read the constraints without driving cells against the built trees; the model holds the top's
# own latency, none from outside the block
source $::env(TOP_HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Report the mean clock arrival that the port budgets count from
foreach clock {clk reg_clk} {
  puts [format "Hand-off: %s corner, %s mean arrival at the registers %.1f ps without a driving cell" \
    $corner $clock [mean_clock_arrival $clock]]
}

# Write the timing view of this corner
write_timing_model -library_name ${top}_$corner $handoff/${top}_$corner.lib
puts "Hand-off: timing model of the $corner corner in ${top}_$corner.lib"

# Write the abstract and the netlist once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$top.lef
  write_verilog $handoff/$top.v
  puts "Hand-off: abstract $top.lef and netlist $top.v"
}
