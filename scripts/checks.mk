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
check_placed_def = build/$(1)/orfs/results/asap7/$(1)/base/$(1)_placed.def

CHECK_LEVELS := xbar_tile xbar_top

.PHONY: own-checks $(addprefix checks-,$(CHECK_LEVELS)) $(addprefix scan-shift-,$(CHECK_LEVELS)) \
  $(addprefix slvt-share-,$(CHECK_LEVELS))

own-checks: $(addprefix checks-,$(CHECK_LEVELS))
checks-xbar_tile: scan-shift-xbar_tile slvt-share-xbar_tile
checks-xbar_top: scan-shift-xbar_top slvt-share-xbar_top

# Scan shift through every chain of the routed or placed netlist
$(addprefix scan-shift-,$(CHECK_LEVELS)): scan-shift-%:
	$(CHECK_ENV) CHECK_SIMULATOR=$(CHECK_SIMULATOR) scripts/scan_shift_sim.sh $*

# Share of SLVT cells in the routed or placed netlist
$(addprefix slvt-share-,$(CHECK_LEVELS)): slvt-share-%:
	@mkdir -p $(CHECKS_ROOT)/build/checks/slvt_share
	$(CHECK_ENV) CHECK_LEVEL=$* CHECK_SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  $(CHECK_STA) scripts/slvt_share.tcl > build/checks/slvt_share/$*.log 2>&1; \
	  status=$$?; grep -E "^(slvt_share|PASS|FAIL)" $(CHECKS_ROOT)/build/checks/slvt_share/$*.log; exit $$status
