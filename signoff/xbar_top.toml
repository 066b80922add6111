# Sarmiento-XBAR spine top: sign-off configuration

include = ["signoff/xbar_top.limits.toml", "signoff/xbar_top.common.toml"]
design = "designs/xbar_top.json"
patience = 10

[files]
synth = "build/xbar_top/synth/xbar_top.v"
def = "build/xbar_top/final/xbar_top.def"
gds = "build/xbar_top/final/xbar_top.gds"

# Upsets in one copy of every tile while traffic runs at the agent ports. The
# bench strikes FIFO slots through their clock gates, because the flattened
# mutant build keeps the names of kit cell instances only.
[[extra_bench]]
top = "xbar_upset_fabric_tb"
files = ["tb/xbar_ref_model.sv", "tb/xbar_tb_link.sv", "tb/xbar_upset_fabric_tb.sv"]
plusargs = [
  "+test=fabric_round0",
  "+test=fabric_round1",
  "+test=fabric_round2",
  "+test=fabric_round3",
  "+test=fabric_round4",
  "+test=fabric_round5",
]

# The tile, hardened once and placed eight times. The top is built and signed
# off on one snapshot of the routed tile's views and GDS as the tile delivers
# them (see flow/xbar_top.mk).
[[macro]]
name = "xbar_tile"
lef = "build/xbar_top/tile/routed/xbar_tile.lef"
gds = "build/xbar_top/tile/routed/xbar_tile.gds"
lib = { slow = "build/xbar_top/tile/routed/xbar_tile_slow.lib", typical = "build/xbar_top/tile/routed/xbar_tile_typical.lib", fast = "build/xbar_top/tile/routed/xbar_tile_fast.lib" }
