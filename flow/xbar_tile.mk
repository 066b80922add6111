# Switch tile: synthesis through placement, checks and equivalence

TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(TILE_ROOT)/tools/tools.mk

TILE_BUILD := $(TILE_ROOT)/build/xbar_tile
TILE_KEYS := $(TILE_BUILD)/keys
TILE_SYNTH := $(TILE_BUILD)/synth
TILE_CONFIG := $(TILE_ROOT)/flow/xbar_tile/config.mk
TILE_SDC := $(TILE_ROOT)/constraints/xbar_tile.sdc
TILE_MODES := func shift
TILE_SDCS := $(TILE_SDC) $(foreach mode,$(TILE_MODES),$(TILE_ROOT)/constraints/xbar_tile_$(mode).sdc)
TILE_WORK := $(TILE_BUILD)/orfs
TILE_RESULTS := $(TILE_WORK)/results/asap7/xbar_tile/base
TILE_LOGS := $(TILE_WORK)/logs/asap7/xbar_tile/base
TILE_REPORTS := $(TILE_WORK)/reports/asap7/xbar_tile/base
FLOW_THREADS ?= 4
TILE_THREADS ?= $(FLOW_THREADS)
TILE_PLACE_THREADS ?= $(FLOW_THREADS)
FLOW_HOME ?= /opt/orfs/flow

