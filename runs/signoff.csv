name,figure,value
ddnp,bench_bits_per_mcycle,1e+06
ddnp,bench_passthrough_cycles,1
ddnp,bench_soft_latency_cycles,34
ddnp,bench_window_end_ns,24719
ddnp,bench_window_start_ns,4248
ddnp,cell_area_um2,7940.91
ddnp,channel_gbps,4.80192
ddnp,core_area_um2,26983.5
ddnp,die_area_um2,28984.6
ddnp,excepted_endpoints,1188
ddnp,exceptions,15
ddnp,four_copies_gbps,4.80192
ddnp,hold_slack_ns,0.009878
ddnp,max_delays_ns,0.833
ddnp,period_ns,0.833
ddnp,power_mw,55.7767
ddnp,setup_slack_ns,0.031879
ddnp,synth_cells,44338
ddnp,timed_endpoints,55880
ddnp,wire_length_um,310034
ddnp-eco41,bench_bits_per_mcycle,1e+06
ddnp-eco41,bench_passthrough_cycles,1
ddnp-eco41,bench_soft_latency_cycles,34
ddnp-eco41,bench_window_end_ns,24719
ddnp-eco41,bench_window_start_ns,4248
ddnp-eco41,cell_area_um2,7940.91
ddnp-eco41,channel_gbps,4.80192
ddnp-eco41,core_area_um2,26983.5
ddnp-eco41,die_area_um2,28984.6
ddnp-eco41,excepted_endpoints,1188
ddnp-eco41,exceptions,15
ddnp-eco41,four_copies_gbps,4.80192
ddnp-eco41,hold_slack_ns,0.009729
ddnp-eco41,max_delays_ns,0.833
ddnp-eco41,period_ns,0.833
ddnp-eco41,power_mw,55.7775
ddnp-eco41,setup_slack_ns,0.031785
ddnp-eco41,synth_cells,48091
ddnp-eco41,timed_endpoints,55884
ddnp-eco41,wire_length_um,310375
