# Spine top: synthesis to GDS, checks, views and sign-off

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
TOP_ROUTE_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
TOP_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

TOP_SOURCES := $(addprefix $(TOP_ROOT)/rtl/,xbar_pkg.sv xbar_voter.sv xbar_sync2.sv xbar_clock_mux.sv \
  xbar_link_stage.sv xbar_ring_master.sv xbar_top_register_copy.sv xbar_top_registers.sv \
  xbar_top_scrub_copy.sv xbar_scrub_sequencer.sv xbar_top_reset_sync.sv xbar_top.sv)
TOP_HOOKS := $(TOP_ROOT)/flow/xbar_top
TOP_FLOORPLAN_HOOKS := $(addprefix $(TOP_HOOKS)/,plan.tcl floorplan.tcl footprint.tcl tiles.tcl pins.tcl \
  spine.tcl steps.tcl pdn.tcl bumps.tcl layer_rc.tcl scan_swap.tcl)
TOP_PLACE_HOOKS := $(addprefix $(TOP_HOOKS)/,scan_stitch.tcl scan_enable_tree.tcl) $(TOP_REPAIR_SETTINGS)
TOP_POWER_SOURCES := $(TOP_HOOKS)/power_sources.toml

# The routed tile's own views and GDS once they all exist, taken as one
# snapshot by hash, so that a tile rebuilt during a run of the top cannot mix
# two versions. Before that, an abstract of the tile's floorplan, or else
# provisional views from its port list.
TOP_TILE_VIEWS := $(TOP_ROOT)/build/xbar_tile/views
TOP_TILE_FLOORPLAN := $(TOP_ROOT)/build/xbar_tile/orfs/results/asap7/xbar_tile/base/2_floorplan.odb
TOP_TILE_SOURCES := $(TOP_TILE_VIEWS)/xbar_tile.lef $(foreach corner,slow typical fast,$(TOP_TILE_VIEWS)/xbar_tile_$(corner).lib) \
  $(TOP_ROOT)/build/xbar_tile/final/xbar_tile.gds
TOP_TILE_ROUTED := $(TOP_BUILD)/tile/routed
TOP_TILE_SNAPSHOT := $(TOP_TILE_ROUTED)/xbar_tile.lef $(foreach corner,slow typical fast,$(TOP_TILE_ROUTED)/xbar_tile_$(corner).lib) \
  $(TOP_TILE_ROUTED)/xbar_tile.gds
ifeq ($(words $(wildcard $(TOP_TILE_SOURCES))),5)
TOP_TILE_LEF := $(TOP_TILE_ROUTED)/xbar_tile.lef
TOP_TILE_LIB := $(TOP_TILE_ROUTED)/xbar_tile_slow.lib
TOP_TILE_VIEW_FILES := $(filter-out %.gds,$(TOP_TILE_SNAPSHOT))
else ifneq ($(wildcard $(TOP_TILE_FLOORPLAN)),)
TOP_TILE_LEF := $(TOP_BUILD)/tile/abstract/xbar_tile.lef
TOP_TILE_LIB := $(TOP_BUILD)/tile/xbar_tile.lib
TOP_TILE_VIEW_FILES := $(TOP_TILE_LEF) $(TOP_TILE_LIB)
else
TOP_TILE_LEF := $(TOP_BUILD)/tile/xbar_tile.lef
TOP_TILE_LIB := $(TOP_BUILD)/tile/xbar_tile.lib
TOP_TILE_VIEW_FILES := $(TOP_TILE_LEF) $(TOP_TILE_LIB)
endif

