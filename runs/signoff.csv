name,figure,value
pde_slice,bench_alive_pct,87
pde_slice,bench_alive_windows,19
pde_slice,bench_block_cycles,276
pde_slice,bench_idle_end_ns,86896
pde_slice,bench_idle_start_ns,85015
pde_slice,bench_load_end_ns,84809
pde_slice,bench_load_start_ns,14314
pde_slice,bench_pairs_per_block,67
pde_slice,cell_area_um2,9596.26
pde_slice,core_area_um2,40070.5
pde_slice,die_area_um2,40940.6
pde_slice,excepted_endpoints,0
pde_slice,exceptions,2
pde_slice,hold_slack_ns,0.00935
pde_slice,period_ns,0.941
pde_slice,power_mw,115.81
pde_slice,setup_slack_ns,-0.042634
pde_slice,synth_cells,70074
pde_slice,timed_endpoints,38276
pde_slice,wire_length_um,555353
