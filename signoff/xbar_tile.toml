# Sarmiento-XBAR switch tile: sign-off configuration

include = ["signoff/xbar_tile.limits.toml", "signoff/xbar_tile.common.toml"]
design = "designs/xbar_tile.json"

[files]
synth = "build/xbar_tile/synth/xbar_tile.v"
def = "build/xbar_tile/final/xbar_tile.def"
gds = "build/xbar_tile/final/xbar_tile.gds"
