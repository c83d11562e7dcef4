name,figure,value
ddnp,bench_bits_per_mcycle,1e+06
ddnp,bench_passthrough_cycles,1
ddnp,bench_soft_latency_cycles,34
ddnp,bench_window_end_ns,27710
ddnp,bench_window_start_ns,4585
ddnp,cell_area_um2,7928.15
ddnp,channel_gbps,4.2508
ddnp,core_area_um2,26983.5
ddnp,die_area_um2,28984.6
ddnp,excepted_endpoints,606
ddnp,exceptions,11
ddnp,hold_slack_ns,0.009476
ddnp,max_delays_ns,0.941
ddnp,period_ns,0.941
ddnp,power_mw,51.3269
ddnp,setup_slack_ns,0.057495
ddnp,synth_cells,43918
ddnp,timed_endpoints,56560
ddnp,wire_length_um,303351