# The fast and typical views and the GDS exist only for the routed tile.
# Stages from the clock tree on need them.
TOP_TILE_FAST_LIB := $(TOP_TILE_ROUTED)/xbar_tile_fast.lib
TOP_TILE_TYPICAL_LIB := $(TOP_TILE_ROUTED)/xbar_tile_typical.lib
TOP_TILE_GDS := $(TOP_TILE_ROUTED)/xbar_tile.gds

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
  TOP_TILE_FAST_LIB=$(TOP_TILE_FAST_LIB) TOP_TILE_TYPICAL_LIB=$(TOP_TILE_TYPICAL_LIB) TOP_TILE_GDS=$(TOP_TILE_GDS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' CORNERS= TOP_REPAIR_SETTINGS=$(TOP_REPAIR_SETTINGS) \
  XBAR_TOP_POWER_SOURCES=$(TOP_RESULTS)/power_sources.toml $(TOP_HOLD_SETTINGS)

# Base 2.0 repairs hold at the agent and host inputs against the fast
# corner's reference register, and to the constraints alone on the global
# routes, where the 5 ps margin is dropped (doc/specification.rst, Hold
# padding at the top). The attempts of runs/spare-base.rst also set
# TOP_BASE2_HOLD to TOP_CTS_SETUP_ONLY=1 (hold repaired on the global routes
# only) and to HOLD_SLACK_MARGIN=0 (no margin in either repair).
TOP_BASE2_HOLD ?= TOP_GRT_HOLD_MARGIN=0
TOP_HOLD_SETTINGS := $(if $(XBAR_BASE2),TOP_HOLD_REFERENCE=1 $(TOP_BASE2_HOLD))

# From the clock tree on, setup and hold are repaired at SS and FF together
TOP_FLOW_CORNERS = $(TOP_FLOW) CORNERS='slow fast' NUM_CORES=$(TOP_ROUTE_THREADS)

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

.PHONY: top top-tile-views top-synth top-floorplan top-place top-check top-image top-routed-image top-early \
  top-early-placed top-power-sources top-clean top-force top-real-views top-legal top-cts top-grt \
  top-route top-final top-gds top-layout top-views top-signoff top-cts-check top-routed-check \
  top-grid-swap

top-force:

top: top-check top-image

# Provisional tile views from the port list, used until the tile's own exist
$(TOP_KEYS)/tile.key: $(TOP_ROOT)/rtl/xbar_tile.sv $(TOP_HOOKS)/tile_provisional.tcl top-force
	$(call top_key,$(TOP_ROOT)/rtl/xbar_tile.sv $(TOP_HOOKS)/tile_provisional.tcl,)

$(TOP_BUILD)/tile/xbar_tile.lef $(TOP_BUILD)/tile/xbar_tile.lib &: $(TOP_KEYS)/tile.key
	tclsh $(TOP_HOOKS)/tile_provisional.tcl $(TOP_ROOT)/rtl/xbar_tile.sv $(TOP_BUILD)/tile

$(TOP_KEYS)/abstract.key: $(TOP_HOOKS)/tile_abstract.tcl $(TOP_ROOT)/flow/abstract.py top-force
	$(call top_key,$(TOP_TILE_FLOORPLAN) $(TOP_HOOKS)/tile_abstract.tcl $(TOP_ROOT)/flow/abstract.py,$(shell $(LAYOUT_TOOL) -version))

$(TOP_BUILD)/tile/abstract/xbar_tile.lef: $(TOP_KEYS)/abstract.key
	@mkdir -p $(@D)
	TILE_DB=$(TOP_TILE_FLOORPLAN) TILE_LEF=$@.tool $(LAYOUT_TOOL) -no_splash -exit -threads $(TOP_THREADS) \
	  $(TOP_HOOKS)/tile_abstract.tcl > $(@D)/abstract.log 2>&1 || { tail -20 $(@D)/abstract.log; exit 1; }
	python3 $(TOP_ROOT)/flow/abstract.py $(TOP_TECH_LEF) $@.tool $@.new
	python3 $(TOP_ROOT)/scripts/check_abstract.py $@.new
	@rm $@.tool && mv $@.new $@
	@grep -E "^Wrote|SIZE" $(@D)/abstract.log $@

# Snapshot of the routed tile: its abstract, its three views and its GDS, as
# the tile delivers them. Files that the tile's flow wrote less than a minute
# ago may be followed by more, so they are refused.
$(TOP_KEYS)/tile_routed.key: top-force
	$(call top_key,$(TOP_TILE_SOURCES),)

$(TOP_TILE_SNAPSHOT) &: $(TOP_KEYS)/tile_routed.key
	@test -z "$$(find $(TOP_TILE_SOURCES) -newermt '60 seconds ago')" \
	  || { echo "FAILED: the tile's views are being written; run again when its flow has finished"; exit 1; }
	@rm -rf $(TOP_TILE_ROUTED).new && mkdir -p $(TOP_TILE_ROUTED).new
	cp $(TOP_TILE_SOURCES) $(TOP_TILE_ROUTED).new/
	python3 $(TOP_ROOT)/scripts/check_abstract.py $(TOP_TILE_ROUTED).new/xbar_tile.lef
	@sha256sum $(TOP_TILE_SOURCES) | sed 's| .*/| |' > $(TOP_TILE_ROUTED).new/sources.sha256
	@rm -rf $(TOP_TILE_ROUTED) && mv $(TOP_TILE_ROUTED).new $(TOP_TILE_ROUTED)
	@cat $(TOP_TILE_ROUTED)/sources.sha256

top-tile-views: $(TOP_TILE_BUILT)
	@echo "tile views: $(TOP_TILE_LEF) $(TOP_TILE_LIB)"

# Synthesis of the top's own logic, the tiles as macros
$(TOP_KEYS)/synth.key: $(TOP_SOURCES) $(TOP_SDC) $(TOOLS_DIR)/xbar_top_synth.tcl $(TOP_TILE_BUILT) top-force
	$(call top_key,$(TOP_SOURCES) $(TOP_SDC) $(TOOLS_DIR)/xbar_top_synth.tcl $(TOP_TILE_LEF) $(TOP_TILE_LIB),$(SYNTHESIS_VERSION))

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
	$(call top_key,$(TOP_SYNTH)/xbar_top.v $(TOP_SDC) $(TOP_CONFIG) $(TOP_FLOORPLAN_HOOKS) \
	  $(TOP_TILE_VIEW_FILES),$(TOP_THREADS) $(TOP_DONT_USE) $(shell $(LAYOUT_TOOL) -version))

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

# Global placement of the top's own cells around the fixed tiles, with the
# scan chains stitched after a first placement and the scan enable tree
# Base 2.0 (XBAR_BASE2=1) adds the spare groups after global placement and
# keeps the global placement without them as 3_3_place_gp_nospares.odb. The
# spare settings are derived in the specification (Spare cells).
TOP_SPARE_SETTINGS := SPARE_SITES=$(TOP_HOOKS)/spare_sites.tcl SPARE_COVER=34 SPARE_MERGE=20 SPARE_STEP=2 \
  SPARE_EDGE=2 SPARE_FLOW_DIR=$(TOP_ROOT)/flow
ifdef XBAR_BASE2
TOP_PLACE_HOOKS += $(addprefix $(TOP_ROOT)/flow/,spares.tcl spare_plan.py) $(TOP_HOOKS)/spare_sites.tcl
TOP_PLACE_SETTINGS := $(TOP_SPARE_SETTINGS)
endif

$(TOP_KEYS)/place.key: $(TOP_KEYS)/floorplan.key $(TOP_PLACE_HOOKS) top-force
	$(call top_key,$(TOP_KEYS)/floorplan.key $(TOP_PLACE_HOOKS),$(TOP_THREADS)$(if $(XBAR_BASE2), $(TOP_PLACE_SETTINGS)))

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_KEYS)/place.key $(TOP_RESULTS)/2_floorplan.odb
	@rm -f $@
	$(call top_timed,global placement,$(TOP_FLOW) NUM_CORES=$(TOP_THREADS) do-3_1_place_gp_skip_io \
	  do-3_2_place_iop do-3_3_place_gp)
