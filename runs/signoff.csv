name,figure,value
hj_slice,bench_block_latency_beyond_24_cycles,45
hj_slice,bench_block_latency_cycles,10
hj_slice,bench_build_tuples_per_kcycle,1000
hj_slice,bench_probe_latency_cycles,8
hj_slice,bench_probe_tuples_per_kcycle,1000
hj_slice,cell_area_um2,2824.85
hj_slice,core_area_um2,32580.1
hj_slice,die_area_um2,34180.4
hj_slice,excepted_endpoints,1900
hj_slice,exceptions,20
hj_slice,hold_slack_ns,0.012458
hj_slice,max_delays_ns,15.938
hj_slice,period_ns,0.938
hj_slice,power_mw,139.251
hj_slice,setup_slack_ns,0.049421
hj_slice,synth_cells,13673
hj_slice,timed_endpoints,21556
hj_slice,wire_length_um,248296
hj_slice_1066,bench_block_latency_beyond_24_cycles,45
hj_slice_1066,bench_block_latency_cycles,10
hj_slice_1066,bench_build_tuples_per_kcycle,1000
hj_slice_1066,bench_cmd_busy_tail_pclk,12
hj_slice_1066,bench_probe_latency_cycles,8
hj_slice_1066,bench_probe_tuples_per_kcycle,1000
hj_slice_1066,cell_area_um2,2897.57
hj_slice_1066,core_area_um2,32580.1
hj_slice_1066,die_area_um2,34180.4
hj_slice_1066,excepted_endpoints,1900
hj_slice_1066,exceptions,20
hj_slice_1066,hold_slack_ns,0.012039
hj_slice_1066,max_delays_ns,15.938
hj_slice_1066,period_ns,0.938
hj_slice_1066,power_mw,139.243
hj_slice_1066,setup_slack_ns,0.059969
hj_slice_1066,synth_cells,13484
hj_slice_1066,timed_endpoints,21572
hj_slice_1066,wire_length_um,238291
hj_slice_1200,bench_block_latency_beyond_24_cycles,45
hj_slice_1200,bench_block_latency_cycles,10
hj_slice_1200,bench_build_tuples_per_kcycle,1000
hj_slice_1200,bench_cmd_busy_tail_pclk,12
hj_slice_1200,bench_probe_latency_cycles,8
hj_slice_1200,bench_probe_tuples_per_kcycle,1000
hj_slice_1200,cell_area_um2,2920.96
hj_slice_1200,core_area_um2,32580.1
hj_slice_1200,die_area_um2,34180.4
hj_slice_1200,excepted_endpoints,1900
hj_slice_1200,exceptions,20
hj_slice_1200,hold_slack_ns,0.009502
hj_slice_1200,max_delays_ns,15.833
hj_slice_1200,period_ns,0.833
hj_slice_1200,power_mw,156.538
hj_slice_1200,setup_slack_ns,0.023323
hj_slice_1200,synth_cells,13705
hj_slice_1200,timed_endpoints,21572
hj_slice_1200,wire_length_um,250362
hj_slice_1200_eco,bench_block_latency_beyond_24_cycles,45
hj_slice_1200_eco,bench_block_latency_cycles,10
hj_slice_1200_eco,bench_build_tuples_per_kcycle,1000
hj_slice_1200_eco,bench_cmd_busy_tail_pclk,12
hj_slice_1200_eco,bench_probe_latency_cycles,8
hj_slice_1200_eco,bench_probe_tuples_per_kcycle,1000
hj_slice_1200_eco,cell_area_um2,2917.22
hj_slice_1200_eco,core_area_um2,32580.1
hj_slice_1200_eco,die_area_um2,34180.4
hj_slice_1200_eco,excepted_endpoints,1900
hj_slice_1200_eco,exceptions,20
hj_slice_1200_eco,hold_slack_ns,0.011614
hj_slice_1200_eco,max_delays_ns,15.833
hj_slice_1200_eco,period_ns,0.833
hj_slice_1200_eco,power_mw,156.491
hj_slice_1200_eco,setup_slack_ns,0.025675
hj_slice_1200_eco,synth_cells,13543
hj_slice_1200_eco,timed_endpoints,21564
hj_slice_1200_eco,wire_length_um,243566
hj_slice_compact,bench_block_latency_beyond_24_cycles,45
hj_slice_compact,bench_block_latency_cycles,10
hj_slice_compact,bench_build_tuples_per_kcycle,1000
hj_slice_compact,bench_cmd_busy_tail_pclk,12
hj_slice_compact,bench_probe_latency_cycles,8
hj_slice_compact,bench_probe_tuples_per_kcycle,1000
hj_slice_compact,cell_area_um2,2891.48
hj_slice_compact,core_area_um2,26888.4
hj_slice_compact,die_area_um2,28345
hj_slice_compact,excepted_endpoints,1900
hj_slice_compact,exceptions,20
hj_slice_compact,hold_slack_ns,0.012569
hj_slice_compact,max_delays_ns,15.938
hj_slice_compact,period_ns,0.938
hj_slice_compact,power_mw,139.428
hj_slice_compact,setup_slack_ns,0.03845
hj_slice_compact,synth_cells,13484
hj_slice_compact,timed_endpoints,21572
hj_slice_compact,wire_length_um,250546
hj_slice_eco,bench_block_latency_beyond_24_cycles,45
hj_slice_eco,bench_block_latency_cycles,10
hj_slice_eco,bench_build_tuples_per_kcycle,1000
hj_slice_eco,bench_cmd_busy_tail_pclk,12
hj_slice_eco,bench_probe_latency_cycles,8
hj_slice_eco,bench_probe_tuples_per_kcycle,1000
hj_slice_eco,cell_area_um2,2826.71
hj_slice_eco,core_area_um2,32580.1
hj_slice_eco,die_area_um2,34180.4
hj_slice_eco,excepted_endpoints,1900
hj_slice_eco,exceptions,20
hj_slice_eco,hold_slack_ns,0.012458
hj_slice_eco,max_delays_ns,15.938
hj_slice_eco,period_ns,0.938
hj_slice_eco,power_mw,139.26
hj_slice_eco,setup_slack_ns,0.04838
hj_slice_eco,synth_cells,13521
hj_slice_eco,timed_endpoints,21564
hj_slice_eco,wire_length_um,248550
