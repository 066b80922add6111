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

# Libraries: LVT first, RVT as synthesis maps it, SLVT kept for repair
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Floorplan: die from the tile size, tiles, pins and spine bands by script
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/footprint.tcl

# Rows stop half a channel from each tile, so no row lies in a channel
export MACRO_ROWS_HALO_X = 4.5
export MACRO_ROWS_HALO_Y = 0.54
export POST_TAPCELL_TCL = $(TOP_FLOW_DIR)/steps.tcl

# Power grid up to M9 and the bumps' feed points
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/bumps.tcl
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4_ASAP7_75t_L
export SKIP_REPORT_METRICS = 1
