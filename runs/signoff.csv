name,figure,value
pac_slice,bench_flush1_req_stall_cycles,2
pac_slice,bench_flush2_req_stall_cycles,517
pac_slice,bench_flush_stall_cycles,0
pac_slice,bench_hit_latency,11
pac_slice,bench_powerfail_held_flush_cycles,605
pac_slice,bench_req_stall_cycles,0
pac_slice,bench_same_line_interval,2
pac_slice,bench_workload_end_ns,2742.5
pac_slice,bench_workload_start_ns,521.6
pac_slice,cell_area_um2,8505.23
pac_slice,core_area_um2,29590.2
pac_slice,die_area_um2,30353.7
pac_slice,excepted_endpoints,0
pac_slice,exceptions,2
pac_slice,hold_slack_ns,0.003555
pac_slice,period_ns,1.111
pac_slice,power_mw,23.2837
pac_slice,setup_slack_ns,0.040509
pac_slice,synth_cells,34552
pac_slice,timed_endpoints,63734
pac_slice,wire_length_um,459295
pac_slice_eco,bench_flush1_req_stall_cycles,0
pac_slice_eco,bench_flush2_req_stall_cycles,511
pac_slice_eco,bench_flush_stall_cycles,0
pac_slice_eco,bench_hit_latency,11
pac_slice_eco,bench_parked_wait_max,39
pac_slice_eco,bench_powerfail_held_flush_cycles,605
pac_slice_eco,bench_req_stall_cycles,0
pac_slice_eco,bench_same_line_interval,2
pac_slice_eco,bench_workload_end_ns,2720.3
pac_slice_eco,bench_workload_start_ns,499.4
pac_slice_eco,cell_area_um2,8543.92
pac_slice_eco,core_area_um2,29590.2
pac_slice_eco,die_area_um2,30353.7
pac_slice_eco,excepted_endpoints,0
pac_slice_eco,exceptions,2
pac_slice_eco,hold_slack_ns,0.003556
pac_slice_eco,period_ns,1.111
pac_slice_eco,power_mw,23.3379
pac_slice_eco,setup_slack_ns,0.040375
pac_slice_eco,synth_cells,34540
pac_slice_eco,timed_endpoints,63746
pac_slice_eco,wire_length_um,464677
pac_top,bench_flush1_req_stall_cycles,2
pac_top,bench_flush2_req_stall_cycles,517
pac_top,bench_flush_stall_cycles,0
pac_top,bench_hit_latency,11
pac_top,bench_powerfail_held_flush_cycles,605
pac_top,bench_req_stall_cycles,0
pac_top,bench_same_line_interval,2
pac_top,bench_workload_end_ns,2742.5
pac_top,bench_workload_start_ns,521.6
pac_top,cell_area_um2,3480.35
pac_top,core_area_um2,290356
pac_top,die_area_um2,295206
pac_top,excepted_endpoints,404
pac_top,exceptions,14
pac_top,hold_slack_ns,0.004717
pac_top,max_delays_ns,1.111
pac_top,period_ns,1.111
pac_top,power_mw,194.106
pac_top,setup_slack_ns,0.069602
pac_top,synth_cells,11854
pac_top,timed_endpoints,32521
pac_top,top_own_power_mw,7.83613
pac_top,wire_length_um,577475
pac_top_eco,bench_flush1_req_stall_cycles,0
pac_top_eco,bench_flush2_req_stall_cycles,511
pac_top_eco,bench_flush_stall_cycles,0
pac_top_eco,bench_hit_latency,11
pac_top_eco,bench_parked_wait_max,39
pac_top_eco,bench_powerfail_held_flush_cycles,605
pac_top_eco,bench_req_stall_cycles,0
pac_top_eco,bench_same_line_interval,2
pac_top_eco,bench_workload_end_ns,2720.3
pac_top_eco,bench_workload_start_ns,499.4
pac_top_eco,cell_area_um2,3480.35
pac_top_eco,core_area_um2,290356
pac_top_eco,die_area_um2,295206
pac_top_eco,excepted_endpoints,404
pac_top_eco,exceptions,14
pac_top_eco,hold_slack_ns,0.004717
pac_top_eco,max_delays_ns,1.111
pac_top_eco,period_ns,1.111
pac_top_eco,power_mw,194.557
pac_top_eco,setup_slack_ns,0.069812
pac_top_eco,synth_cells,11854
pac_top_eco,timed_endpoints,32521
pac_top_eco,top_own_power_mw,7.85439
pac_top_eco,wire_length_um,577475
