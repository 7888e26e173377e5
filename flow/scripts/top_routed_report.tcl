# Top routed report

# Load every corner and the final design, then extract its wires for both corners
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TOP_HOOKS)/top_final.tcl
source $::env(TOP_HOOKS)/top_summary.tcl
file mkdir $::env(TOP_REPORT_DIR)
source $::env(TOP_HOOKS)/cut_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TOP_REPORT_DIR)/final.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(TOP_REPORT_DIR)/final.spef
}

# Read the mode's constraints with the tree built, so that port delays count from the registers'
# mean clock arrival, and report slack at each corner
set mode $::env(TOP_REPORT_MODE)
set ::clock_tree_built 1
source $::env(TOP_REPORT_SDC)
set_propagated_clock [all_clocks]
top_timing_summary "Routed: $mode"
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(TOP_REPORT_DIR)/${mode}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(TOP_REPORT_DIR)/${mode}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(TOP_REPORT_DIR)/${mode}_limits.txt
if {$mode ne "func"} {
  exit
}

# Static drop of each supply at the slow corner's cell power, fed at the bumps of the power plan
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -corner slow -vsrc $::env(TOP_BUMP_DIR)/$net_name.vsrc \
    -voltage_file $::env(TOP_REPORT_DIR)/${net_name}_voltage.csv
}
