# Switch tile layout settings

export TILE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TILE_ROOT := $(abspath $(TILE_FLOW_DIR)/../..)

export DESIGN_NAME = xbar_tile
export DESIGN_NICKNAME = xbar_tile
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(TILE_ROOT)/build/xbar_tile/synth/xbar_tile.v
export SDC_FILE = $(TILE_ROOT)/constraints/xbar_tile.sdc
export TILE_SDC = $(SDC_FILE)

# Libraries: LVT first, RVT allowed, SLVT kept for later repair
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan: the 2.5 to 1 outline that 52% of the netlist's cell area gives
# (CORE_UTILIZATION 52, aspect 0.4), stated as a fixed box. A row on the
# outline's edge puts its rail, its cells' poly and the grid's via stacks up
# to 23 nm past the outline, into the GDS and the abstract. The core therefore
# starts one row above the bottom edge, the row grid's first step, and ends
# 0.204 um below the top edge: 202 rows.
export DIE_AREA = 0 0 137.536 55.014
export CORE_AREA = 0 0.27 137.484 54.81
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/floorplan.tcl

# Bands from the spine edge inward, heights and widths in um
export TILE_PIN_STRIP = 4.0
export TILE_BACK_STRIP = 4.0
export TILE_COPY_GAP = 3.0
export TILE_BACK_BOX = 6.0
export TILE_COPIES = 3
export TILE_FIFO_INSTANCE = u_input

# Scan
export TILE_SCAN_CHAINS = 8
export TILE_SCAN_ENABLE = scan_en
export TILE_RESET_PORTS = rst_core_n rst_ring_n
export TILE_SCAN_ENABLE_FANOUT = 32
export TILE_SCAN_ENABLE_LEAF = BUFx4f_ASAP7_75t_L
export TILE_SCAN_ENABLE_BRANCH = BUFx12f_ASAP7_75t_L

# Power grid and pins
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TILE_FLOW_DIR)/pins.tcl
export TILE_PIN_LAYER = M5
export TILE_SPINE_PORTS = rx* tx* scrub_step

# Placement
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(TILE_FLOW_DIR)/regroup.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Clock tree, routing and finishing, kept apart so that a change there reruns
# only the stages behind placement
include $(TILE_FLOW_DIR)/clock.mk
include $(TILE_FLOW_DIR)/route.mk
