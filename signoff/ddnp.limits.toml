# Marshfield-DDNP soft detector, one macro placed four times on the read-channel SoC.
# Targets at SS 0.63 V 100 C with OCV; hold also at FF.

kind = "block"
kit = "asap7"
cells = 102000                  # ceiling: twice the planned 51,000

[limits]
ir_drop_pct = 3.0               # static drop per rail

[routing]
top_layer = "M7"                # M8 and M9 carry the chip grid
top_supply_layer = "M7"

[timing]
max_delay_ns = 0.941            # bound on every crossing and asynchronous input

# clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941               # 1.0625 GHz core clock
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0                 # 200 MHz APB clock, asynchronous to clk
uncertainty_ns = [0.008, 0.028]

# clocks, scan shift mode
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                # 100 MHz shift
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.028]

# ports, functional mode
[[timing.port]]
name = ["bus_in_*"]
modes = ["func"]
input_ns = [0.0, 0.470]         # north edge, from the abutting instance above

[[timing.port]]
name = ["bus_out_*"]
modes = ["func"]
output_ns = [0.0, 0.470]        # south edge, to the abutting instance below

[[timing.port]]
name = ["det_*"]
modes = ["func"]
output_ns = [0.0, 0.515]        # east edge, to the LDPC decoder's input buffer

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]           # west edge
output_ns = [0.0, 2.0]

# ports, scan shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# every port, every mode
[[timing.port]]
name = ["det_*"]
load_ff = 10.0                  # wire toward the decoder across the die

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_bits_per_mcycle"          # sustained detected bits per million core cycles
min = 1000000

[[goal]]
figure = "channel_gbps"                   # four instances at the signed-off period
value = "4 * bench_bits_per_mcycle / 1000000 / period_clk_ns"
min = 4.25

[[goal]]
figure = "bench_soft_latency_cycles"      # sample-buffer read to LLR out
max = 35

[[goal]]
figure = "bench_passthrough_cycles"       # north pin to south pin
min = 1
max = 1

# outline frozen at RTL freeze: 2:1 die of 244.08 x 122.04 um for 56% utilization
[[goal]]
figure = "die_area_um2"
max = 29788
