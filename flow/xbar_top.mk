# Spine top: synthesis through global placement, checks and picture

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
-include $(TOP_ROOT)/tools/tools.mk
include $(TOP_ROOT)/tools/xbar_top.mk

TOP_BUILD := $(TOP_ROOT)/build/xbar_top
TOP_KEYS := $(TOP_BUILD)/keys
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_CONFIG := $(TOP_ROOT)/flow/xbar_top/config.mk
TOP_SDC := $(TOP_ROOT)/constraints/xbar_top_func.sdc
TOP_WORK := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_WORK)/results/asap7/xbar_top/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/xbar_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/xbar_top/base
TOP_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

TOP_SOURCES := $(addprefix $(TOP_ROOT)/rtl/,xbar_pkg.sv xbar_voter.sv xbar_sync2.sv xbar_clock_mux.sv \
  xbar_link_stage.sv xbar_ring_master.sv xbar_top_register_copy.sv xbar_top_registers.sv \
  xbar_top_scrub_copy.sv xbar_scrub_sequencer.sv xbar_top_reset_sync.sv xbar_top.sv)
TOP_HOOKS := $(TOP_ROOT)/flow/xbar_top
TOP_FLOORPLAN_HOOKS := $(addprefix $(TOP_HOOKS)/,plan.tcl floorplan.tcl footprint.tcl tiles.tcl pins.tcl \
  spine.tcl steps.tcl pdn.tcl bumps.tcl layer_rc.tcl)
TOP_POWER_SOURCES := $(TOP_HOOKS)/power_sources.toml

# The tile's own views once they exist. Before that, an abstract of the
# tile's floorplan, or else provisional views from its port list.
TOP_TILE_VIEWS := $(TOP_ROOT)/build/xbar_tile/views
TOP_TILE_FLOORPLAN := $(TOP_ROOT)/build/xbar_tile/orfs/results/asap7/xbar_tile/base/2_floorplan.odb
ifneq ($(wildcard $(TOP_TILE_VIEWS)/xbar_tile.lef),)
TOP_TILE_LEF := $(TOP_TILE_VIEWS)/xbar_tile.lef
else ifneq ($(wildcard $(TOP_TILE_FLOORPLAN)),)
TOP_TILE_LEF := $(TOP_BUILD)/tile/abstract/xbar_tile.lef
else
TOP_TILE_LEF := $(TOP_BUILD)/tile/xbar_tile.lef
endif
ifneq ($(wildcard $(TOP_TILE_VIEWS)/xbar_tile_slow.lib),)
TOP_TILE_LIB := $(TOP_TILE_VIEWS)/xbar_tile_slow.lib
else
TOP_TILE_LIB := $(TOP_BUILD)/tile/xbar_tile.lib
endif

# Only the views built here are prerequisites. The tile's own files are read
# by hash alone, so that no rule of the top ever rebuilds them.
TOP_TILE_BUILT := $(filter $(TOP_BUILD)/%,$(TOP_TILE_LEF) $(TOP_TILE_LIB))

# Flops stay LVT, as synthesis maps them, and keep a scan twin, and the full
# adder stays out as in synthesis. The platform overwrites this list unless it
# is given on make's command line. The top is timed at SS alone, whatever
# corners another level's settings export.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* FAx1* \
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYOUT_TOOL) TOP_TILE_LEF=$(TOP_TILE_LEF) TOP_TILE_LIB=$(TOP_TILE_LIB) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' CORNERS= \
  XBAR_TOP_POWER_SOURCES=$(TOP_RESULTS)/power_sources.toml

# Run a stage and log its wall time: $(call top_timed,STAGE,COMMANDS)
define top_timed
	@mkdir -p $(TOP_BUILD)
	@start=$$(date +%s); \
	( $(2) ) || exit 1; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(TOP_BUILD)/stage_times.txt
endef

# A stage reruns only when the hash of its inputs changes: each key file is
# rewritten only when its content differs, so make sees its date move then.
define top_key
	@mkdir -p $(TOP_KEYS)
	@{ $(foreach file,$(1),sha256sum $(file);) echo "$(2)"; } | sed 's| .*/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

