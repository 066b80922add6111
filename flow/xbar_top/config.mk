# Spine top layout settings

export TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME = xbar_top
export DESIGN_NICKNAME = xbar_top
export PLATFORM = asap7

# Netlist, constraints and the tile's views
export SYNTH_NETLIST_FILES = $(TOP_ROOT)/build/xbar_top/synth/xbar_top.v
export SDC_FILE = $(TOP_ROOT)/constraints/xbar_top_func.sdc
export TOP_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(TOP_TILE_LEF)
export ADDITIONAL_LIBS = $(TOP_TILE_LIB)
export ADDITIONAL_GDS = $(TOP_TILE_GDS)

# Libraries: LVT first, RVT as synthesis maps it, SLVT kept for repair
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Corners from the clock tree on, each with the tile's own view
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_TILE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_TILE_FAST_LIB)

# Floorplan: die from the tile size, tiles, pins and spine bands by script
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/footprint.tcl

# Rows stop half a channel from each tile, so no row lies in a channel
export MACRO_ROWS_HALO_X = 4.5
export MACRO_ROWS_HALO_Y = 0.54
export POST_TAPCELL_TCL = $(TOP_FLOW_DIR)/steps.tcl

# Scan: flops swapped after the floorplan, chains stitched after a first
# placement. Even chains carry the tile's 253-flop ring chain and three core
# chains of 801 or 802, odd chains four core chains, so an even chain takes
# 0.71 of its tile's share of the spine flops to even out the lengths.
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export TOP_SCAN_EVEN_SHARE = 0.71
export TOP_SCAN_BIN = 4.0

# The placed check holds each chain's last flop within this many um of its
# scan_out pin, so that the functional path to the pin stays short
export TOP_SCAN_END_DISTANCE = 30

# Scan enable tree, built by location after the timing-driven placement
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_enable_tree.tcl
export TOP_SCAN_ENABLE_FANOUT = 32
export TOP_SCAN_ENABLE_LEAF = BUFx4f_ASAP7_75t_L
export TOP_SCAN_ENABLE_BRANCH = BUFx12f_ASAP7_75t_L

# Power grid up to M9 and the bumps' feed points
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/bumps.tcl
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement, with the repair settings that the tool keeps in the database
# from here on
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(TOP_REPAIR_SETTINGS)
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4_ASAP7_75t_L
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/regroup.tcl
export SKIP_REPORT_METRICS = 1

# The hook before detailed placement anneals without the aim of room for
# routes, so the flow's own annealing is off
export ENABLE_DPO = 0

# Clock tree, routing and finishing, kept apart so that a change there reruns
# only the stages behind placement
include $(TOP_FLOW_DIR)/clock.mk
include $(TOP_FLOW_DIR)/route.mk
