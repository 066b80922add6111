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

# Goals stated in doc/specification.rst (Base 2.0, Goals of release 2.0)
# before the first run that judges them. The spare count and distance are
# judged by scripts/spare_check.py (make base2-spare-check).

# Worst setup, at SS in the functional mode, no more than 5 ps below
# release 1.4's +31.9 ps
[[goal]]
figure = "setup_slack_ns"
min = 0.0269
