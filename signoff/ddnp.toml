include = "signoff/ddnp.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/ddnp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddnp_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[power]
mode = "func"
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram_256x64 = 1.5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into eight chains after global placement"

# resets: asserted at once, released through a two-stage synchronizer in their own domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, released through ddnp_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode takes the reset pins past their synchronizers, so scan controls the resets"

# four-phase handshakes between clk and pclk: request and acknowledge cross through two-stage synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_cfg_source.request", "u_apb_regs.u_mem_source.request"]
reason = "handshake requests to the core, held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_ctrl.u_cfg_sink.acknowledge", "u_core_ctrl.u_mem_sink.acknowledge"]
reason = "handshake acknowledges to the APB side, held until the request falls"

# core state seen from pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_core_ctrl.cfg_invalid", "u_core_reset_sync.stage2_q"]
reason = "status levels that hold for many pclk cycles"

[files]
synth = "build/ddnp/synth/ddnp.v"
def = "build/ddnp/final.def"
gds = "build/ddnp/final.gds"
