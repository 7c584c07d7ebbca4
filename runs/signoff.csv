name,figure,value
lpm_slice,bench_cycles,8238
lpm_slice,bench_latency_cycles,30
lpm_slice,bench_lookups_per_kcycle,1001
lpm_slice,bench_quarter_lookups_per_kcycle,251
lpm_slice,bench_slice_lookups_per_kcycle,501
lpm_slice,bench_two_slice_lookups_per_kcycle,1001
lpm_slice,bench_window_end_ns,7096
lpm_slice,bench_window_start_ns,4430
lpm_slice,cell_area_um2,3295.43
lpm_slice,core_area_um2,12293.7
lpm_slice,die_area_um2,12661.3
lpm_slice,excepted_endpoints,0
lpm_slice,exceptions,2
lpm_slice,hold_slack_ns,0.002663
lpm_slice,period_ns,0.889
lpm_slice,power_mw,11.5396
lpm_slice,setup_slack_ns,0.005724
lpm_slice,synth_cells,20483
lpm_slice,timed_endpoints,15536
lpm_slice,wire_length_um,219947