ifdef XBAR_BASE2
	@mv $@ $(TOP_RESULTS)/3_3_place_gp_nospares.odb
	$(call top_timed,spares,$(TOP_FLOW) NUM_CORES=$(TOP_THREADS) run RUN_SCRIPT=$(TOP_ROOT)/flow/spares.tcl \
	  RUN_LOG_NAME_STEM=3_3_spares SPARE_DB_IN=$(TOP_RESULTS)/3_3_place_gp_nospares.odb \
	  SPARE_DB_OUT=$@ $(TOP_PLACE_SETTINGS) > /dev/null || { tail $(TOP_LOGS)/3_3_spares.log; exit 1; })
	@grep "^spare" $(TOP_LOGS)/3_3_spares.log | tail -2
endif

top-place: $(TOP_RESULTS)/3_3_place_gp.odb

# Checks of the placed top, its timing at SS, and the placed DEF
$(TOP_KEYS)/check.key: $(TOP_KEYS)/place.key $(TOP_SDC) $(TOP_HOOKS)/check.tcl $(TOP_ROOT)/flow/spare_clock.tcl top-force
	$(call top_key,$(TOP_KEYS)/place.key $(TOP_SDC) $(TOP_HOOKS)/check.tcl $(TOP_ROOT)/flow/spare_clock.tcl,)

