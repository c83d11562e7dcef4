include = ["signoff/ddnp.limits.toml", "signoff/ddnp_block.toml"]
design = "design.json"

[files]
synth = "build/ddnp/synth/ddnp.v"
def = "build/ddnp/final.def"
gds = "build/ddnp/final.gds"
