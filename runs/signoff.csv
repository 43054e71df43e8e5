name,figure,value
pwr_slice,bench_cycles,18717
pwr_slice,bench_frame_latency_cycles,6
pwr_slice,bench_nets_per_cycle,128
pwr_slice,bench_workload_end_ns,18483.5
pwr_slice,bench_workload_start_ns,16948.5
pwr_slice,cell_area_um2,4695.93
pwr_slice,core_area_um2,51594.1
pwr_slice,die_area_um2,53592.8
pwr_slice,excepted_endpoints,4096
pwr_slice,exceptions,4
pwr_slice,hold_slack_ns,0.006486
pwr_slice,period_ns,1
pwr_slice,power_mw,83.9864
pwr_slice,setup_slack_ns,0.181166
pwr_slice,synth_cells,25105
pwr_slice,timed_endpoints,29814
pwr_slice,wire_length_um,228488
pwr_slice_compact,bench_cycles,18717
pwr_slice_compact,bench_frame_latency_cycles,6
pwr_slice_compact,bench_nets_per_cycle,128
pwr_slice_compact,bench_workload_end_ns,18483.5
pwr_slice_compact,bench_workload_start_ns,16948.5
pwr_slice_compact,cell_area_um2,4733.86
pwr_slice_compact,core_area_um2,44059.6
pwr_slice_compact,die_area_um2,45908.1
pwr_slice_compact,excepted_endpoints,4096
pwr_slice_compact,exceptions,4
pwr_slice_compact,hold_slack_ns,0.008867
pwr_slice_compact,period_ns,1
pwr_slice_compact,power_mw,84.0179
pwr_slice_compact,setup_slack_ns,0.185502
pwr_slice_compact,synth_cells,25122
pwr_slice_compact,timed_endpoints,29858
pwr_slice_compact,wire_length_um,235695
pwr_slice_compact_leak,bench_cycles,18717
pwr_slice_compact_leak,bench_frame_latency_cycles,6
pwr_slice_compact_leak,bench_nets_per_cycle,128
pwr_slice_compact_leak,bench_workload_end_ns,18483.5
pwr_slice_compact_leak,bench_workload_start_ns,16948.5
pwr_slice_compact_leak,cell_area_um2,4733.86
pwr_slice_compact_leak,core_area_um2,44059.6
pwr_slice_compact_leak,die_area_um2,45908.1
pwr_slice_compact_leak,excepted_endpoints,4096
pwr_slice_compact_leak,exceptions,4
pwr_slice_compact_leak,hold_slack_ns,0.009998
pwr_slice_compact_leak,period_ns,1
pwr_slice_compact_leak,power_mw,83.8305
pwr_slice_compact_leak,setup_slack_ns,0.035192
pwr_slice_compact_leak,synth_cells,25122
pwr_slice_compact_leak,timed_endpoints,29858
pwr_slice_compact_leak,wire_length_um,235695
pwr_slice_eco1,bench_cycles,18717
pwr_slice_eco1,bench_frame_latency_cycles,6
pwr_slice_eco1,bench_nets_per_cycle,128
pwr_slice_eco1,bench_workload_end_ns,18483.5
pwr_slice_eco1,bench_workload_start_ns,16948.5
pwr_slice_eco1,cell_area_um2,4695.93
pwr_slice_eco1,core_area_um2,51594.1
pwr_slice_eco1,die_area_um2,53592.8
pwr_slice_eco1,excepted_endpoints,4096
pwr_slice_eco1,exceptions,4
pwr_slice_eco1,hold_slack_ns,0.009103
pwr_slice_eco1,period_ns,1
pwr_slice_eco1,power_mw,83.9115
pwr_slice_eco1,setup_slack_ns,0.034613
pwr_slice_eco1,synth_cells,25068
pwr_slice_eco1,timed_endpoints,29832
pwr_slice_eco1,wire_length_um,229928
pwr_slice_fast,bench_cycles,18717
pwr_slice_fast,bench_frame_latency_cycles,6
pwr_slice_fast,bench_nets_per_cycle,128
pwr_slice_fast,bench_workload_end_ns,18483.5
pwr_slice_fast,bench_workload_start_ns,16948.5
pwr_slice_fast,cell_area_um2,4721.89
pwr_slice_fast,core_area_um2,51594.1
pwr_slice_fast,die_area_um2,53592.8
pwr_slice_fast,excepted_endpoints,4096
pwr_slice_fast,exceptions,4
pwr_slice_fast,hold_slack_ns,0.005501
pwr_slice_fast,period_ns,0.8
pwr_slice_fast,power_mw,104.538
pwr_slice_fast,setup_slack_ns,0.013106
pwr_slice_fast,synth_cells,25847
pwr_slice_fast,timed_endpoints,29814
pwr_slice_fast,wire_length_um,227146
pwr_slice_fast_eco1,bench_cycles,18717
pwr_slice_fast_eco1,bench_frame_latency_cycles,6
pwr_slice_fast_eco1,bench_nets_per_cycle,128
pwr_slice_fast_eco1,bench_workload_end_ns,18483.5
pwr_slice_fast_eco1,bench_workload_start_ns,16948.5
pwr_slice_fast_eco1,cell_area_um2,4721.89
pwr_slice_fast_eco1,core_area_um2,51594.1
pwr_slice_fast_eco1,die_area_um2,53592.8
pwr_slice_fast_eco1,excepted_endpoints,4096
pwr_slice_fast_eco1,exceptions,4
pwr_slice_fast_eco1,hold_slack_ns,0.005207
pwr_slice_fast_eco1,period_ns,0.8
pwr_slice_fast_eco1,power_mw,104.485
pwr_slice_fast_eco1,setup_slack_ns,0.008691
pwr_slice_fast_eco1,synth_cells,26798
pwr_slice_fast_eco1,timed_endpoints,29832
pwr_slice_fast_eco1,wire_length_um,228333
pwr_slice_fast_leak,bench_cycles,18717
pwr_slice_fast_leak,bench_frame_latency_cycles,6
pwr_slice_fast_leak,bench_nets_per_cycle,128
pwr_slice_fast_leak,bench_workload_end_ns,18483.5
pwr_slice_fast_leak,bench_workload_start_ns,16948.5
pwr_slice_fast_leak,cell_area_um2,4721.89
pwr_slice_fast_leak,core_area_um2,51594.1
pwr_slice_fast_leak,die_area_um2,53592.8
pwr_slice_fast_leak,excepted_endpoints,4096
pwr_slice_fast_leak,exceptions,4
pwr_slice_fast_leak,hold_slack_ns,0.004389
pwr_slice_fast_leak,period_ns,0.8
pwr_slice_fast_leak,power_mw,104.34
pwr_slice_fast_leak,setup_slack_ns,0.013158
pwr_slice_fast_leak,synth_cells,25847
pwr_slice_fast_leak,timed_endpoints,29814
pwr_slice_fast_leak,wire_length_um,227146
pwr_slice_leak,bench_cycles,18717
pwr_slice_leak,bench_frame_latency_cycles,6
pwr_slice_leak,bench_nets_per_cycle,128
pwr_slice_leak,bench_workload_end_ns,18483.5
pwr_slice_leak,bench_workload_start_ns,16948.5
pwr_slice_leak,cell_area_um2,4695.93
pwr_slice_leak,core_area_um2,51594.1
pwr_slice_leak,die_area_um2,53592.8
pwr_slice_leak,excepted_endpoints,4096
pwr_slice_leak,exceptions,4
pwr_slice_leak,hold_slack_ns,0.011024
pwr_slice_leak,period_ns,1
pwr_slice_leak,power_mw,83.797
pwr_slice_leak,setup_slack_ns,0.034602
pwr_slice_leak,synth_cells,25105
pwr_slice_leak,timed_endpoints,29814
pwr_slice_leak,wire_length_um,228488
