# Sarmiento-XBAR switch tile with ECO 1: sign-off configuration

include = ["signoff/xbar_tile.limits.toml", "signoff/xbar_tile.common.toml"]
name = "xbar_tile-eco1"
design = "designs/xbar_tile_eco1.json"

[files]
synth = "build/xbar_tile_eco1/synth/xbar_tile.v"
def = "build/xbar_tile_eco1/final/xbar_tile.def"
gds = "build/xbar_tile_eco1/final/xbar_tile.gds"

# The onset tests place a mismatch onset against a clear through a probe in
# the kit's clock gates (tb/xbar_tb_probes.sv). The design check refuses that
# probe in the design's own bench, so the tests stand here, where they count
# for coverage and mutants (runs/eco1-tests.rst).
[[extra_bench]]
top = "xbar_tile_tb"
files = ["build/eco1/src/tb/xbar_ref_model.sv", "build/eco1/src/tb/xbar_tb_link.sv", "build/eco1/src/tb/xbar_tb_gates.sv", "build/eco1/src/tb/xbar_tb_probes.sv", "build/eco1/src/tb/xbar_tile_tb.sv"]
plusargs = ["+test=mismatch_onset"]

[frozen]
start = "build/xbar_tile/final/xbar_tile.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "ECO 1 changes logic on release 1.2's routed tile. The six cells under except drove only the old next-state logic of the changed registers, and the ECO sweeps them."
except = ["_05448_", "_05449_", "_05450_", "_05697_", "_05730_", "_05757_"]

# Cells that the ECO may add: twice the 94 cells of the copied cones, so that
# every copied gate may take one repair buffer
[[goal]]
figure = "cells_added"
max = 188

# No start cell moves
[[goal]]
figure = "cells_moved"
max = 0