$(TOP_RESULTS)/xbar_top_placed.def: $(TOP_KEYS)/check.key $(TOP_RESULTS)/3_3_place_gp.odb
	@rm -f $@
	$(call top_timed,check,$(TOP_FLOW) NUM_CORES=$(TOP_THREADS) run \
	  RUN_SCRIPT=$(TOP_HOOKS)/check.tcl RUN_LOG_NAME_STEM=3_6_check)

top-check: $(TOP_RESULTS)/xbar_top_placed.def

# Pictures of the placed top, full size and for the README
$(TOP_BUILD)/xbar_top_placed.png: $(TOP_RESULTS)/xbar_top_placed.def $(TOP_HOOKS)/image.tcl
	QT_QPA_PLATFORM=offscreen TOP_DEF=$< TOP_IMAGE=$@ TOP_IMAGE_WIDTH=2400 TOP_TILE_LEF=$(TOP_TILE_LEF) \
	  FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit $(TOP_HOOKS)/image.tcl

$(TOP_BUILD)/xbar_top_placed_small.png: $(TOP_RESULTS)/xbar_top_placed.def $(TOP_HOOKS)/image.tcl
	QT_QPA_PLATFORM=offscreen TOP_DEF=$< TOP_IMAGE=$@ TOP_IMAGE_WIDTH=1000 TOP_TILE_LEF=$(TOP_TILE_LEF) \
	  FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit $(TOP_HOOKS)/image.tcl

top-image: $(TOP_BUILD)/xbar_top_placed.png $(TOP_BUILD)/xbar_top_placed_small.png

# Picture of the routed top, supply nets hidden
$(TOP_BUILD)/xbar_top_routed.png: $(TOP_BUILD)/final/xbar_top.def $(TOP_HOOKS)/image.tcl
	QT_QPA_PLATFORM=offscreen TOP_DEF=$< TOP_IMAGE=$@ TOP_IMAGE_WIDTH=2400 TOP_IMAGE_ROUTED=1 \
	  TOP_TILE_LEF=$(TOP_TILE_LEF) FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit $(TOP_HOOKS)/image.tcl \
	  > $(TOP_BUILD)/image_routed.log 2>&1 || { tail $(TOP_BUILD)/image_routed.log; exit 1; }

top-routed-image: $(TOP_BUILD)/xbar_top_routed.png

# Constraints and taps before routing, on the synthesized netlist as in CI
top-early: $(TOP_SYNTH)/xbar_top.v
	cd $(TOP_ROOT) && signoff run signoff/xbar_top.toml --early build/xbar_top/synth/xbar_top.v

# The same on the placed layout, taps included
top-early-placed: $(TOP_RESULTS)/xbar_top_placed.def
	cd $(TOP_ROOT) && signoff run signoff/xbar_top.toml --early $(patsubst $(TOP_ROOT)/%,%,$<)

# The stages behind global placement need the routed tile's own views and GDS
top-real-views:
	@for file in $(TOP_TILE_SNAPSHOT); do \
	  test -s $$file || { echo "FAILED: the routed tile's $$file is missing"; exit 1; }; done
	@test "$(TOP_TILE_LEF) $(TOP_TILE_LIB)" = "$(TOP_TILE_ROUTED)/xbar_tile.lef $(TOP_TILE_ROUTED)/xbar_tile_slow.lib" \
	  || { echo "FAILED: the top was placed on provisional tile views"; exit 1; }

