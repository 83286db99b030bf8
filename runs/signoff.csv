name,figure,value
pme_slice,bench_bytes_per_cycle,16
pme_slice,bench_bytes_per_cycle_window_end_ns,43153
pme_slice,bench_bytes_per_cycle_window_start_ns,39490
pme_slice,bench_offroot_bytes_per_cycle,11.113
pme_slice,bench_offroot_bytes_per_cycle_window_end_ns,52832
pme_slice,bench_offroot_bytes_per_cycle_window_start_ns,50491
pme_slice,bench_step_loop_cycles,4
pme_slice,cell_area_um2,7349.85
pme_slice,core_area_um2,21204.7
pme_slice,die_area_um2,21651.9
pme_slice,excepted_endpoints,0
pme_slice,exceptions,4
pme_slice,hold_slack_ns,0.004371
pme_slice,period_ns,1
pme_slice,power_mw,86.2892
pme_slice,setup_slack_ns,0.024222
pme_slice,synth_cells,49278
pme_slice,timed_endpoints,32938
pme_slice,wire_length_um,324529
