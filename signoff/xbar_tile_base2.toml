# Sarmiento-XBAR switch tile, base 2.0: sign-off configuration

include = ["signoff/xbar_tile.limits.toml", "signoff/xbar_tile.common.toml"]
name = "xbar_tile-base2"
design = "designs/xbar_tile_base2.json"

[files]
synth = "build/base2/tree/build/xbar_tile/synth/xbar_tile.v"
def = "build/base2/tree/build/xbar_tile/final/xbar_tile.def"
gds = "build/base2/tree/build/xbar_tile/final/xbar_tile.gds"

# The onset tests, which need the clock gate probe that the design check
# refuses in the design's own bench (runs/eco1-tests.rst)
[[extra_bench]]
top = "xbar_tile_tb"
files = ["build/base2/tree/tb/xbar_ref_model.sv", "build/base2/tree/tb/xbar_tb_link.sv", "build/base2/tree/tb/xbar_tb_gates.sv", "build/base2/tree/tb/xbar_tb_probes.sv", "build/base2/tree/tb/xbar_tile_tb.sv"]
plusargs = ["+test=mismatch_onset"]
