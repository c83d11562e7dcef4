include = "signoff/ddnp.limits.toml"
name = "ddnp-eco1"
design = "eco/design.json"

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
