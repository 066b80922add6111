# Project checks outside the sign-off command

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CHECKS_ROOT)/tools/xbar_checks.mk

FLOW_HOME ?= /opt/orfs/flow
CHECK_THREADS ?= 4
CHECK_STA ?= sta -no_splash -exit -threads $(CHECK_THREADS)
CHECK_ENV = cd $(CHECKS_ROOT) && FLOW_HOME=$(FLOW_HOME) CHECK_THREADS=$(CHECK_THREADS)

# Limits of the specification
SLVT_LIMIT_PCT := 32
TILE_SKEW_PS := 80
SPINE_SKEW_PS := 100

# Routed layout of a level, its netlist and its extraction. ASAP7 has one set
# of extraction rules, so one SPEF serves both corners.
check_def = build/$(1)/final/$(1).def
check_netlist = build/$(1)/final/$(1).v
check_spef = build/$(1)/final/$(1).spef
check_tree_db = build/$(1)/orfs/results/asap7/$(1)/base/4_cts.odb

CHECK_LEVELS := xbar_tile xbar_top

.PHONY: own-checks $(addprefix checks-,$(CHECK_LEVELS)) $(addprefix scan-shift-,$(CHECK_LEVELS)) \
  $(addprefix slvt-share-,$(CHECK_LEVELS)) $(addprefix clock-skew-,$(CHECK_LEVELS)) \
  clock-skew-xbar_tile-estimate flat-timing

own-checks: $(addprefix checks-,$(CHECK_LEVELS))
checks-xbar_tile: scan-shift-xbar_tile slvt-share-xbar_tile clock-skew-xbar_tile
checks-xbar_top: scan-shift-xbar_top slvt-share-xbar_top clock-skew-xbar_top flat-timing

# Scan shift through every chain of the routed or placed netlist
$(addprefix scan-shift-,$(CHECK_LEVELS)): scan-shift-%:
	$(CHECK_ENV) CHECK_SIMULATOR=$(CHECK_SIMULATOR) scripts/scan_shift_sim.sh $*

# Share of SLVT cells in the routed or placed netlist
$(addprefix slvt-share-,$(CHECK_LEVELS)): slvt-share-%:
	@mkdir -p $(CHECKS_ROOT)/build/checks/slvt_share
	$(CHECK_ENV) CHECK_LEVEL=$* CHECK_SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  $(CHECK_STA) scripts/slvt_share.tcl > build/checks/slvt_share/$*.log 2>&1; \
	  status=$$?; grep -E "^(slvt_share|PASS|FAIL)" $(CHECKS_ROOT)/build/checks/slvt_share/$*.log; exit $$status

# Skew within the tile, from its routed layout and extraction
CLOCK_SKEW_TILE = CHECK_LEVEL=xbar_tile CHECK_BLOCK=xbar_tile CHECK_SDC=constraints/xbar_tile_func.sdc \
  CHECK_TILE_SKEW_PS=$(TILE_SKEW_PS) CHECK_SPINE_SKEW_PS=$(SPINE_SKEW_PS) CHECK_TIMER="$(CHECK_LAYOUT_TIMER)"

clock-skew-xbar_tile:
	$(CHECK_ENV) $(CLOCK_SKEW_TILE) CHECK_PARASITICS=spef CHECK_DESIGN=$(call check_def,xbar_tile) \
	  CHECK_SPEF_SS=$(call check_spef,xbar_tile) CHECK_SPEF_FF=$(call check_spef,xbar_tile) \
	  scripts/clock_skew.sh

# The same on the tile's clock tree with estimated wires, before routing
clock-skew-xbar_tile-estimate:
	$(CHECK_ENV) $(CLOCK_SKEW_TILE) CHECK_PARASITICS=estimate CHECK_DESIGN=$(call check_tree_db,xbar_tile) \
	  CHECK_OUT=build/checks/estimate scripts/clock_skew.sh

