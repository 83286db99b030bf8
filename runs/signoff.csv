name,figure,value
pme_slice,bench_bytes_per_cycle,16
pme_slice,bench_bytes_per_cycle_window_end_ns,43153
pme_slice,bench_bytes_per_cycle_window_start_ns,39490
pme_slice,bench_offroot_bytes_per_cycle,11.113
pme_slice,bench_offroot_bytes_per_cycle_window_end_ns,52832
pme_slice,bench_offroot_bytes_per_cycle_window_start_ns,50491
pme_slice,bench_step_loop_cycles,4
pme_slice,cell_area_um2,6983.59
pme_slice,core_area_um2,21204.7
pme_slice,die_area_um2,21651.9
pme_slice,excepted_endpoints,0
pme_slice,exceptions,4
pme_slice,hold_slack_ns,0.006632
pme_slice,period_ns,1
pme_slice,power_mw,49.9054
pme_slice,setup_slack_ns,0.041102
pme_slice,synth_cells,49327
pme_slice,timed_endpoints,32958
pme_slice,wire_length_um,330813
pme_top,bench_bytes_per_cycle,16
pme_top,bench_bytes_per_cycle_window_end_ns,43153
pme_top,bench_bytes_per_cycle_window_start_ns,39490
pme_top,bench_offroot_bytes_per_cycle,11.113
pme_top,bench_offroot_bytes_per_cycle_window_end_ns,52832
pme_top,bench_offroot_bytes_per_cycle_window_start_ns,50491
pme_top,bench_step_loop_cycles,4
pme_top,cell_area_um2,4927.75
pme_top,core_area_um2,116340
pme_top,die_area_um2,117849
pme_top,excepted_endpoints,348
pme_top,exceptions,17
pme_top,hold_slack_ns,0.006642
pme_top,max_delays_ns,1
pme_top,period_ns,1
pme_top,power_mw,236.268
pme_top,setup_slack_ns,0.019587
pme_top,synth_cells,30024
pme_top,timed_endpoints,28367
pme_top,wire_length_um,363882
