name,figure,value
ddnp,bench_bits_per_mcycle,1e+06
ddnp,bench_passthrough_cycles,1
ddnp,bench_soft_latency_cycles,34
ddnp,bench_window_end_ns,27710
ddnp,bench_window_start_ns,4585
ddnp,cell_area_um2,8340.52
ddnp,channel_gbps,4.2508
ddnp,core_area_um2,27716
ddnp,die_area_um2,29729
ddnp,excepted_endpoints,606
ddnp,exceptions,11
ddnp,hold_slack_ns,0.009109
ddnp,max_delays_ns,0.941
ddnp,period_ns,0.941
ddnp,power_mw,51.4208
ddnp,setup_slack_ns,0.048854
ddnp,synth_cells,43971
ddnp,timed_endpoints,56545
ddnp,wire_length_um,308280
