# Sarmiento-XBAR spine top, base 2.0: sign-off configuration

include = ["signoff/xbar_top.limits.toml", "signoff/xbar_top.common.toml"]
name = "xbar_top-base2"
design = "designs/xbar_top_base2.json"
patience = 10

[files]
synth = "build/base2/tree/build/xbar_top/synth/xbar_top.v"
def = "build/base2/tree/build/xbar_top/final/xbar_top.def"
gds = "build/base2/tree/build/xbar_top/final/xbar_top.gds"

[[extra_bench]]
top = "xbar_upset_fabric_tb"
files = ["build/base2/tree/tb/xbar_ref_model.sv", "build/base2/tree/tb/xbar_tb_link.sv", "build/base2/tree/tb/xbar_upset_fabric_tb.sv"]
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
files = ["build/base2/tree/tb/xbar_ref_model.sv", "build/base2/tree/tb/xbar_tb_link.sv", "build/base2/tree/tb/xbar_tb_gates.sv", "build/base2/tree/tb/xbar_tb_probes.sv", "build/base2/tree/tb/xbar_top_tb.sv"]
plusargs = ["+test=mismatch_onset"]

[[macro]]
name = "xbar_tile"
lef = "build/base2/tree/build/xbar_tile/views/xbar_tile.lef"
gds = "build/base2/tree/build/xbar_tile/final/xbar_tile.gds"
lib = { slow = "build/base2/tree/build/xbar_tile/views/xbar_tile_slow.lib", typical = "build/base2/tree/build/xbar_tile/views/xbar_tile_typical.lib", fast = "build/base2/tree/build/xbar_tile/views/xbar_tile_fast.lib" }
report = "build/signoff/xbar_tile_base2/report.json"
