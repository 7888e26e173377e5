# Partition views for the top

# Load one corner and the routed partition, and extract its wires with the vias' resistance
foreach library $::env(PART_VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(PART_DB)
set part [[ord::get_db_block] getName]
source [file join [file dirname [info script]] cut_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(PART_VIEWS)/${part}_$::env(PART_VIEW_CORNER).spef
write_spef $spef
read_spef $spef

# Read the constraints without driving cells, which would count into every arc, against the
# built tree; the model holds the tree's own latency, none from outside the partition.
set ::clock_tree_built 1
source $::env(PART_VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the timing view of this corner
set corner $::env(PART_VIEW_CORNER)
set view $::env(PART_VIEWS)/${part}_$corner.lib
write_timing_model -library_name ${part}_$corner $view
puts "Views: timing model of the $corner corner in $view"

# Hold the bus inputs to their minimum input delays. The model asks each input for what the
# paths behind it need, which can be less than the bus plan's budget, and a top that met only
# that let u_part3's append data arrive 17 ps before its mean clock in release 1.1. Each hold
# requirement of a bus input is raised to the mean clock arrival plus the bus's minimum delay,
# less the hold uncertainty that the top adds again, so that every placement keeps the budget.
# The notify inputs only pass the partition and have no hold arc: the top holds them itself, to
# the mean clock arrival written here for each corner.
set budgets [dict create]
set hold_uncertainty ""
set sdc_file [open $::env(PART_VIEW_SDC)]
foreach line [split [read $sdc_file] "\n"] {
  if {[regexp {^set_input_delay .* -min ([-0-9.]+) \[get_ports \{(\w+_in)_\*\}\]} $line -> delay bus]} {
    dict set budgets $bus $delay
  }
  regexp {^set_clock_uncertainty -hold ([0-9.]+) } $line -> hold_uncertainty
}
close $sdc_file
if {[lsort [dict keys $budgets]] ne {append_in broadcast_in notify_in stream_in} || $hold_uncertainty eq ""} {
  utl::error FLW 971 "The constraints give minimum delays for '[dict keys $budgets]' and hold uncertainty '$hold_uncertainty'."
}
# Add a guard, because the mean here counts from a sharp clock edge at the pin and the top's
# slower edge delays the partition's own tree: with none, u_part3's append data reached it
# 18.4 ps after its mean in the flat timing of top-26, against 20.
set hold_guard 5.0
set mean [mean_clock_arrival clk]
set floors [dict map {bus budget} $budgets { expr {$mean + $budget - $hold_uncertainty + $hold_guard} }]

# Rewrite the hold tables of those inputs with each value at least its bus's floor
proc raise_values {line floor} {
  set result ""
  while {[regexp -indices {"([^"]*)"} $line -> inner]} {
    lassign $inner first last
    set values [lmap value [split [string range $line $first $last] ,] {
      if {$value < $floor} {
        incr ::views_raised
        format %.2f $floor
      } else {
        set value
      }
    }]
    incr ::views_values [llength $values]
    append result [string range $line 0 [expr {$first - 1}]] [join $values ,]
    set line [string range $line [expr {$last + 1}] end]
  }
  return $result$line
}
set model [open $view]
set lines [split [read $model] "\n"]
close $model
set ::views_raised 0
set ::views_values 0
set bus ""
set hold 0
set arcs [dict create]
set text {}
foreach line $lines {
  if {[regexp {^\s*pin\("(\w+_in)_[^"]*"\)} $line -> name]} {
    set bus [expr {[dict exists $floors $name] ? $name : ""}]
    set hold 0
  } elseif {[regexp {^\s*(pin|bus)\(} $line]} {
    set bus ""
    set hold 0
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set hold 0
  } elseif {$bus ne "" && [regexp {timing_type : hold_rising;} $line]} {
    set hold 1
    dict incr arcs $bus
  } elseif {$hold && [regexp {^\s*(values\()?"[-0-9.,e]+"} $line]} {
    set line [raise_values $line [dict get $floors $bus]]
  }
  lappend text $line
}
if {[lsort [dict keys $arcs]] ne {append_in broadcast_in stream_in} || !$::views_values} {
  utl::error FLW 972 "The model of the $corner corner has hold arcs at '[dict keys $arcs]' inputs, not at append_in, broadcast_in and stream_in alone."
}
set model [open $view w]
puts -nonewline $model [join $text "\n"]
close $model
puts [format "Views: mean clock arrival %.1f ps; hold floors %s" $mean \
  [join [lmap {bus floor} $floors { format "%s %.1f ps (%d arcs)" $bus $floor [expr {[dict exists $arcs $bus] ? [dict get $arcs $bus] : 0}] }] ", "]]
puts "Views: $::views_raised of $::views_values hold values of the bus inputs raised to their floor"
set mean_file [open $::env(PART_VIEWS)/${part}_$corner.mean w]
puts $mean_file [format %.3f $mean]
close $mean_file

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(PART_VIEWS)/$part.lef
  puts "Views: abstract in $::env(PART_VIEWS)/$part.lef"
}