.PHONY: top top-tile-views top-synth top-floorplan top-place top-check top-image top-early \
  top-early-placed top-power-sources top-clean top-force

top-force:

top: top-check top-image

# Provisional tile views from the port list, used until the tile's own exist
$(TOP_KEYS)/tile.key: $(TOP_ROOT)/rtl/xbar_tile.sv $(TOP_HOOKS)/tile_provisional.tcl top-force
	$(call top_key,$(TOP_ROOT)/rtl/xbar_tile.sv $(TOP_HOOKS)/tile_provisional.tcl,)

$(TOP_BUILD)/tile/xbar_tile.lef $(TOP_BUILD)/tile/xbar_tile.lib &: $(TOP_KEYS)/tile.key
	tclsh $(TOP_HOOKS)/tile_provisional.tcl $(TOP_ROOT)/rtl/xbar_tile.sv $(TOP_BUILD)/tile

$(TOP_KEYS)/abstract.key: $(TOP_HOOKS)/tile_abstract.tcl top-force
	$(call top_key,$(TOP_TILE_FLOORPLAN) $(TOP_HOOKS)/tile_abstract.tcl,$(shell $(LAYOUT_TOOL) -version))

$(TOP_BUILD)/tile/abstract/xbar_tile.lef: $(TOP_KEYS)/abstract.key
	@mkdir -p $(@D)
	TILE_DB=$(TOP_TILE_FLOORPLAN) TILE_LEF=$@ $(LAYOUT_TOOL) -no_splash -exit -threads $(TOP_THREADS) \
	  $(TOP_HOOKS)/tile_abstract.tcl > $(@D)/abstract.log 2>&1 || { tail -20 $(@D)/abstract.log; exit 1; }
	@grep -E "^Wrote|SIZE" $(@D)/abstract.log $@

top-tile-views: $(TOP_TILE_BUILT)
	@echo "tile views: $(TOP_TILE_LEF) $(TOP_TILE_LIB)"

# Synthesis of the top's own logic, the tiles as macros
$(TOP_KEYS)/synth.key: $(TOP_SOURCES) $(TOP_SDC) $(TOOLS_DIR)/xbar_top_synth.tcl $(TOP_TILE_BUILT) top-force
	$(call top_key,$(TOP_SOURCES) $(TOP_SDC) $(TOOLS_DIR)/xbar_top_synth.tcl $(TOP_TILE_LEF) $(TOP_TILE_LIB),$(shell $(GATESYN) --version 2>&1))

$(TOP_SYNTH)/xbar_top.v: $(TOP_KEYS)/synth.key
	@rm -rf $(TOP_SYNTH) && mkdir -p $(TOP_SYNTH)
	$(call top_timed,synthesis,SYNTH_TOP=xbar_top SYNTH_SOURCES='$(TOP_SOURCES)' SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_OUT=$(TOP_SYNTH) SYNTH_TILE_LIB=$(TOP_TILE_LIB) SYNTH_TILE_LEF=$(TOP_TILE_LEF) \
	  $(SYNTHESIZE_TOP) > $(TOP_SYNTH)/synth.log 2>&1 || { tail -20 $(TOP_SYNTH)/synth.log; exit 1; })
	@grep -E "^(cells|registers|area|worst slack)" $(TOP_SYNTH)/results.txt
	@tiles=$$(grep -c "^ *xbar_tile " $(TOP_SYNTH)/xbar_top.v); \
	  cells=$$(awk '/^cells/ {print $$2}' $(TOP_SYNTH)/results.txt); \
	  echo "own cells $$((cells - tiles)) (tiles $$tiles)" | tee $(TOP_SYNTH)/own_cells.txt

top-synth: $(TOP_SYNTH)/xbar_top.v

