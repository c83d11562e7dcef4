include = ["signoff/ddnp.limits.toml", "signoff/ddnp_block.toml"]
name = "ddnp-eco41"
design = "eco/design.json"

# the 2.0 outline, 240.768 x 120.384 um, inside the locked ceiling
[[goal]]
figure = "die_area_um2"
max = 28985

# the 1.2 GHz grade: clk at 833 ps, and four copies at 4.8 Gb/s
[[goal]]
figure = "period_clk_ns"
max = 0.833

[[goal]]
figure = "four_copies_gbps"
value = "4 * bench_bits_per_mcycle / 1000000 / period_clk_ns"
min = 4.8