# Legal placement: slew and load repair, detailed placement
$(TOP_KEYS)/legal.key: $(TOP_KEYS)/place.key $(TOP_HOOKS)/regroup.tcl top-force
	$(call top_key,$(TOP_KEYS)/place.key $(TOP_HOOKS)/regroup.tcl,$(TOP_ROUTE_THREADS))

$(TOP_RESULTS)/3_place.odb: $(TOP_KEYS)/legal.key $(TOP_RESULTS)/3_3_place_gp.odb | top-real-views
	@rm -f $@
	$(call top_timed,legal placement,$(TOP_FLOW) NUM_CORES=$(TOP_ROUTE_THREADS) do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc)

top-legal: $(TOP_RESULTS)/3_place.odb

# Clock trees, with setup and hold repair in both modes at both corners
TOP_CTS_HOOKS := $(addprefix $(TOP_HOOKS)/,clock.mk clock_tree.tcl post_cts.tcl shift_mode.tcl report.tcl delay_cells.tcl) \
  $(TOP_ROOT)/flow/scan_regroup.tcl $(TOP_ROOT)/constraints/xbar_top_shift.sdc

ifdef XBAR_BASE2
TOP_CTS_HOOKS += $(TOP_HOOKS)/hold_reference.tcl
endif

$(TOP_KEYS)/cts.key: $(TOP_KEYS)/legal.key $(TOP_CTS_HOOKS) top-force
	$(call top_key,$(TOP_KEYS)/legal.key $(TOP_CTS_HOOKS),$(TOP_HOLD_SETTINGS))

$(TOP_RESULTS)/4_cts.odb: $(TOP_KEYS)/cts.key $(TOP_RESULTS)/3_place.odb
	@rm -f $@
	$(call top_timed,cts,$(TOP_FLOW_CORNERS) do-4_1_cts do-4_cts)

top-cts: $(TOP_RESULTS)/4_cts.odb

# Skew among the top's flops and from each tile's registers to the flops
# beside it, one corner a session: $(call top_clock_check,STAGE,DATABASE,SPEF)
define top_clock_check
	$(foreach corner,slow fast,$(TOP_FLOW) run RUN_SCRIPT=$(TOP_HOOKS)/clock_check.tcl \
	  RUN_LOG_NAME_STEM=clock_check_$(1)_$(corner) TOP_CHECK_STAGE=$(1) TOP_CHECK_CORNER=$(corner) \
	  TOP_CHECK_DB=$(2) TOP_CHECK_SPEF=$(3) > /dev/null \
	  || { grep -E "FAILED|Error" $(TOP_LOGS)/clock_check_$(1)_$(corner).log; exit 1; };)
	@cat $(TOP_REPORTS)/clock_check_$(1)_*.rpt
endef

# Swap the grid of the repaired tree's database for that of GRID_SCRIPT, in
# place, for the comparison of two grids on one placement (make grid-cost)
top-grid-swap:
	@test -s $(TOP_RESULTS)/4_cts.odb && test -s "$(GRID_SCRIPT)" \
	  || { echo "FAILED: top-grid-swap needs $(TOP_RESULTS)/4_cts.odb and GRID_SCRIPT"; exit 1; }
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/grid_swap.tcl RUN_LOG_NAME_STEM=4_grid_swap \
	  GRID_DB=$(TOP_RESULTS)/4_cts.odb GRID_DB_OUT=$(TOP_RESULTS)/4_cts.odb GRID_SCRIPT=$(GRID_SCRIPT) > /dev/null \
	  || { tail $(TOP_LOGS)/4_grid_swap.log; exit 1; }
	@grep "^grid_swap" $(TOP_LOGS)/4_grid_swap.log

top-cts-check: $(TOP_RESULTS)/4_cts.odb
	$(call top_clock_check,cts,$(TOP_RESULTS)/4_cts.odb,)

# Global route, with repair on its parasitics
TOP_GRT_HOOKS := $(addprefix $(TOP_HOOKS)/,route.mk global_route.tcl post_global_route.tcl)

