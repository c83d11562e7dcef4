name,figure,value
ddnp,bench_bits_per_mcycle,1e+06
ddnp,bench_passthrough_cycles,1
ddnp,bench_soft_latency_cycles,34
ddnp,bench_window_end_ns,24719
ddnp,bench_window_start_ns,4248
ddnp,cell_area_um2,7858.47
ddnp,channel_gbps,4.80192
ddnp,core_area_um2,26983.5
ddnp,die_area_um2,28984.6
ddnp,excepted_endpoints,1188
ddnp,exceptions,15
ddnp,four_copies_gbps,4.80192
ddnp,hold_slack_ns,0.009852
ddnp,max_delays_ns,0.833
ddnp,period_ns,0.833
ddnp,power_mw,55.431
ddnp,setup_slack_ns,0.032208
ddnp,synth_cells,44578
ddnp,timed_endpoints,55800
ddnp,wire_length_um,306769
ddnp-eco31,bench_bits_per_mcycle,1e+06
ddnp-eco31,bench_passthrough_cycles,1
ddnp-eco31,bench_soft_latency_cycles,34
ddnp-eco31,bench_window_end_ns,24719
ddnp-eco31,bench_window_start_ns,4248
ddnp-eco31,cell_area_um2,7865.08
ddnp-eco31,channel_gbps,4.80192
ddnp-eco31,core_area_um2,26983.5
ddnp-eco31,die_area_um2,28984.6
ddnp-eco31,excepted_endpoints,1188
ddnp-eco31,exceptions,15
ddnp-eco31,four_copies_gbps,4.80192
ddnp-eco31,hold_slack_ns,0.009852
ddnp-eco31,max_delays_ns,0.833
ddnp-eco31,period_ns,0.833
ddnp-eco31,power_mw,55.4398
ddnp-eco31,setup_slack_ns,0.032208
ddnp-eco31,synth_cells,47595
ddnp-eco31,timed_endpoints,55805
ddnp-eco31,wire_length_um,308447
