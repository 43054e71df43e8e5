name,figure,value
pwr_slice,bench_cycles,18717
pwr_slice,bench_frame_latency_cycles,6
pwr_slice,bench_nets_per_cycle,128
pwr_slice,bench_workload_end_ns,18483.5
pwr_slice,bench_workload_start_ns,16948.5
pwr_slice,cell_area_um2,4600.69
pwr_slice,core_area_um2,51594.1
pwr_slice,die_area_um2,53592.8
pwr_slice,excepted_endpoints,4096
pwr_slice,exceptions,4
pwr_slice,hold_slack_ns,0.002249
pwr_slice,period_ns,1
pwr_slice,power_mw,83.8418
pwr_slice,setup_slack_ns,0.16527
pwr_slice,synth_cells,25021
pwr_slice,timed_endpoints,29642
pwr_slice,wire_length_um,217662
pwr_slice_fast,bench_cycles,18717
pwr_slice_fast,bench_frame_latency_cycles,6
pwr_slice_fast,bench_nets_per_cycle,128
pwr_slice_fast,bench_workload_end_ns,18483.5
pwr_slice_fast,bench_workload_start_ns,16948.5
pwr_slice_fast,cell_area_um2,4677.07
pwr_slice_fast,core_area_um2,51594.1
pwr_slice_fast,die_area_um2,53592.8
pwr_slice_fast,excepted_endpoints,4096
pwr_slice_fast,exceptions,4
pwr_slice_fast,hold_slack_ns,0.000286
pwr_slice_fast,period_ns,0.8
pwr_slice_fast,power_mw,104.509
pwr_slice_fast,setup_slack_ns,0.024858
pwr_slice_fast,synth_cells,26714
pwr_slice_fast,timed_endpoints,29642
pwr_slice_fast,wire_length_um,216212
pwr_slice_fast_leak,bench_cycles,18717
pwr_slice_fast_leak,bench_frame_latency_cycles,6
pwr_slice_fast_leak,bench_nets_per_cycle,128
pwr_slice_fast_leak,bench_workload_end_ns,18483.5
pwr_slice_fast_leak,bench_workload_start_ns,16948.5
pwr_slice_fast_leak,cell_area_um2,4677.07
pwr_slice_fast_leak,core_area_um2,51594.1
pwr_slice_fast_leak,die_area_um2,53592.8
pwr_slice_fast_leak,excepted_endpoints,4096
pwr_slice_fast_leak,exceptions,4
pwr_slice_fast_leak,hold_slack_ns,0.000546
pwr_slice_fast_leak,period_ns,0.8
pwr_slice_fast_leak,power_mw,104.313
pwr_slice_fast_leak,setup_slack_ns,0.021862
pwr_slice_fast_leak,synth_cells,26714
pwr_slice_fast_leak,timed_endpoints,29642
pwr_slice_fast_leak,wire_length_um,216212
pwr_slice_leak,bench_cycles,18717
pwr_slice_leak,bench_frame_latency_cycles,6
pwr_slice_leak,bench_nets_per_cycle,128
pwr_slice_leak,bench_workload_end_ns,18483.5
pwr_slice_leak,bench_workload_start_ns,16948.5
pwr_slice_leak,cell_area_um2,4600.69
pwr_slice_leak,core_area_um2,51594.1
pwr_slice_leak,die_area_um2,53592.8
pwr_slice_leak,excepted_endpoints,4096
pwr_slice_leak,exceptions,4
pwr_slice_leak,hold_slack_ns,0.010985
pwr_slice_leak,period_ns,1
pwr_slice_leak,power_mw,83.6534
pwr_slice_leak,setup_slack_ns,0.027955
pwr_slice_leak,synth_cells,25021
pwr_slice_leak,timed_endpoints,29642
pwr_slice_leak,wire_length_um,217662
