name,figure,value
pde_slice,bench_alive_pct,87
pde_slice,bench_alive_windows,19
pde_slice,bench_block_cycles,276
pde_slice,bench_idle_end_ns,86896
pde_slice,bench_idle_start_ns,85015
pde_slice,bench_load_end_ns,84809
pde_slice,bench_load_start_ns,14314
pde_slice,bench_pairs_per_block,67
pde_slice,cell_area_um2,9716.64
pde_slice,core_area_um2,40070.5
pde_slice,die_area_um2,40940.6
pde_slice,excepted_endpoints,0
pde_slice,exceptions,2
pde_slice,hold_slack_ns,0.008734
pde_slice,period_ns,0.941
pde_slice,power_mw,118.588
pde_slice,setup_slack_ns,0.006567
pde_slice,synth_cells,70512
pde_slice,timed_endpoints,38256
pde_slice,wire_length_um,555805
pde_top,bench_alive_pct,87
pde_top,bench_alive_windows,19
pde_top,bench_block_cycles,276
pde_top,bench_idle_end_ns,86896
pde_top,bench_idle_start_ns,85015
pde_top,bench_load_end_ns,84809
pde_top,bench_load_start_ns,14314
pde_top,bench_pairs_per_block,67
pde_top,cell_area_um2,3139.28
pde_top,core_area_um2,388570
pde_top,die_area_um2,391600
pde_top,excepted_endpoints,487
pde_top,exceptions,19
pde_top,hold_slack_ns,0.005943
pde_top,max_delays_ns,0.941
pde_top,multicycles,19
pde_top,period_ns,0.941
pde_top,power_mw,954.57
pde_top,setup_slack_ns,0.003206
pde_top,synth_cells,15799
pde_top,timed_endpoints,20207
pde_top,wire_length_um,432001