ifdef XBAR_BASE2
TOP_GRT_HOOKS += $(TOP_HOOKS)/hold_reference.tcl
endif

$(TOP_KEYS)/grt.key: $(TOP_KEYS)/cts.key $(TOP_GRT_HOOKS) top-force
	$(call top_key,$(TOP_KEYS)/cts.key $(TOP_GRT_HOOKS),$(TOP_HOLD_SETTINGS))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_KEYS)/grt.key $(TOP_RESULTS)/4_cts.odb
	@rm -f $@
	$(call top_timed,global route,$(TOP_FLOW_CORNERS) do-5_1_grt)
	@grep -E "overflow|Final congestion|Total wirelength" $(TOP_LOGS)/5_1_grt.log | tail -4

top-grt: $(TOP_RESULTS)/5_1_grt.odb

# Detailed route
$(TOP_KEYS)/route.key: $(TOP_KEYS)/grt.key top-force
	$(call top_key,$(TOP_KEYS)/grt.key,)

$(TOP_RESULTS)/5_2_route.odb: $(TOP_KEYS)/route.key $(TOP_RESULTS)/5_1_grt.odb
	@rm -f $@
	$(call top_timed,detailed route,$(TOP_FLOW_CORNERS) do-5_2_route)

top-route: $(TOP_RESULTS)/5_2_route.odb

# Fill, final database, DEF, netlist and parasitics
$(TOP_KEYS)/final.key: $(TOP_KEYS)/route.key top-force
	$(call top_key,$(TOP_KEYS)/route.key,)

$(TOP_RESULTS)/6_final.odb: $(TOP_KEYS)/final.key $(TOP_RESULTS)/5_2_route.odb
	@rm -f $@
	$(call top_timed,final,$(TOP_FLOW_CORNERS) do-5_3_fillcell do-5_route do-5_route.sdc \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)

# GDS, merged from the final DEF, the cells' layouts and the tile's GDS
$(TOP_KEYS)/gds.key: $(TOP_KEYS)/final.key top-force
	$(call top_key,$(TOP_KEYS)/final.key $(TOP_TILE_GDS),)

$(TOP_RESULTS)/6_final.gds: $(TOP_KEYS)/gds.key $(TOP_RESULTS)/6_final.odb
	@rm -f $@
	$(call top_timed,gds,$(TOP_FLOW) do-gds > $(TOP_LOGS)/6_gds.log 2>&1 || { tail -20 $(TOP_LOGS)/6_gds.log; exit 1; })

# Final files of the top under names of its own
TOP_FINAL := $(TOP_BUILD)/final
TOP_FINAL_FILES := $(addprefix $(TOP_FINAL)/xbar_top.,odb def v spef sdc gds)

$(TOP_FINAL_FILES) &: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds
	@mkdir -p $(TOP_FINAL)
	@for kind in odb def v spef sdc gds; do cp $(TOP_RESULTS)/6_final.$$kind $(TOP_FINAL)/xbar_top.$$kind; done
	@cp $(TOP_RESULTS)/scan_chains.txt $(TOP_FINAL)/xbar_top_scan_chains.txt
	@ls -l $(TOP_FINAL)

top-final: $(TOP_FINAL_FILES)
top-gds: $(TOP_FINAL_FILES)

# Checks of the routed top: slack in both modes at both corners on the
# extracted parasitics, router markers, and skew at each corner
TOP_ROUTED_CHECK_HOOKS := $(addprefix $(TOP_HOOKS)/,final_check.tcl clock_check.tcl hold_reference.tcl) $(TOP_ROOT)/flow/spare_audit.tcl $(TOOLS_DIR)/check_layout_log.sh

top-routed-check: $(TOP_RESULTS)/6_final.odb $(TOP_ROUTED_CHECK_HOOKS)
	$(call top_timed,routed check,$(TOP_FLOW_CORNERS) run RUN_SCRIPT=$(TOP_HOOKS)/final_check.tcl \
	  RUN_LOG_NAME_STEM=6_check > /dev/null || { grep -E "^Figures|FAILED" $(TOP_LOGS)/6_check.log; exit 1; })
	@grep -E "^Figures|passed" $(TOP_LOGS)/6_check.log
	$(call top_clock_check,final,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.spef)
	$(TOOLS_DIR)/check_layout_log.sh $(TOP_LOGS) 6_check

