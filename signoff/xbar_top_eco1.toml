# Sarmiento-XBAR spine top around the tile with ECO 1: sign-off configuration

include = ["signoff/xbar_top.limits.toml", "signoff/xbar_top.common.toml"]
name = "xbar_top-eco1"
design = "designs/xbar_top_eco1.json"
patience = 10

# ECO 1 leaves the top's layout exactly as released, so no change is judged
# here and the configuration has no [frozen] table. make eco1-top-frozen shows
# the top's DEF equal to release 1.2's, byte for byte.

[files]
synth = "build/xbar_top/synth/xbar_top.v"
def = "build/xbar_top_eco1/final/xbar_top.def"
gds = "build/xbar_top_eco1/final/xbar_top.gds"

[[extra_bench]]
top = "xbar_upset_fabric_tb"
files = ["build/eco1/src/tb/xbar_ref_model.sv", "build/eco1/src/tb/xbar_tb_link.sv", "build/eco1/src/tb/xbar_upset_fabric_tb.sv"]
plusargs = [
  "+test=fabric_round0",
  "+test=fabric_round1",
  "+test=fabric_round2",
  "+test=fabric_round3",
  "+test=fabric_round4",
  "+test=fabric_round5",
]

# The onset tests, which need the clock gate probe that the design check
# refuses in the design's own bench (runs/eco1-tests.rst)
[[extra_bench]]
top = "xbar_top_tb"
files = ["build/eco1/src/tb/xbar_ref_model.sv", "build/eco1/src/tb/xbar_tb_link.sv", "build/eco1/src/tb/xbar_tb_gates.sv", "build/eco1/src/tb/xbar_tb_probes.sv", "build/eco1/src/tb/xbar_top_tb.sv"]
plusargs = ["+test=mismatch_onset"]

[[macro]]
name = "xbar_tile"
lef = "build/xbar_tile_eco1/views/xbar_tile.lef"
gds = "build/xbar_tile_eco1/final/xbar_tile.gds"
lib = { slow = "build/xbar_tile_eco1/views/xbar_tile_slow.lib", typical = "build/xbar_tile_eco1/views/xbar_tile_typical.lib", fast = "build/xbar_tile_eco1/views/xbar_tile_fast.lib" }
report = "build/signoff/xbar_tile_eco1/report.json"

