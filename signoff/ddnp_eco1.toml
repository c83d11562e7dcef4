include = ["signoff/ddnp.limits.toml", "signoff/ddnp_block.toml"]
name = "ddnp-eco1"
design = "eco/design.json"

[files]
synth = "build/eco1/synth/ddnp.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

# Removed: the gates of the 1.0 cones of u_refresh.queued and u_refresh.post_pending that fed nothing else
# once the copied cones took over. Added to the clk tree: the one new flip-flop.
[frozen]
start = "build/ddnp/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_078661_", "_078662_", "_078663_", "_078664_", "_078665_", "_078666_", "_078667_", "_078668_",
    "_078669_", "_078670_", "_078671_", "_078672_", "_078673_", "_078674_", "_078675_", "_078676_",
    "_078677_", "_078678_", "_078679_", "_078680_", "_078681_", "_078682_", "_078683_", "_078684_",
    "_078685_", "_078686_", "_079503_", "_079504_",
    "u_refresh.fold_written*",
]
reason = "the ECO replaces the next-state logic of three registers and adds the register that remembers a store write during a fold; its dead gates are removed and its new flip-flop is clocked from the leaf of u_refresh.queued"

# bounds from the patch: 105 gates in the resynthesized cones of the four registers, one new flip-flop, and
# 96 gates in the 1.0 cones of the three changed registers
[[goal]]
figure = "cells_added"
max = 128                      # the patch's 106 cells and a fifth more for repair buffers

[[goal]]
figure = "cells_removed"
max = 96                       # no gate outside the old cones can become dead

[[goal]]
figure = "cells_moved"
max = 0                        # every start cell is held in legalization

[[goal]]
figure = "nets_rerouted"
max = 300                      # the 190 nets on the added and removed cells, half again for neighbours the router moves

# the new cancel term, stuck off in a patched copy: the 1.1 bench must fail
[[fault]]
name = "fold_write_kept"
build = "tclsh tests/faults/fold_write_kept.tcl"
fails = "bench"
