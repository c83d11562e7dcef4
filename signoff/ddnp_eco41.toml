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

[files]
# the routed 4.0 netlist with the spares joined as eco/mapping.tcl lists them, written by the ECO stage before
# post-route repair and fill, which change nothing in it
synth = "build/eco41/eco41.v"
def = "build/eco41/final.def"
gds = "build/eco41/final.gds"

# A fix in metal: every cell, filler and decap of 4.0 in its place, and no wire, via or fill changed on M7 to M9
# or on V6 to V9. The mapping's nets need M2 to M6 and the vias V1 to V5. A new via on a cell's M1 pin counts as a
# change of M1 here, so M1 is held by the GDS comparison of make eco41-masks instead.
[frozen]
start = "build/ddnp/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 26                       # the mapping's 24 nets, 13 of them new, and two neighbours that the router may move

# the guard of a transfer by a seen setup phase, stuck off as in release 4.0: the bench must fail
[[fault]]
name = "setup_seen_off"
build = "tclsh tests/faults/setup_seen_off.tcl"
fails = "bench"
