name,figure,value
lpm_slice,bench_cycles,8238
lpm_slice,bench_latency_cycles,30
lpm_slice,bench_lookups_per_kcycle,1001
lpm_slice,bench_quarter_lookups_per_kcycle,251
lpm_slice,bench_slice_lookups_per_kcycle,501
lpm_slice,bench_two_slice_lookups_per_kcycle,1001
lpm_slice,bench_window_end_ns,7096
lpm_slice,bench_window_start_ns,4430
lpm_slice,cell_area_um2,3279.01
lpm_slice,core_area_um2,12293.7
lpm_slice,die_area_um2,12661.3
lpm_slice,excepted_endpoints,0
lpm_slice,exceptions,1
lpm_slice,hold_slack_ns,0.005833
lpm_slice,period_ns,0.889
lpm_slice,power_mw,11.0103
lpm_slice,setup_slack_ns,0.005327
lpm_slice,synth_cells,20482
lpm_slice,timed_endpoints,19248
lpm_slice,wire_length_um,221054
pangolin_lpm,bench_cycles,8238
pangolin_lpm,bench_latency_cycles,30
pangolin_lpm,bench_lookups_per_kcycle,1001
pangolin_lpm,bench_quarter_lookups_per_kcycle,251
pangolin_lpm,bench_slice_lookups_per_kcycle,501
pangolin_lpm,bench_two_slice_lookups_per_kcycle,1001
pangolin_lpm,bench_window_end_ns,7096
pangolin_lpm,bench_window_start_ns,4430
pangolin_lpm,cell_area_um2,4691.28
pangolin_lpm,core_area_um2,127400
pangolin_lpm,die_area_um2,127400
pangolin_lpm,excepted_endpoints,3922
pangolin_lpm,exceptions,14
pangolin_lpm,hold_slack_ns,0.00366
pangolin_lpm,max_delays_ns,11.334
pangolin_lpm,period_ns,0.889
pangolin_lpm,power_mw,108.158
pangolin_lpm,setup_slack_ns,0.003207
pangolin_lpm,synth_cells,25361
pangolin_lpm,timed_endpoints,32453
pangolin_lpm,wire_length_um,376291
