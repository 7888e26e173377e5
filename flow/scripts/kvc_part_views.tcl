# Partition views for the top

# Load one corner and the routed partition, and extract its wires with the vias' resistance
foreach library $::env(PART_VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(PART_DB)
source [file join [file dirname [info script]] cut_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(PART_VIEWS)/kvc_part_$::env(PART_VIEW_CORNER).spef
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
write_timing_model -library_name kvc_part_$corner $::env(PART_VIEWS)/kvc_part_$corner.lib
puts "Views: timing model of the $corner corner in $::env(PART_VIEWS)/kvc_part_$corner.lib"

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(PART_VIEWS)/kvc_part.lef
  puts "Views: abstract in $::env(PART_VIEWS)/kvc_part.lef"
}
