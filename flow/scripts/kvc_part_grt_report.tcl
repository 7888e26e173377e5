# Global route judgement

# Summarize setup and hold on the global routes at each corner
estimate_parasitics -global_routing
set summary [open $::env(REPORTS_DIR)/5_1_grt_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "5_1_grt %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts $summary [format "5_1_grt worst_setup_ps %.1f" [worst_slack -max]]
close $summary
puts [exec cat $::env(REPORTS_DIR)/5_1_grt_summary.txt]

# Keep the worst paths
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $::env(REPORTS_DIR)/5_1_grt_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $::env(REPORTS_DIR)/5_1_grt_hold_paths.rpt