# Skew within every tile and from each tile's port registers to the spine
# flops, across the hierarchy
clock-skew-xbar_top:
	$(CHECK_ENV) CHECK_LEVEL=xbar_top CHECK_BLOCK=xbar_tile CHECK_PARASITICS=spef \
	  CHECK_NETLISTS="$(call check_netlist,xbar_top) $(call check_netlist,xbar_tile)" \
	  CHECK_SPEF_SS=$(call check_spef,xbar_top) CHECK_SPEF_FF=$(call check_spef,xbar_top) \
	  CHECK_BLOCK_SPEF_SS=$(call check_spef,xbar_tile) CHECK_BLOCK_SPEF_FF=$(call check_spef,xbar_tile) \
	  CHECK_SDC=constraints/xbar_top_func.sdc CHECK_TILE_SKEW_PS=$(TILE_SKEW_PS) CHECK_SPINE_SKEW_PS=$(SPINE_SKEW_PS) \
	  CHECK_TIMER="$(CHECK_STA)" scripts/clock_skew.sh

# Setup and hold of the top linked with every tile, in both modes at SS and FF
flat-timing:
	$(CHECK_ENV) CHECK_LEVEL=xbar_top CHECK_BLOCK=xbar_tile \
	  CHECK_NETLISTS="$(call check_netlist,xbar_top) $(call check_netlist,xbar_tile)" \
	  CHECK_SPEF_SS=$(call check_spef,xbar_top) CHECK_SPEF_FF=$(call check_spef,xbar_top) \
	  CHECK_BLOCK_SPEF_SS=$(call check_spef,xbar_tile) CHECK_BLOCK_SPEF_FF=$(call check_spef,xbar_tile) \
	  CHECK_TIMER="$(CHECK_STA)" scripts/flat_timing.sh

# Maps of the static IR drop of each level at 1.25 times power-virus power,
# drawn from the pin voltages that the whole sign-off's ir check leaves in
# build/signoff/LEVEL/ir. The check solves the grid at the typical corner's
# 0.7 V with each cell at its power-virus power, and the map scales the drop
# by 1.25, as the specification's 3% are stated. The pictures are generated
# files, committed in doc/images by this rule.
IR_VENV := $(CHECKS_ROOT)/build/venv
IR_PYTHON := $(IR_VENV)/bin/python
IR_SUPPLY_V := 0.7
IR_SCALE := 1.25
IR_MACRO_LEF_xbar_top := --macro-lef build/xbar_top/tile/routed/xbar_tile.lef
ir_map_args = --title "$(1): static IR drop at $(IR_SCALE) times power-virus power (make ir-map-$(1))" \
  --supply $(IR_SUPPLY_V) --scale $(IR_SCALE) \
  --limits signoff/$(1).limits.toml --def $(call check_def,$(1)) $(IR_MACRO_LEF_$(1))

.PHONY: ir-maps $(addprefix ir-map-,$(CHECK_LEVELS)) ir-map-rejects

$(IR_PYTHON):
	python3 -m venv $(IR_VENV)
	$(IR_VENV)/bin/pip install --quiet matplotlib==3.11.2 numpy==2.4.6

ir-maps: $(addprefix ir-map-,$(CHECK_LEVELS))

$(addprefix ir-map-,$(CHECK_LEVELS)): ir-map-%: $(IR_PYTHON)
	$(CHECK_ENV) $(IR_PYTHON) scripts/ir_map.py $(call ir_map_args,$*) \
	  --net VDD=build/signoff/$*/ir/VDD.voltage.csv --net VSS=build/signoff/$*/ir/VSS.voltage.csv \
	  --out doc/images/$*_ir.png

# The map refuses an unparsed row: it must fail on this case and draw nothing
ir-map-rejects:
	@mkdir -p $(CHECKS_ROOT)/build/checks/ir_map
	@rm -f $(CHECKS_ROOT)/build/checks/ir_map/rejected.png
	@$(CHECK_ENV) python3 scripts/ir_map.py --title rejected --supply $(IR_SUPPLY_V) \
	  --limits signoff/xbar_tile.limits.toml --def tests/cases/ir_map_die.def \
	  --net VDD=tests/cases/ir_map_unparsed.csv --out build/checks/ir_map/rejected.png \
	  > build/checks/ir_map/rejected.log 2>&1; status=$$?; cat build/checks/ir_map/rejected.log; \
	  if [ $$status -eq 1 ] && grep -q "unparsed row" build/checks/ir_map/rejected.log \
	    && [ ! -e build/checks/ir_map/rejected.png ]; then echo "PASS: the map refused the unparsed row"; \
	  else echo "FAIL: the map took an unparsed row (exit $$status)"; exit 1; fi

# The top rebuilt with its grid before the M7 change, timed, solved and drawn
.PHONY: grid-before
grid-before: $(IR_PYTHON)
	$(CHECK_ENV) scripts/grid_before.sh