# Hand-off views: the abstract, and a timing model for each corner written in
# a session of its own from constraints without the driving cells
TOP_VIEWS := $(TOP_BUILD)/views
TOP_SHIFT_VIEW_FILES := $(foreach corner,slow typical fast,$(TOP_VIEWS)/xbar_top_shift_$(corner).lib)
TOP_VIEW_FILES := $(TOP_VIEWS)/xbar_top.lef $(foreach corner,slow typical fast,$(TOP_VIEWS)/xbar_top_$(corner).lib) \
  $(TOP_SHIFT_VIEW_FILES)

$(TOP_VIEWS)/xbar_top_views.sdc: $(TOP_SDC)
	@mkdir -p $(TOP_VIEWS)
	grep -v "^set_driving_cell" $< > $@

$(TOP_VIEWS)/xbar_top_shift_views.sdc: $(TOP_ROOT)/constraints/xbar_top_shift.sdc
	@mkdir -p $(TOP_VIEWS)
	grep -v "^set_driving_cell" $< > $@

$(TOP_VIEWS)/xbar_top.lef: $(TOP_FINAL)/xbar_top.odb $(TOP_HOOKS)/views.tcl $(TOP_ROOT)/flow/abstract.py \
  $(TOP_ROOT)/scripts/check_abstract.py
	@mkdir -p $(TOP_VIEWS) && rm -f $@ $@.tool
	$(call top_timed,abstract,$(TOP_FLOW) run RUN_SCRIPT=$(TOP_HOOKS)/views.tcl RUN_LOG_NAME_STEM=7_view_lef \
	  TOP_VIEW=lef TOP_VIEW_OUT=$@.tool > /dev/null \
	  || { tail $(TOP_LOGS)/7_view_lef.log; exit 1; })
	python3 $(TOP_ROOT)/flow/abstract.py $(TOP_TECH_LEF) $@.tool $@.new
	python3 $(TOP_ROOT)/scripts/check_abstract.py $@.new
	@rm $@.tool && mv $@.new $@

$(TOP_VIEWS)/xbar_top_%.lib: $(TOP_FINAL)/xbar_top.odb $(TOP_HOOKS)/views.tcl $(TOP_VIEWS)/xbar_top_views.sdc
	@rm -f $@
	$(call top_timed,$* view,$(TOP_FLOW) run RUN_SCRIPT=$(TOP_HOOKS)/views.tcl RUN_LOG_NAME_STEM=7_view_$* \
	  TOP_VIEW=$* TOP_VIEW_OUT=$@ TOP_VIEW_SDC=$(TOP_VIEWS)/xbar_top_views.sdc \
	  > /dev/null || { tail $(TOP_LOGS)/7_view_$*.log; exit 1; })
	@$(TOOLS_DIR)/check_layout_log.sh $(TOP_LOGS) 7_view_$* || { rm -f $@; exit 1; }

# The tile's shift views, read by hash like the snapshot, and copied only while
# the tile still delivers the views of the snapshot that the top was built on,
# so that both modes' views of the top come from one tile
TOP_TILE_SHIFT_SOURCES := $(foreach corner,slow typical fast,$(TOP_TILE_VIEWS)/xbar_tile_shift_$(corner).lib)
TOP_TILE_SHIFT := $(TOP_BUILD)/tile/shift
TOP_TILE_SHIFT_VIEWS := $(foreach corner,slow typical fast,$(TOP_TILE_SHIFT)/xbar_tile_shift_$(corner).lib)

$(TOP_KEYS)/tile_shift.key: top-force
	$(call top_key,$(TOP_TILE_SHIFT_SOURCES),)

