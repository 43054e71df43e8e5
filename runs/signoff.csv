name,figure,value
pwr_slice,bench_cycles,18717
pwr_slice,bench_frame_latency_cycles,6
pwr_slice,bench_nets_per_cycle,128
pwr_slice,bench_workload_end_ns,18483.5
pwr_slice,bench_workload_start_ns,16948.5
pwr_slice,cell_area_um2,4700.13
pwr_slice,core_area_um2,51594.1
pwr_slice,die_area_um2,53592.8
pwr_slice,excepted_endpoints,4096
pwr_slice,exceptions,4
pwr_slice,hold_slack_ns,0.004924
pwr_slice,period_ns,1
pwr_slice,power_mw,83.861
pwr_slice,setup_slack_ns,0.132021
pwr_slice,synth_cells,25021
pwr_slice,timed_endpoints,29814
pwr_slice,wire_length_um,229683
pwr_slice_eco1,bench_cycles,18717
pwr_slice_eco1,bench_frame_latency_cycles,6
pwr_slice_eco1,bench_nets_per_cycle,128
pwr_slice_eco1,bench_workload_end_ns,18483.5
pwr_slice_eco1,bench_workload_start_ns,16948.5
pwr_slice_eco1,cell_area_um2,4700.13
pwr_slice_eco1,core_area_um2,51594.1
pwr_slice_eco1,die_area_um2,53592.8
pwr_slice_eco1,excepted_endpoints,4096
pwr_slice_eco1,exceptions,4
pwr_slice_eco1,hold_slack_ns,0.009586
pwr_slice_eco1,period_ns,1
pwr_slice_eco1,power_mw,83.8073
pwr_slice_eco1,setup_slack_ns,0.03074
pwr_slice_eco1,synth_cells,25196
pwr_slice_eco1,timed_endpoints,29832
pwr_slice_eco1,wire_length_um,231457
pwr_slice_fast,bench_cycles,18717
pwr_slice_fast,bench_frame_latency_cycles,6
pwr_slice_fast,bench_nets_per_cycle,128
pwr_slice_fast,bench_workload_end_ns,18483.5
pwr_slice_fast,bench_workload_start_ns,16948.5
pwr_slice_fast,cell_area_um2,4759.22
pwr_slice_fast,core_area_um2,51594.1
pwr_slice_fast,die_area_um2,53592.8
pwr_slice_fast,excepted_endpoints,4096
pwr_slice_fast,exceptions,4
pwr_slice_fast,hold_slack_ns,0.005678
pwr_slice_fast,period_ns,0.8
pwr_slice_fast,power_mw,104.63
pwr_slice_fast,setup_slack_ns,0.000693
pwr_slice_fast,synth_cells,26714
pwr_slice_fast,timed_endpoints,29814
pwr_slice_fast,wire_length_um,224205
pwr_slice_fast_eco1,bench_cycles,18717
pwr_slice_fast_eco1,bench_frame_latency_cycles,6
pwr_slice_fast_eco1,bench_nets_per_cycle,128
pwr_slice_fast_eco1,bench_workload_end_ns,18483.5
pwr_slice_fast_eco1,bench_workload_start_ns,16948.5
pwr_slice_fast_eco1,cell_area_um2,4759.22
pwr_slice_fast_eco1,core_area_um2,51594.1
pwr_slice_fast_eco1,die_area_um2,53592.8
pwr_slice_fast_eco1,excepted_endpoints,4096
pwr_slice_fast_eco1,exceptions,4
pwr_slice_fast_eco1,hold_slack_ns,0.005205
pwr_slice_fast_eco1,period_ns,0.8
pwr_slice_fast_eco1,power_mw,104.62
pwr_slice_fast_eco1,setup_slack_ns,0.000638
pwr_slice_fast_eco1,synth_cells,25835
pwr_slice_fast_eco1,timed_endpoints,29832
pwr_slice_fast_eco1,wire_length_um,225834
pwr_slice_fast_leak,bench_cycles,18717
pwr_slice_fast_leak,bench_frame_latency_cycles,6
pwr_slice_fast_leak,bench_nets_per_cycle,128
pwr_slice_fast_leak,bench_workload_end_ns,18483.5
pwr_slice_fast_leak,bench_workload_start_ns,16948.5
pwr_slice_fast_leak,cell_area_um2,4759.22
pwr_slice_fast_leak,core_area_um2,51594.1
pwr_slice_fast_leak,die_area_um2,53592.8
pwr_slice_fast_leak,excepted_endpoints,4096
pwr_slice_fast_leak,exceptions,4
pwr_slice_fast_leak,hold_slack_ns,0.005665
pwr_slice_fast_leak,period_ns,0.8
pwr_slice_fast_leak,power_mw,104.463
pwr_slice_fast_leak,setup_slack_ns,0.003422
pwr_slice_fast_leak,synth_cells,26714
pwr_slice_fast_leak,timed_endpoints,29814
pwr_slice_fast_leak,wire_length_um,224205
pwr_slice_leak,bench_cycles,18717
pwr_slice_leak,bench_frame_latency_cycles,6
pwr_slice_leak,bench_nets_per_cycle,128
pwr_slice_leak,bench_workload_end_ns,18483.5
pwr_slice_leak,bench_workload_start_ns,16948.5
pwr_slice_leak,cell_area_um2,4700.13
pwr_slice_leak,core_area_um2,51594.1
pwr_slice_leak,die_area_um2,53592.8
pwr_slice_leak,excepted_endpoints,4096
pwr_slice_leak,exceptions,4
pwr_slice_leak,hold_slack_ns,0.009586
pwr_slice_leak,period_ns,1
pwr_slice_leak,power_mw,83.6872
pwr_slice_leak,setup_slack_ns,0.03074
pwr_slice_leak,synth_cells,25021
pwr_slice_leak,timed_endpoints,29814
pwr_slice_leak,wire_length_um,229683
