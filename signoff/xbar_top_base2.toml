# Sarmiento-XBAR spine top, base 2.0: sign-off configuration

include = ["signoff/xbar_top.limits.toml", "signoff/xbar_top.common.toml"]
name = "xbar_top-base2"
design = "designs/xbar_top_base2.json"
patience = 10

[files]
synth = "build/base2/tree/build/xbar_top/synth/xbar_top.v"
def = "build/base2/tree/build/xbar_top_trim/final/xbar_top.def"
gds = "build/base2/tree/build/xbar_top_trim/final/xbar_top.gds"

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

# Goals stated in doc/specification.rst (Base 2.0, Goals of release 2.0)
# before the first run that judges them. The spare count and distance, and
# the hold cells on the agent and host inputs' paths (at most 2,029), are
# judged by the project's own checks (make base2-spare-check, make
# base2-agent-hold).

# Worst setup, at SS in the functional mode, no more than 5 ps below
# release 1.4's +154.2 ps
[[goal]]
figure = "setup_slack_ns"
min = 0.1492

# Die power over the workload's streaming cycles no more than release 1.4's
# 299.9 mW and the spare cells' leakage of 0.0024 mW
[[goal]]
figure = "power_mw"
max = 299.9024
