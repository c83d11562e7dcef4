include = ["signoff/ddnp.limits.toml", "signoff/ddnp_block.toml"]
name = "ddnp-eco31"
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
# the database's netlist after the patch: 3.0's synthesized cells with the patched cones
synth = "build/eco31/eco31_patch.v"
def = "build/eco31/final.def"
gds = "build/eco31/final.gds"

# Removed: the gates of the 3.0 cones of the two acknowledges and of the command and data clock gates that fed
# nothing else once the copied cones took over. Renamed: the two acknowledges, which lose their reset. Added to
# the clk tree: the one new flip-flop.
[frozen]
start = "build/ddnp/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_048464_", "_048466_", "_048467_", "_048468_", "_048473_", "_048474_", "_048475_", "_048478_",
    "_048479_", "_079887_", "_079888_", "_079972_", "_079973_", "rebuffer1176",
    "u_core_ctrl.u_cfg_sink.acknowledge*", "u_core_ctrl.u_mem_sink.acknowledge*",
    "u_core_ctrl.mem_owned*",
]
reason = "the ECO replaces the next state of the two acknowledges and the enables of the APB command and data clock gates, and adds the register that marks the request whose command the core took; its dead gates are removed, the acknowledges take the names of registers without reset, and the new flip-flop is clocked from the leaf of u_core_ctrl.u_mem_sink.acknowledge"

# Bounds from the patch, as reports/eco31_patch.summary and .cells give them: 85 gates in the resynthesized
# cones of the seven changed cells and the new register, one new flip-flop, and 97 gates in the 3.0 cones of the
# seven changed cells. A renamed acknowledge counts as one cell removed and one added.
[[goal]]
figure = "cells_added"
max = 106                      # the patch's 86 cells and 2 renamed registers, and a fifth more for repair buffers

[[goal]]
figure = "cells_removed"
max = 99                       # no gate outside the old cones can become dead; and the 2 renamed registers

[[goal]]
figure = "cells_moved"
max = 0                        # every start cell is held in legalization

[[goal]]
figure = "nets_rerouted"
max = 246                      # the 164 nets on the added and removed cells, half again for neighbours the router moves

# the new guard of the acknowledge, stuck off in a patched copy: the 3.1 bench must fail
[[fault]]
name = "mem_owned_off"
build = "tclsh tests/faults/mem_owned_off.tcl"
fails = "bench"
