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
set spef $::env(TOP_HANDOFF_DIR)/kvc_top_$corner.spef
write_spef $spef
read_spef $spef

# Read the constraints without driving cells against the built trees; the model holds the top's
# own latency, none from outside the block
set ::clock_tree_built 1
source $::env(TOP_HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the timing view of this corner
write_timing_model -library_name kvc_top_$corner $::env(TOP_HANDOFF_DIR)/kvc_top_$corner.lib
puts "Hand-off: timing model of the $corner corner in $::env(TOP_HANDOFF_DIR)/kvc_top_$corner.lib"

# Write the abstract and the netlist once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(TOP_HANDOFF_DIR)/kvc_top.lef
  write_verilog $::env(TOP_HANDOFF_DIR)/kvc_top.v
  puts "Hand-off: abstract and netlist in $::env(TOP_HANDOFF_DIR)"
}
