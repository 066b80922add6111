# Sarmiento-XBAR spine top with the hold trim, around the tile with ECO 1:
# sign-off configuration

include = ["signoff/xbar_top.limits.toml", "signoff/xbar_top.common.toml", "signoff/xbar_top_trim.except.toml"]
name = "xbar_top-trim"
design = "designs/xbar_top_eco1.json"
patience = 10

[files]
synth = "build/xbar_top/synth/xbar_top.v"
def = "build/xbar_top_trim/final/xbar_top.def"
gds = "build/xbar_top_trim/final/xbar_top.gds"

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

# The onset tests of ECO 1, which need the clock gate probe that the design
# check refuses in the design's own bench (runs/eco1-tests.rst)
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

# The removed cells stand under except in the included list
[frozen]
start = "build/xbar_top/final/xbar_top.def"
keep = ["ports", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
reason = "The trim takes hold cells out of the agent and host inputs' paths of release 1.3's routed top, where each path keeps its stated hold margin. The cells under except are those hold cells, and no other start cell moves or goes."

# At most two thirds of release 1.3's 3,244 hold cells on the agent and host
# inputs remain. Only such cells are removed.
[[goal]]
figure = "agent_hold_cells"
value = "3244 - cells_removed"
max = 2162

# Stated before the first run of the stage (doc/specification.rst): 1,207
# cells removed and 33 resized expected, and a floor of 981 in all
[[goal]]
figure = "trimmed_cells"
value = "cells_removed + cells_resized"
min = 981

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 0

# Setup at SS no lower than release 1.3's +154.0 ps (func) and +295.6 ps
# (shift), at the 0.1 ps to which the records give them (run top-eco1-2).
# The router's rework of wires beside the changed nets moves paths that the
# trim does not touch by a few fs.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.15395

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.29555

# Die power over the workload's streaming cycles below release 1.3's 300.3 mW
[[goal]]
figure = "power_mw"
max = 300.3

# Drop at 1.25 times power-virus power not above release 1.3's 1.78% on the
# worse rail. The VDD rail's 1.76% is compared in the run record.
[[goal]]
figure = "drop_at_125_pct"
value = "ir_drop_pct * 1.25"
max = 1.78
