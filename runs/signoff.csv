name,figure,value
fhs_gather,bench_cycles_per_pair,8
fhs_gather,bench_lanes,16
fhs_gather,bench_latency_cycles,19
fhs_gather,bench_steady_from_ns,2941.9
fhs_gather,bench_steady_to_ns,5352.1
fhs_gather,bench_tw_cycles_per_write_four_slices,2
fhs_gather,bench_tw_cycles_per_write_one_slice,8
fhs_gather,cell_area_um2,7155.67
fhs_gather,core_area_um2,9994.07
fhs_gather,die_area_um2,11431.9
fhs_gather,excepted_endpoints,0
fhs_gather,exceptions,4
fhs_gather,hold_slack_ns,0.004553
fhs_gather,period_ns,0.7407
fhs_gather,power_mw,30.6089
fhs_gather,setup_slack_ns,0.021097
fhs_gather,synth_cells,26327
fhs_gather,timed_endpoints,54446
fhs_gather,wire_length_um,388822
fhs_gather_a1,bench_cycles_per_pair,8
fhs_gather_a1,bench_lanes,16
fhs_gather_a1,bench_latency_cycles,19
fhs_gather_a1,bench_steady_from_ns,2941.9
fhs_gather_a1,bench_steady_to_ns,5352.1
fhs_gather_a1,bench_tw_cycles_per_write_four_slices,1.978
fhs_gather_a1,bench_tw_cycles_per_write_one_slice,6.884
fhs_gather_a1,cell_area_um2,7155.67
fhs_gather_a1,core_area_um2,9994.07
fhs_gather_a1,die_area_um2,11431.9
fhs_gather_a1,excepted_endpoints,0
fhs_gather_a1,exceptions,4
fhs_gather_a1,hold_slack_ns,0.004553
fhs_gather_a1,period_ns,0.7407
fhs_gather_a1,power_mw,30.6111
fhs_gather_a1,setup_slack_ns,0.021297
fhs_gather_a1,synth_cells,26362
fhs_gather_a1,timed_endpoints,54450
fhs_gather_a1,wire_length_um,389075
fhs_slice,bench_cycles_per_pair,8
fhs_slice,bench_lanes,16
fhs_slice,bench_latency_cycles,19
fhs_slice,bench_steady_from_ns,2941.9
fhs_slice,bench_steady_to_ns,5352.1
fhs_slice,bench_tw_cycles_per_write_four_slices,2
fhs_slice,bench_tw_cycles_per_write_one_slice,8
fhs_slice,cell_area_um2,2377.25
fhs_slice,core_area_um2,12854.3
fhs_slice,die_area_um2,13354.4
fhs_slice,excepted_endpoints,0
fhs_slice,exceptions,4
fhs_slice,hold_slack_ns,0.003661
fhs_slice,period_ns,0.7407
fhs_slice,power_mw,68.6887
fhs_slice,setup_slack_ns,0.026138
fhs_slice,synth_cells,11519
fhs_slice,timed_endpoints,11680
fhs_slice,wire_length_um,193240
fhs_top,bench_cycles_per_pair,8
fhs_top,bench_lanes,16
fhs_top,bench_latency_cycles,19
fhs_top,bench_steady_from_ns,2941.9
fhs_top,bench_steady_to_ns,5352.1
fhs_top,bench_tw_cycles_per_write_four_slices,2
fhs_top,bench_tw_cycles_per_write_one_slice,8
fhs_top,cell_area_um2,5560.24
fhs_top,core_area_um2,89592.1
fhs_top,cycles_per_pair_at_16_lanes,8
fhs_top,die_area_um2,89603.5
fhs_top,excepted_endpoints,632
fhs_top,exceptions,12
fhs_top,hold_slack_ns,0.01093
fhs_top,max_delays_ns,5.7407
fhs_top,period_ns,0.7407
fhs_top,power_mw,319.289
fhs_top,setup_slack_ns,0.031983
fhs_top,synth_cells,22976
fhs_top,timed_endpoints,45330
fhs_top,wire_length_um,673534
fhs_top_a1,bench_cycles_per_pair,8
fhs_top_a1,bench_lanes,16
fhs_top_a1,bench_latency_cycles,19
fhs_top_a1,bench_steady_from_ns,2941.9
fhs_top_a1,bench_steady_to_ns,5352.1
fhs_top_a1,bench_tw_cycles_per_write_four_slices,1.978
fhs_top_a1,bench_tw_cycles_per_write_one_slice,6.884
fhs_top_a1,cell_area_um2,5560.24
fhs_top_a1,core_area_um2,89592.1
fhs_top_a1,cycles_per_pair_at_16_lanes,8
fhs_top_a1,die_area_um2,89603.5
fhs_top_a1,excepted_endpoints,632
fhs_top_a1,exceptions,12
fhs_top_a1,hold_slack_ns,0.01093
fhs_top_a1,max_delays_ns,5.7407
fhs_top_a1,period_ns,0.7407
fhs_top_a1,power_mw,319.291
fhs_top_a1,setup_slack_ns,0.031318
fhs_top_a1,synth_cells,23012
fhs_top_a1,timed_endpoints,45334
fhs_top_a1,wire_length_um,673552