TILE_SOURCES := $(addprefix $(TILE_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(TILE_ROOT)/designs/xbar_tile.json"))["files"]))'))
TILE_RTL := $(TILE_ROOT)/rtl
TILE_RTL_FILES := $(sort $(TILE_SOURCES) $(wildcard $(TILE_RTL)/*.sv))
TILE_HOOKS := $(TILE_ROOT)/flow/xbar_tile
TILE_FLOORPLAN_HOOKS := $(addprefix $(TILE_HOOKS)/,floorplan.tcl scan_swap.tcl pdn.tcl pins.tcl)

# Cells barred in synthesis stay barred in layout
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* FAx1* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*

TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYOUT_TOOL) DONT_USE_CELLS='$(TILE_DONT_USE)'

# Run a stage and log its wall time: $(call tile_timed,STAGE,COMMANDS)
define tile_timed
	@mkdir -p $(TILE_BUILD)
	@start=$$(date +%s); \
	( $(2) ) || exit 1; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(TILE_BUILD)/stage_times.txt
endef

# A stage reruns only when the hash of its inputs changes: each key file is
# rewritten only when its content differs, so make sees its date move then.
define tile_key
	@mkdir -p $(TILE_KEYS)
	@{ $(foreach file,$(1),sha256sum $(file);) echo "$(2)"; } | sed 's| .*/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

.PHONY: xbar_tile xbar_tile-synth xbar_tile-floorplan xbar_tile-place xbar_tile-check \
  xbar_tile-floorplan-check xbar_tile-equivalence xbar_tile-early xbar_tile-image xbar_tile-clean tile-force \
  tile-place tile-check-floorplan tile-early

tile-force:

xbar_tile: xbar_tile-check xbar_tile-floorplan-check xbar_tile-equivalence xbar_tile-image

# Synthesis
$(TILE_KEYS)/synth.key: $(TILE_RTL_FILES) $(TILE_SDCS) $(TOOLS_DIR)/xbar_tile_synth.tcl tile-force
	$(call tile_key,$(TILE_RTL_FILES) $(TILE_SDCS) $(TOOLS_DIR)/xbar_tile_synth.tcl,$(SYNTHESIS_VERSION))

$(TILE_SYNTH)/xbar_tile.v: $(TILE_KEYS)/synth.key
	@rm -rf $(TILE_SYNTH) && mkdir -p $(TILE_SYNTH)
	$(call tile_timed,synthesis,SYNTH_TOP=xbar_tile SYNTH_SOURCES='$(TILE_SOURCES)' SYNTH_LIBRARY=$(TILE_RTL) SYNTH_SDC=$(TILE_SDC) \
	  SYNTH_OUT=$(TILE_SYNTH) $(SYNTHESIZE_TILE) > $(TILE_SYNTH)/synth.log 2>&1 || { tail -20 $(TILE_SYNTH)/synth.log; exit 1; })
	@grep -E "^(cells|registers|area)" $(TILE_SYNTH)/results.txt

xbar_tile-synth: $(TILE_SYNTH)/xbar_tile.v

# Floorplan, fences, scan swap, power grid and pins
$(TILE_KEYS)/floorplan.key: $(TILE_SYNTH)/xbar_tile.v $(TILE_SDCS) $(TILE_CONFIG) $(TILE_FLOORPLAN_HOOKS) tile-force
	$(call tile_key,$(TILE_SYNTH)/xbar_tile.v $(TILE_SDCS) $(TILE_CONFIG) $(TILE_FLOORPLAN_HOOKS),$(TILE_DONT_USE) $(LAYOUT_VERSION))

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_KEYS)/floorplan.key
	@rm -rf $(TILE_RESULTS) $(TILE_LOGS) $(TILE_REPORTS) && mkdir -p $(TILE_RESULTS)
	@cp $(TILE_SYNTH)/xbar_tile.v $(TILE_RESULTS)/1_2_yosys.v
	@echo "source $(TILE_SDC)" > $(TILE_RESULTS)/1_2_yosys.sdc
	$(call tile_timed,floorplan,$(TILE_FLOW) NUM_CORES=$(TILE_THREADS) do-1_synth do-2_1_floorplan \
	  do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)

xbar_tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb

# Placement, with the scan chains stitched after global placement
TILE_PLACE_HOOKS := $(addprefix $(TILE_HOOKS)/,scan_stitch.tcl scan_enable_tree.tcl regroup.tcl repair.tcl) $(TOOLS_DIR)/xbar_tile_repair.tcl

$(TILE_KEYS)/place.key: $(TILE_KEYS)/floorplan.key $(TILE_PLACE_HOOKS) tile-force
	$(call tile_key,$(TILE_KEYS)/floorplan.key $(TILE_PLACE_HOOKS),$(TILE_PLACE_THREADS))

$(TILE_RESULTS)/3_6_place_repaired.odb: $(TILE_KEYS)/place.key $(TILE_RESULTS)/2_floorplan.odb
	@rm -f $@
	$(call tile_timed,placement,$(TILE_FLOW) NUM_CORES=$(TILE_PLACE_THREADS) do-3_1_place_gp_skip_io \
	  do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call tile_timed,repair,$(TILE_FLOW) NUM_CORES=$(TILE_PLACE_THREADS) run \
	  RUN_SCRIPT=$(TILE_HOOKS)/repair.tcl RUN_LOG_NAME_STEM=3_6_repair TILE_REPAIR_SETTINGS=$(TOOLS_DIR)/xbar_tile_repair.tcl)

xbar_tile-place: $(TILE_RESULTS)/3_6_place_repaired.odb

# Checks of the placed tile, its timing at SS, and the placed DEF and netlist
TILE_CHECK_HOOKS := $(addprefix $(TILE_HOOKS)/,check.tcl check_mode.tcl) $(TOOLS_DIR)/check_layout_log.sh

$(TILE_KEYS)/check.key: $(TILE_KEYS)/place.key $(TILE_SDCS) $(TILE_CHECK_HOOKS) tile-force
	$(call tile_key,$(TILE_KEYS)/place.key $(TILE_SDCS) $(TILE_CHECK_HOOKS),)

$(TILE_RESULTS)/xbar_tile_placed.def: $(TILE_KEYS)/check.key $(TILE_RESULTS)/3_6_place_repaired.odb
	@rm -f $@
	$(call tile_timed,check,$(TILE_FLOW) NUM_CORES=$(TILE_THREADS) run \
	  RUN_SCRIPT=$(TILE_HOOKS)/check.tcl RUN_LOG_NAME_STEM=3_6_check \
	  $(foreach mode,$(TILE_MODES),&& $(TILE_FLOW) NUM_CORES=$(TILE_THREADS) run \
	  RUN_SCRIPT=$(TILE_HOOKS)/check_mode.tcl RUN_LOG_NAME_STEM=3_6_check_$(mode) \
	  TILE_MODE=$(mode) TILE_MODE_SDC=$(TILE_ROOT)/constraints/xbar_tile_$(mode).sdc))
	$(TOOLS_DIR)/check_layout_log.sh $(TILE_LOGS) 3_6_check $(addprefix 3_6_check_,$(TILE_MODES))
	@mv $@.new $@

xbar_tile-check: $(TILE_RESULTS)/xbar_tile_placed.def

xbar_tile-floorplan-check: $(TILE_RESULTS)/xbar_tile_placed.def
	CHECK_DEF=$(TILE_RESULTS)/xbar_tile_placed.def CHECK_CONFIG=$(TILE_CONFIG) FLOW_HOME=$(FLOW_HOME) \
	  CHECK_LIMITS=$(TILE_ROOT)/signoff/xbar_tile.limits.toml \
	  openroad -no_splash -exit -threads $(TILE_THREADS) $(TILE_ROOT)/scripts/check_floorplan.tcl

# Equivalence of the placed netlist with the RTL, scan held in capture
$(TILE_KEYS)/equivalence.key: $(TILE_KEYS)/check.key $(TILE_RTL_FILES) $(PROVE_EQUAL) tile-force
	$(call tile_key,$(TILE_KEYS)/check.key $(TILE_RTL_FILES) $(PROVE_EQUAL),$(EQUIVALENCE_VERSION))

$(TILE_BUILD)/equivalence/passed: $(TILE_KEYS)/equivalence.key $(TILE_RESULTS)/xbar_tile_placed.def
	@rm -f $@
	$(call tile_timed,equivalence,$(PROVE_EQUAL) xbar_tile $(TILE_BUILD)/equivalence $(TILE_RESULTS)/xbar_tile_placed.v \
	  $(TILE_SYNTH) $(TILE_RTL) $(TILE_SOURCES))
	@touch $@

xbar_tile-equivalence: $(TILE_BUILD)/equivalence/passed

# Early sign-off of the placed tile's constraints and taps
xbar_tile-early: $(TILE_RESULTS)/xbar_tile_placed.def
	cd $(TILE_ROOT) && signoff run signoff/xbar_tile.toml --early $(TILE_RESULTS)/xbar_tile_placed.def

# Picture of the placed tile
$(TILE_BUILD)/xbar_tile_placed.png: $(TILE_RESULTS)/xbar_tile_placed.def $(TILE_HOOKS)/image.tcl
	QT_QPA_PLATFORM=offscreen TILE_DEF=$< TILE_IMAGE=$@ FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -exit $(TILE_HOOKS)/image.tcl > $(TILE_BUILD)/image.log 2>&1 || { tail $(TILE_BUILD)/image.log; exit 1; }

xbar_tile-image: $(TILE_BUILD)/xbar_tile_placed.png

# Names that the continuous integration script calls
tile-place: xbar_tile-check
tile-check-floorplan: xbar_tile-floorplan-check
tile-early: xbar_tile-early

xbar_tile-clean:
	rm -rf $(TILE_BUILD)
