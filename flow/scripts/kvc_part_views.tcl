# Partition views for the top

# Load one corner and the routed partition with its extracted wires
foreach library $::env(PART_VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(PART_DB)
read_spef $::env(PART_SPEF)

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
