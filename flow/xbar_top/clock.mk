# Spine top clock tree settings

# Tree: LVT buffers, clock wires estimated on M6, which carries the long
# horizontal trunks, and skew bounded well inside the specification's 80 ps
# among the top's flops. The tree builder balances the tiles' clock pins by
# the insertion delay that their views give.
export TOP_CLOCK_LAYER = M6
export TOP_CLOCK_SKEW = 40
export TOP_CLOCK_SLEW = 60
export TOP_CLOCK_BUFFERS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree.tcl

# Repair behind the tree, in both modes at both corners
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export TOP_SHIFT_SDC = $(TOP_ROOT)/constraints/xbar_top_shift.sdc
export HOLD_SLACK_MARGIN = 5

# Repair every path to 50 ps of setup at SS, above the 42 ps that the
# repair leaves at its worst with no margin, so that the margin rather than
# the draw of the grid's via stacks sets the worst paths
export SETUP_SLACK_MARGIN = 50

# Skew limits of the specification, in ps, for the stage reports and checks
export TOP_SKEW_LIMIT = 80
export TOP_TILE_SKEW_LIMIT = 100
