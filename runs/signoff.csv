name,figure,value
pwr_slice,bench_cycles,18717
pwr_slice,bench_frame_latency_cycles,6
pwr_slice,bench_nets_per_cycle,128
pwr_slice,bench_workload_end_ns,18483.5
pwr_slice,bench_workload_start_ns,16948.5
pwr_slice,cell_area_um2,4565.61
pwr_slice,core_area_um2,51594.1
pwr_slice,die_area_um2,53592.8
pwr_slice,excepted_endpoints,4096
pwr_slice,exceptions,4
pwr_slice,hold_slack_ns,0.006898
pwr_slice,period_ns,1
pwr_slice,power_mw,83.8725
pwr_slice,setup_slack_ns,0.115164
pwr_slice,synth_cells,25790
pwr_slice,timed_endpoints,29642
pwr_slice,wire_length_um,210377
pwr_slice_leak,bench_cycles,18717
pwr_slice_leak,bench_frame_latency_cycles,6
pwr_slice_leak,bench_nets_per_cycle,128
pwr_slice_leak,bench_workload_end_ns,18483.5
pwr_slice_leak,bench_workload_start_ns,16948.5
pwr_slice_leak,cell_area_um2,4565.61
pwr_slice_leak,core_area_um2,51594.1
pwr_slice_leak,die_area_um2,53592.8
pwr_slice_leak,excepted_endpoints,4096
pwr_slice_leak,exceptions,4
pwr_slice_leak,hold_slack_ns,0.010171
pwr_slice_leak,period_ns,1
pwr_slice_leak,power_mw,83.6905
pwr_slice_leak,setup_slack_ns,0.030151
pwr_slice_leak,synth_cells,25790
pwr_slice_leak,timed_endpoints,29642
pwr_slice_leak,wire_length_um,210377
