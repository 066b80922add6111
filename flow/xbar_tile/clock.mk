# Switch tile clock tree settings

# Tree: LVT buffers, skew held well inside the specification's 80 ps so that
# routing and the registers on port paths keep room, and clock wires estimated
# on the layer that carries the trunks
export TILE_CLOCK_LAYER = M5
export TILE_CLOCK_SKEW = 40
export TILE_CLOCK_SLEW = 60
export TILE_CLOCK_BUFFERS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export TILE_TEST_MODE = test_mode
export PRE_CTS_TCL = $(TILE_FLOW_DIR)/clock_tree.tcl

# Repair behind the tree, in both modes at both corners. Hold inside a block
# reads 4 to 6 ps worse in flat timing than alone, and sign-off's extraction
# read the tile's hold 1 ps below the flow's, so repair aims 7 ps past it.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW_DIR)/post_cts.tcl
export TILE_SHIFT_SDC = $(TILE_ROOT)/constraints/xbar_tile_shift_layout.sdc
export TILE_HOLD_MARGIN = 7
export HOLD_SLACK_MARGIN = $(TILE_HOLD_MARGIN)
export SKIP_REPORT_METRICS = 1
