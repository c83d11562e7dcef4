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
ddnp-eco1,bench_bits_per_mcycle,1e+06
ddnp-eco1,bench_passthrough_cycles,1
ddnp-eco1,bench_soft_latency_cycles,34
ddnp-eco1,bench_window_end_ns,27710
ddnp-eco1,bench_window_start_ns,4585
ddnp-eco1,cell_area_um2,8347.76
ddnp-eco1,channel_gbps,4.2508
ddnp-eco1,core_area_um2,27716
ddnp-eco1,die_area_um2,29729
ddnp-eco1,excepted_endpoints,606
ddnp-eco1,exceptions,11
ddnp-eco1,hold_slack_ns,0.009109
ddnp-eco1,max_delays_ns,0.941
ddnp-eco1,period_ns,0.941
ddnp-eco1,power_mw,51.4236
ddnp-eco1,setup_slack_ns,0.048854
ddnp-eco1,synth_cells,43918
ddnp-eco1,timed_endpoints,56550
ddnp-eco1,wire_length_um,309283
