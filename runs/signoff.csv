name,figure,value
kvc_part,bench_append_visible_cycles,0
kvc_part,bench_cycles,21627
kvc_part,bench_evict_hold_cycles,82
kvc_part,bench_gather_gap_cycles,0
kvc_part,bench_gather_latency_cycles,16
kvc_part,bench_gather_wait_clear_cycles,0
kvc_part,bench_gather_wait_first_cycle_cycles,0
kvc_part,bench_gather_wait_own_append_cycles,57
kvc_part,bench_gather_wait_reset_cycles,0
kvc_part,bench_gather_wait_short_spacing_cycles,2
kvc_part,bench_gather_wait_sink_append_cycles,0
kvc_part,bench_rotators,4
kvc_part,bench_token_cycles,4
kvc_part,cell_area_um2,3236.19
kvc_part,core_area_um2,24951
kvc_part,die_area_um2,24951
kvc_part,excepted_endpoints,0
kvc_part,exceptions,4
kvc_part,hold_slack_ns,0.002654
kvc_part,period_ns,0.909
kvc_part,power_mw,57.9852
kvc_part,setup_slack_ns,0.013191
kvc_part,synth_cells,14557
kvc_part,timed_endpoints,22414
kvc_part,wire_length_um,438499
kvc_part_n2,bench_append_visible_cycles,0
kvc_part_n2,bench_cycles,32155
kvc_part_n2,bench_evict_hold_cycles,74
kvc_part_n2,bench_gather_gap_cycles,0
kvc_part_n2,bench_gather_latency_cycles,17
kvc_part_n2,bench_gather_wait_clear_cycles,0
kvc_part_n2,bench_gather_wait_first_cycle_cycles,0
kvc_part_n2,bench_gather_wait_own_append_cycles,25
kvc_part_n2,bench_gather_wait_reset_cycles,0
kvc_part_n2,bench_gather_wait_short_spacing_cycles,0
kvc_part_n2,bench_gather_wait_sink_append_cycles,0
kvc_part_n2,bench_rotators,2
kvc_part_n2,bench_token_cycles,8
kvc_part_n2,cell_area_um2,2929.24
kvc_part_n2,core_area_um2,24382.4
kvc_part_n2,die_area_um2,24382.4
kvc_part_n2,excepted_endpoints,0
kvc_part_n2,exceptions,4
kvc_part_n2,hold_slack_ns,0.005632
kvc_part_n2,period_ns,0.909
kvc_part_n2,power_mw,56.9176
kvc_part_n2,setup_slack_ns,0.016133
kvc_part_n2,synth_cells,12025
kvc_part_n2,timed_endpoints,21700
kvc_part_n2,wire_length_um,431911
kvc_top,bench_append_visible_cycles,0
kvc_top,bench_cycles,21627
kvc_top,bench_evict_hold_cycles,82
kvc_top,bench_gather_gap_cycles,0
kvc_top,bench_gather_latency_cycles,16
kvc_top,bench_gather_wait_clear_cycles,0
kvc_top,bench_gather_wait_first_cycle_cycles,0
kvc_top,bench_gather_wait_own_append_cycles,57
kvc_top,bench_gather_wait_reset_cycles,0
kvc_top,bench_gather_wait_short_spacing_cycles,2
kvc_top,bench_gather_wait_sink_append_cycles,0
kvc_top,bench_rotators,4
kvc_top,bench_token_cycles,4
kvc_top,cell_area_um2,4186.33
kvc_top,core_area_um2,153040
kvc_top,die_area_um2,160150
kvc_top,excepted_endpoints,8
kvc_top,exceptions,7
kvc_top,hold_slack_ns,0.003271
kvc_top,max_delays_ns,0.5
kvc_top,period_ns,0.909
kvc_top,power_mw,272.947
kvc_top,setup_slack_ns,0.043378
kvc_top,synth_cells,18932
kvc_top,timed_endpoints,40215
kvc_top,token_cycles_times_rotators,16
kvc_top,wire_length_um,495737
kvc_top_eco,bench_append_visible_cycles,0
kvc_top_eco,bench_cycles,21627
kvc_top_eco,bench_evict_hold_cycles,82
kvc_top_eco,bench_gather_gap_cycles,0
kvc_top_eco,bench_gather_latency_cycles,16
kvc_top_eco,bench_gather_wait_clear_cycles,0
kvc_top_eco,bench_gather_wait_first_cycle_cycles,0
kvc_top_eco,bench_gather_wait_own_append_cycles,57
kvc_top_eco,bench_gather_wait_reset_cycles,0
kvc_top_eco,bench_gather_wait_short_spacing_cycles,2
kvc_top_eco,bench_gather_wait_sink_append_cycles,0
kvc_top_eco,bench_rotators,4
kvc_top_eco,bench_token_cycles,4
kvc_top_eco,cell_area_um2,4186.33
kvc_top_eco,core_area_um2,153040
kvc_top_eco,die_area_um2,160150
kvc_top_eco,excepted_endpoints,8
kvc_top_eco,exceptions,7
kvc_top_eco,hold_slack_ns,0.003271
kvc_top_eco,max_delays_ns,0.5
kvc_top_eco,period_ns,0.909
kvc_top_eco,power_mw,272.948
kvc_top_eco,setup_slack_ns,0.033603
kvc_top_eco,synth_cells,18885
kvc_top_eco,timed_endpoints,40217
kvc_top_eco,token_cycles_times_rotators,16
kvc_top_eco,wire_length_um,496726
kvc_top_n2,bench_append_visible_cycles,0
kvc_top_n2,bench_cycles,32155
kvc_top_n2,bench_evict_hold_cycles,74
kvc_top_n2,bench_gather_gap_cycles,0
kvc_top_n2,bench_gather_latency_cycles,17
kvc_top_n2,bench_gather_wait_clear_cycles,0
kvc_top_n2,bench_gather_wait_first_cycle_cycles,0
kvc_top_n2,bench_gather_wait_own_append_cycles,25
kvc_top_n2,bench_gather_wait_reset_cycles,0
kvc_top_n2,bench_gather_wait_short_spacing_cycles,0
kvc_top_n2,bench_gather_wait_sink_append_cycles,0
kvc_top_n2,bench_rotators,2
kvc_top_n2,bench_token_cycles,8
kvc_top_n2,cell_area_um2,4163.19
kvc_top_n2,core_area_um2,150750
kvc_top_n2,die_area_um2,157753
kvc_top_n2,excepted_endpoints,8
kvc_top_n2,exceptions,7
kvc_top_n2,hold_slack_ns,0.002524
kvc_top_n2,max_delays_ns,0.5
kvc_top_n2,period_ns,0.909
kvc_top_n2,power_mw,268.191
kvc_top_n2,setup_slack_ns,0.018452
kvc_top_n2,synth_cells,19178
kvc_top_n2,timed_endpoints,40215
kvc_top_n2,token_cycles_times_rotators,16
kvc_top_n2,wire_length_um,504331
