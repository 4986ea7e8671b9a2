name,figure,value
pac_slice,bench_flush_stall_cycles,0
pac_slice,bench_hit_latency,11
pac_slice,bench_req_stall_cycles,0
pac_slice,bench_same_line_interval,2
pac_slice,bench_workload_end_ns,2742.5
pac_slice,bench_workload_start_ns,521.6
pac_slice,cell_area_um2,8559.54
pac_slice,core_area_um2,29590.2
pac_slice,die_area_um2,30353.7
pac_slice,excepted_endpoints,0
pac_slice,exceptions,2
pac_slice,hold_slack_ns,0.00135
pac_slice,period_ns,1.111
pac_slice,power_mw,23.2379
pac_slice,setup_slack_ns,0.043762
pac_slice,synth_cells,34507
pac_slice,timed_endpoints,63998
pac_slice,wire_length_um,460614
pac_top,bench_flush_stall_cycles,0
pac_top,bench_hit_latency,11
pac_top,bench_req_stall_cycles,0
pac_top,bench_same_line_interval,2
pac_top,bench_workload_end_ns,2742.5
pac_top,bench_workload_start_ns,521.6
pac_top,cell_area_um2,3600.33
pac_top,core_area_um2,290356
pac_top,die_area_um2,295206
pac_top,excepted_endpoints,404
pac_top,exceptions,14
pac_top,hold_slack_ns,0.006186
pac_top,max_delays_ns,1.111
pac_top,period_ns,1.111
pac_top,power_mw,193.737
pac_top,setup_slack_ns,0.050546
pac_top,synth_cells,11854
pac_top,timed_endpoints,32521
pac_top,wire_length_um,576158