$(TOP_TILE_SHIFT_VIEWS) &: $(TOP_KEYS)/tile_shift.key $(TOP_KEYS)/tile_routed.key
	@for file in $(TOP_TILE_SHIFT_SOURCES); do \
	  test -s $$file || { echo "FAILED: the tile's $$file is missing; run make xbar_tile-views"; exit 1; }; done
	@test -z "$$(find $(TOP_TILE_SHIFT_SOURCES) -newermt '60 seconds ago')" \
	  || { echo "FAILED: the tile's views are being written; run again when its flow has finished"; exit 1; }
	@sha256sum $(TOP_TILE_SOURCES) | sed 's| .*/| |' | cmp -s - $(TOP_TILE_ROUTED)/sources.sha256 \
	  || { echo "FAILED: the tile's views differ from the snapshot in $(TOP_TILE_ROUTED)"; exit 1; }
	@rm -rf $(TOP_TILE_SHIFT) && mkdir -p $(TOP_TILE_SHIFT)
	cp $(TOP_TILE_SHIFT_SOURCES) $(TOP_TILE_SHIFT)/

# Shift views of the top on the tile's, refused unless scan_en and every
# scan_in pin carry setup and hold checks against clk_core
$(TOP_VIEWS)/xbar_top_shift_%.lib: $(TOP_FINAL)/xbar_top.odb $(TOP_HOOKS)/views.tcl $(TOP_VIEWS)/xbar_top_shift_views.sdc \
  $(TOP_TILE_SHIFT)/xbar_tile_shift_%.lib $(TOP_ROOT)/scripts/liberty_checks.py
	@rm -f $@ $@.new
	$(call top_timed,shift $* view,$(TOP_FLOW) run RUN_SCRIPT=$(TOP_HOOKS)/views.tcl RUN_LOG_NAME_STEM=7_view_shift_$* \
	  TOP_VIEW=$* TOP_VIEW_OUT=$@.new TOP_VIEW_SDC=$(TOP_VIEWS)/xbar_top_shift_views.sdc \
	  TOP_VIEW_LIBRARY=xbar_top_shift_$* TOP_VIEW_TILE_LIB=$(TOP_TILE_SHIFT)/xbar_tile_shift_$*.lib \
	  > /dev/null || { tail $(TOP_LOGS)/7_view_shift_$*.log; exit 1; })
	@$(TOOLS_DIR)/check_layout_log.sh $(TOP_LOGS) 7_view_shift_$* || { rm -f $@.new; exit 1; }
	@python3 $(TOP_ROOT)/scripts/liberty_checks.py $@.new --library xbar_top_shift_$* --cell xbar_top \
	  --clock clk_core --pin scan_en --pin 'scan_in[*]' > $(TOP_LOGS)/7_view_shift_$*_checks.log \
	  || { cat $(TOP_LOGS)/7_view_shift_$*_checks.log; rm -f $@.new; exit 1; }
	@grep -E "^(liberty_checks: (library|scan_en|scan_in\[0\])|PASS)" $(TOP_LOGS)/7_view_shift_$*_checks.log
	@mv $@.new $@

top-views: $(TOP_VIEW_FILES)

top-layout: top-final top-views

# Whole sign-off of the top. One runs at a time on the machine: the file
# SIGNOFF_RUNNING holds its start while it runs, and the top waits for none
# but refuses to start beside the tile's. TOP_SIGNOFF_ARGS=--record renews
# the top's row of runs/signoff.csv.
top-signoff: $(TOP_FINAL_FILES) $(TOP_SYNTH)/xbar_top.v
	@test ! -e $(TOP_ROOT)/build/xbar_tile/SIGNOFF_RUNNING \
	  || { echo "FAILED: the tile's sign-off is running since $$(cat $(TOP_ROOT)/build/xbar_tile/SIGNOFF_RUNNING)"; exit 1; }
	@date "+%Y-%m-%d %H:%M:%S" > $(TOP_BUILD)/SIGNOFF_RUNNING
	cd $(TOP_ROOT) && signoff run signoff/xbar_top.toml -j 8 --out build/signoff/xbar_top $(TOP_SIGNOFF_ARGS); \
	  status=$$?; rm -f $(TOP_BUILD)/SIGNOFF_RUNNING; exit $$status

top-clean:
	rm -rf $(TOP_BUILD)
