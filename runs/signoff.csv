name,figure,value
kvc_part,bench_append_visible_cycles,0
kvc_part,bench_cycles,19489
kvc_part,bench_evict_hold_cycles,76
kvc_part,bench_gather_gap_cycles,79
kvc_part,bench_gather_latency_cycles,16
kvc_part,bench_rotators,4
kvc_part,bench_token_cycles,4
kvc_part,cell_area_um2,3497.86
kvc_part,core_area_um2,24951
kvc_part,die_area_um2,24951
kvc_part,excepted_endpoints,0
kvc_part,exceptions,4
kvc_part,hold_slack_ns,0.009581
kvc_part,period_ns,1
kvc_part,power_mw,54.7596
kvc_part,setup_slack_ns,0.003857
kvc_part,synth_cells,14620
kvc_part,timed_endpoints,22362
kvc_part,wire_length_um,450186
kvc_top,bench_append_visible_cycles,0
kvc_top,bench_cycles,19363
kvc_top,bench_evict_hold_cycles,76
kvc_top,bench_gather_gap_cycles,78
kvc_top,bench_gather_latency_cycles,16
kvc_top,bench_rotators,4
kvc_top,bench_token_cycles,4
kvc_top,cell_area_um2,5015.67
kvc_top,core_area_um2,143499
kvc_top,die_area_um2,150165
kvc_top,excepted_endpoints,8
kvc_top,exceptions,6
kvc_top,hold_slack_ns,0.01432
kvc_top,max_delays_ns,0.5
kvc_top,period_ns,1
kvc_top,power_mw,252.054
kvc_top,setup_slack_ns,0.079966
kvc_top,synth_cells,18519
kvc_top,timed_endpoints,45296
kvc_top,token_cycles_times_rotators,16
kvc_top,wire_length_um,493071
