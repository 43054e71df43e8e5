name,figure,value
pwr_slice,bench_cycles,18717
pwr_slice,bench_frame_latency_cycles,6
pwr_slice,bench_nets_per_cycle,128
pwr_slice,bench_workload_end_ns,18483.5
pwr_slice,bench_workload_start_ns,16948.5
pwr_slice,cell_area_um2,4706.58
pwr_slice,core_area_um2,51594.1
pwr_slice,die_area_um2,53592.8
pwr_slice,excepted_endpoints,4096
pwr_slice,exceptions,4
pwr_slice,hold_slack_ns,0.006141
pwr_slice,period_ns,1
pwr_slice,power_mw,83.9667
pwr_slice,setup_slack_ns,0.140355
pwr_slice,synth_cells,25021
pwr_slice,timed_endpoints,29814
pwr_slice,wire_length_um,229589
pwr_slice_compact,bench_cycles,18717
pwr_slice_compact,bench_frame_latency_cycles,6
pwr_slice_compact,bench_nets_per_cycle,128
pwr_slice_compact,bench_workload_end_ns,18483.5
pwr_slice_compact,bench_workload_start_ns,16948.5
pwr_slice_compact,cell_area_um2,4755.56
pwr_slice_compact,core_area_um2,44059.6
pwr_slice_compact,die_area_um2,45908.1
pwr_slice_compact,excepted_endpoints,4096
pwr_slice_compact,exceptions,4
pwr_slice_compact,hold_slack_ns,0.009812
pwr_slice_compact,period_ns,1
pwr_slice_compact,power_mw,84.0237
pwr_slice_compact,setup_slack_ns,0.110929
pwr_slice_compact,synth_cells,25196
pwr_slice_compact,timed_endpoints,29858
pwr_slice_compact,wire_length_um,235946
pwr_slice_compact_leak,bench_cycles,18717
pwr_slice_compact_leak,bench_frame_latency_cycles,6
pwr_slice_compact_leak,bench_nets_per_cycle,128
pwr_slice_compact_leak,bench_workload_end_ns,18483.5
pwr_slice_compact_leak,bench_workload_start_ns,16948.5
pwr_slice_compact_leak,cell_area_um2,4755.56
pwr_slice_compact_leak,core_area_um2,44059.6
pwr_slice_compact_leak,die_area_um2,45908.1
pwr_slice_compact_leak,excepted_endpoints,4096
pwr_slice_compact_leak,exceptions,4
pwr_slice_compact_leak,hold_slack_ns,0.010408
pwr_slice_compact_leak,period_ns,1
pwr_slice_compact_leak,power_mw,83.832
pwr_slice_compact_leak,setup_slack_ns,0.026559
pwr_slice_compact_leak,synth_cells,25196
pwr_slice_compact_leak,timed_endpoints,29858
pwr_slice_compact_leak,wire_length_um,235946
pwr_slice_eco1,bench_cycles,18717
pwr_slice_eco1,bench_frame_latency_cycles,6
pwr_slice_eco1,bench_nets_per_cycle,128
pwr_slice_eco1,bench_workload_end_ns,18483.5
pwr_slice_eco1,bench_workload_start_ns,16948.5
pwr_slice_eco1,cell_area_um2,4706.58
pwr_slice_eco1,core_area_um2,51594.1
pwr_slice_eco1,die_area_um2,53592.8
pwr_slice_eco1,excepted_endpoints,4096
pwr_slice_eco1,exceptions,4
pwr_slice_eco1,hold_slack_ns,0.009515
pwr_slice_eco1,period_ns,1
pwr_slice_eco1,power_mw,83.9037
pwr_slice_eco1,setup_slack_ns,0.018072
pwr_slice_eco1,synth_cells,25196
pwr_slice_eco1,timed_endpoints,29832
pwr_slice_eco1,wire_length_um,231375
pwr_slice_fast,bench_cycles,18717
pwr_slice_fast,bench_frame_latency_cycles,6
pwr_slice_fast,bench_nets_per_cycle,128
pwr_slice_fast,bench_workload_end_ns,18483.5
pwr_slice_fast,bench_workload_start_ns,16948.5
pwr_slice_fast,cell_area_um2,4756.17
pwr_slice_fast,core_area_um2,51594.1
pwr_slice_fast,die_area_um2,53592.8
pwr_slice_fast,excepted_endpoints,4096
pwr_slice_fast,exceptions,4
pwr_slice_fast,hold_slack_ns,0.005523
pwr_slice_fast,period_ns,0.8
pwr_slice_fast,power_mw,104.599
pwr_slice_fast,setup_slack_ns,0.006485
pwr_slice_fast,synth_cells,26714
pwr_slice_fast,timed_endpoints,29814
pwr_slice_fast,wire_length_um,224790
pwr_slice_fast_eco1,bench_cycles,18717
pwr_slice_fast_eco1,bench_frame_latency_cycles,6
pwr_slice_fast_eco1,bench_nets_per_cycle,128
pwr_slice_fast_eco1,bench_workload_end_ns,18483.5
pwr_slice_fast_eco1,bench_workload_start_ns,16948.5
pwr_slice_fast_eco1,cell_area_um2,4756.17
pwr_slice_fast_eco1,core_area_um2,51594.1
pwr_slice_fast_eco1,die_area_um2,53592.8
pwr_slice_fast_eco1,excepted_endpoints,4096
pwr_slice_fast_eco1,exceptions,4
pwr_slice_fast_eco1,hold_slack_ns,0.005487
pwr_slice_fast_eco1,period_ns,0.8
pwr_slice_fast_eco1,power_mw,104.565
pwr_slice_fast_eco1,setup_slack_ns,0.006296
pwr_slice_fast_eco1,synth_cells,25835
pwr_slice_fast_eco1,timed_endpoints,29832
pwr_slice_fast_eco1,wire_length_um,226377
pwr_slice_fast_leak,bench_cycles,18717
pwr_slice_fast_leak,bench_frame_latency_cycles,6
pwr_slice_fast_leak,bench_nets_per_cycle,128
pwr_slice_fast_leak,bench_workload_end_ns,18483.5
pwr_slice_fast_leak,bench_workload_start_ns,16948.5
pwr_slice_fast_leak,cell_area_um2,4756.17
pwr_slice_fast_leak,core_area_um2,51594.1
pwr_slice_fast_leak,die_area_um2,53592.8
pwr_slice_fast_leak,excepted_endpoints,4096
pwr_slice_fast_leak,exceptions,4
pwr_slice_fast_leak,hold_slack_ns,0.005398
pwr_slice_fast_leak,period_ns,0.8
pwr_slice_fast_leak,power_mw,104.415
pwr_slice_fast_leak,setup_slack_ns,0.006537
pwr_slice_fast_leak,synth_cells,26714
pwr_slice_fast_leak,timed_endpoints,29814
pwr_slice_fast_leak,wire_length_um,224790
pwr_slice_leak,bench_cycles,18717
pwr_slice_leak,bench_frame_latency_cycles,6
pwr_slice_leak,bench_nets_per_cycle,128
pwr_slice_leak,bench_workload_end_ns,18483.5
pwr_slice_leak,bench_workload_start_ns,16948.5
pwr_slice_leak,cell_area_um2,4706.58
pwr_slice_leak,core_area_um2,51594.1
pwr_slice_leak,die_area_um2,53592.8
pwr_slice_leak,excepted_endpoints,4096
pwr_slice_leak,exceptions,4
pwr_slice_leak,hold_slack_ns,0.009515
pwr_slice_leak,period_ns,1
pwr_slice_leak,power_mw,83.7799
pwr_slice_leak,setup_slack_ns,0.01808
pwr_slice_leak,synth_cells,25021
pwr_slice_leak,timed_endpoints,29814
pwr_slice_leak,wire_length_um,229589