# Floorplan: die, tiles, pins, spine bands, taps, power grid and feed points
$(TOP_KEYS)/floorplan.key: $(TOP_SYNTH)/xbar_top.v $(TOP_SDC) $(TOP_CONFIG) $(TOP_FLOORPLAN_HOOKS) \
  $(TOP_TILE_BUILT) top-force
	$(call top_key,$(TOP_SYNTH)/xbar_top.v $(TOP_SDC) $(TOP_CONFIG) $(TOP_FLOORPLAN_HOOKS) $(TOP_TILE_LEF) \
	  $(TOP_TILE_LIB),$(TOP_THREADS) $(TOP_DONT_USE) $(shell $(LAYOUT_TOOL) -version))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_KEYS)/floorplan.key
	@rm -rf $(TOP_RESULTS) $(TOP_LOGS) $(TOP_REPORTS) && mkdir -p $(TOP_RESULTS)
	@cp $(TOP_SYNTH)/xbar_top.v $(TOP_RESULTS)/1_2_yosys.v
	@cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call top_timed,floorplan,$(TOP_FLOW) NUM_CORES=$(TOP_THREADS) do-1_synth do-2_1_floorplan \
	  do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# The feed points are committed beside their generator for the sign-off configuration
top-power-sources: $(TOP_RESULTS)/2_floorplan.odb
	@cmp -s $(TOP_RESULTS)/power_sources.toml $(TOP_POWER_SOURCES) || \
	  { cp $(TOP_RESULTS)/power_sources.toml $(TOP_POWER_SOURCES); echo "updated $(TOP_POWER_SOURCES)"; }
	@grep -c '"M9"' $(TOP_POWER_SOURCES) | sed 's/^/feed points: /'

# Global placement of the top's own cells around the fixed tiles
$(TOP_KEYS)/place.key: $(TOP_KEYS)/floorplan.key top-force
	$(call top_key,$(TOP_KEYS)/floorplan.key,$(TOP_THREADS))

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_KEYS)/place.key $(TOP_RESULTS)/2_floorplan.odb
	$(call top_timed,global placement,$(TOP_FLOW) NUM_CORES=$(TOP_THREADS) do-3_1_place_gp_skip_io \
	  do-3_2_place_iop do-3_3_place_gp)

top-place: $(TOP_RESULTS)/3_3_place_gp.odb

# Checks of the placed top, its timing at SS, and the placed DEF
$(TOP_KEYS)/check.key: $(TOP_KEYS)/place.key $(TOP_SDC) $(TOP_HOOKS)/check.tcl top-force
	$(call top_key,$(TOP_KEYS)/place.key $(TOP_SDC) $(TOP_HOOKS)/check.tcl,)

$(TOP_RESULTS)/xbar_top_placed.def: $(TOP_KEYS)/check.key $(TOP_RESULTS)/3_3_place_gp.odb
	@rm -f $@
	$(call top_timed,check,$(TOP_FLOW) NUM_CORES=$(TOP_THREADS) run \
	  RUN_SCRIPT=$(TOP_HOOKS)/check.tcl RUN_LOG_NAME_STEM=3_6_check)

top-check: $(TOP_RESULTS)/xbar_top_placed.def

# Picture of the placed top
$(TOP_BUILD)/xbar_top_placed.png: $(TOP_RESULTS)/xbar_top_placed.def $(TOP_HOOKS)/image.tcl
	QT_QPA_PLATFORM=offscreen TOP_DEF=$< TOP_IMAGE=$@ TOP_IMAGE_WIDTH=2400 TOP_TILE_LEF=$(TOP_TILE_LEF) \
	  FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit $(TOP_HOOKS)/image.tcl

top-image: $(TOP_BUILD)/xbar_top_placed.png

# Constraints and taps before routing, on the synthesized netlist as in CI
top-early: $(TOP_SYNTH)/xbar_top.v
	cd $(TOP_ROOT) && signoff run signoff/xbar_top.toml --early build/xbar_top/synth/xbar_top.v

# The same on the placed layout, taps included
top-early-placed: $(TOP_RESULTS)/xbar_top_placed.def
	cd $(TOP_ROOT) && signoff run signoff/xbar_top.toml --early $(patsubst $(TOP_ROOT)/%,%,$<)

top-clean:
	rm -rf $(TOP_BUILD)
