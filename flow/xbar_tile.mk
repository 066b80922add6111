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
# Placement and routes depend on the thread count, which every stage's key
# holds. Release 1.1 was built at 8 threads, so the default pins that.
FLOW_THREADS ?= 8
TILE_THREADS ?= $(FLOW_THREADS)
TILE_PLACE_THREADS ?= $(FLOW_THREADS)
TILE_ROUTE_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

TILE_SOURCES := $(addprefix $(TILE_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(TILE_ROOT)/designs/xbar_tile.json"))["files"]))'))
TILE_RTL := $(TILE_ROOT)/rtl
TILE_RTL_FILES := $(sort $(TILE_SOURCES) $(wildcard $(TILE_RTL)/*.sv))
TILE_HOOKS := $(TILE_ROOT)/flow/xbar_tile
TILE_FLOORPLAN_HOOKS := $(addprefix $(TILE_HOOKS)/,floorplan.tcl scan_swap.tcl pdn.tcl pins.tcl) \
  $(if $(XBAR_BASE2),$(TILE_HOOKS)/revision_ties.tcl)

# Cells barred in synthesis stay barred in layout
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* FAx1* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*

TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYOUT_TOOL) DONT_USE_CELLS='$(TILE_DONT_USE)' \
  TILE_CLOCK_SETTINGS=$(TILE_CLOCK_SETTINGS) TILE_ROUTED_REPAIR=$(TILE_ROUTED_REPAIR) \
  $(if $(XBAR_BASE2),PRE_FLOORPLAN_TCL=$(TILE_HOOKS)/revision_ties.tcl)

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
  xbar_tile-cts xbar_tile-grt xbar_tile-route xbar_tile-final xbar_tile-views xbar_tile-routed-image xbar_tile-routed-equivalence xbar_tile-layout xbar_tile-signoff \
  xbar_tile-grid-swap tile-place tile-check-floorplan tile-early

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

# Placement, with the scan chains stitched after global placement. The
# repaired placement also takes the flow's name 3_place.odb, which the clock
# tree stage reads.
TILE_PLACE_HOOKS := $(addprefix $(TILE_HOOKS)/,scan_stitch.tcl scan_enable_tree.tcl regroup.tcl repair.tcl) $(TOOLS_DIR)/xbar_tile_repair.tcl

# Base 2.0 (XBAR_BASE2=1) adds the spare groups after global placement and
# keeps the global placement without them as 3_3_place_gp_nospares.odb. The
# spare settings are derived in the specification (Spare cells).
TILE_SPARE_SETTINGS := SPARE_SITES=$(TILE_HOOKS)/spare_sites.tcl SPARE_COVER=13 SPARE_MERGE=10 SPARE_STEP=1 \
  SPARE_EDGE=2 SPARE_REVISION='u_ring_core.u_copy?/u_revision.u_bit?_tie' SPARE_FLOW_DIR=$(TILE_ROOT)/flow
ifdef XBAR_BASE2
TILE_PLACE_HOOKS += $(addprefix $(TILE_ROOT)/flow/,spares.tcl spare_plan.py) $(TILE_HOOKS)/spare_sites.tcl
TILE_PLACE_SETTINGS := $(TILE_SPARE_SETTINGS)
endif

$(TILE_KEYS)/place.key: $(TILE_KEYS)/floorplan.key $(TILE_PLACE_HOOKS) tile-force
	$(call tile_key,$(TILE_KEYS)/floorplan.key $(TILE_PLACE_HOOKS),$(TILE_PLACE_THREADS)$(if $(XBAR_BASE2), $(TILE_PLACE_SETTINGS)))

$(TILE_RESULTS)/3_6_place_repaired.odb: $(TILE_KEYS)/place.key $(TILE_RESULTS)/2_floorplan.odb
	@rm -f $@
	$(call tile_timed,global placement,$(TILE_FLOW) NUM_CORES=$(TILE_PLACE_THREADS) do-3_1_place_gp_skip_io \
	  do-3_2_place_iop do-3_3_place_gp)
ifdef XBAR_BASE2
	@cp $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_RESULTS)/3_3_place_gp_nospares.odb
	$(call tile_timed,spares,$(TILE_FLOW) NUM_CORES=$(TILE_PLACE_THREADS) run RUN_SCRIPT=$(TILE_ROOT)/flow/spares.tcl \
	  RUN_LOG_NAME_STEM=3_3_spares SPARE_DB_IN=$(TILE_RESULTS)/3_3_place_gp_nospares.odb \
	  SPARE_DB_OUT=$(TILE_RESULTS)/3_3_place_gp.odb $(TILE_PLACE_SETTINGS) > /dev/null \
	  || { tail $(TILE_LOGS)/3_3_spares.log; exit 1; })
	@grep "^spare" $(TILE_LOGS)/3_3_spares.log | tail -2
endif
	$(call tile_timed,legal placement,$(TILE_FLOW) NUM_CORES=$(TILE_PLACE_THREADS) do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call tile_timed,repair,$(TILE_FLOW) NUM_CORES=$(TILE_PLACE_THREADS) run \
	  RUN_SCRIPT=$(TILE_HOOKS)/repair.tcl RUN_LOG_NAME_STEM=3_6_repair TILE_REPAIR_SETTINGS=$(TOOLS_DIR)/xbar_tile_repair.tcl)
	@cp $@ $(TILE_RESULTS)/3_place.odb

xbar_tile-place: $(TILE_RESULTS)/3_6_place_repaired.odb

# Checks of the placed tile, its timing at SS, and the placed DEF and netlist
TILE_CHECK_HOOKS := $(addprefix $(TILE_HOOKS)/,check.tcl check_mode.tcl) $(TILE_ROOT)/flow/spare_clock.tcl $(TOOLS_DIR)/check_layout_log.sh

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

# The plan's starting utilization and aspect, from which the outline in
# flow/xbar_tile/config.mk was sized
TILE_START_UTILIZATION := 52
TILE_ASPECT_RATIO := 0.4

xbar_tile-floorplan-check: $(TILE_RESULTS)/xbar_tile_placed.def
	CHECK_DEF=$(TILE_RESULTS)/xbar_tile_placed.def CHECK_CONFIG=$(TILE_CONFIG) FLOW_HOME=$(FLOW_HOME) \
	  CHECK_START_UTILIZATION=$(TILE_START_UTILIZATION) CHECK_ASPECT_RATIO=$(TILE_ASPECT_RATIO) \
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

# Clock tree, with setup and hold repair in both modes behind it
TILE_CTS_HOOKS := $(addprefix $(TILE_HOOKS)/,clock.mk clock_tree.tcl clock_fences.tcl post_cts.tcl shift_mode.tcl regroup.tcl report.tcl delay_cells.tcl) \
  $(TILE_ROOT)/flow/scan_regroup.tcl $(TILE_ROOT)/constraints/xbar_tile_shift_layout.sdc $(TILE_CLOCK_SETTINGS)

$(TILE_KEYS)/cts.key: $(TILE_KEYS)/place.key $(TILE_CTS_HOOKS) tile-force
	$(call tile_key,$(TILE_KEYS)/place.key $(TILE_CTS_HOOKS),$(TILE_ROUTE_THREADS))

$(TILE_RESULTS)/4_cts.odb: $(TILE_KEYS)/cts.key $(TILE_RESULTS)/3_6_place_repaired.odb
	@rm -f $@
	$(call tile_timed,cts,$(TILE_FLOW) NUM_CORES=$(TILE_ROUTE_THREADS) do-4_1_cts do-4_cts)

# Swap the grid of the repaired tree's database for that of GRID_SCRIPT, in
# place, for the comparison of two grids on one placement (make grid-cost)
xbar_tile-grid-swap:
	@test -s $(TILE_RESULTS)/4_cts.odb && test -s "$(GRID_SCRIPT)" \
	  || { echo "FAILED: xbar_tile-grid-swap needs $(TILE_RESULTS)/4_cts.odb and GRID_SCRIPT"; exit 1; }
	$(TILE_FLOW) run RUN_SCRIPT=$(TILE_ROOT)/flow/grid_swap.tcl RUN_LOG_NAME_STEM=4_grid_swap \
	  GRID_DB=$(TILE_RESULTS)/4_cts.odb GRID_DB_OUT=$(TILE_RESULTS)/4_cts.odb GRID_SCRIPT=$(GRID_SCRIPT) > /dev/null \
	  || { tail $(TILE_LOGS)/4_grid_swap.log; exit 1; }
	@grep "^grid_swap" $(TILE_LOGS)/4_grid_swap.log

xbar_tile-cts: $(TILE_RESULTS)/4_cts.odb

# Global route, with repair on its parasitics
TILE_GRT_HOOKS := $(addprefix $(TILE_HOOKS)/,route.mk global_route.tcl post_global_route.tcl)

$(TILE_KEYS)/grt.key: $(TILE_KEYS)/cts.key $(TILE_GRT_HOOKS) tile-force
	$(call tile_key,$(TILE_KEYS)/cts.key $(TILE_GRT_HOOKS),)

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_KEYS)/grt.key $(TILE_RESULTS)/4_cts.odb
	@rm -f $@
	$(call tile_timed,global route,$(TILE_FLOW) NUM_CORES=$(TILE_ROUTE_THREADS) do-5_1_grt)

xbar_tile-grt: $(TILE_RESULTS)/5_1_grt.odb

# Detailed route, with repair on the extracted routes
$(TILE_KEYS)/route.key: $(TILE_KEYS)/grt.key $(TILE_HOOKS)/post_route.tcl $(TILE_ROUTED_REPAIR) tile-force
	$(call tile_key,$(TILE_KEYS)/grt.key $(TILE_HOOKS)/post_route.tcl $(TILE_ROUTED_REPAIR),)

$(TILE_RESULTS)/5_2_route.odb: $(TILE_KEYS)/route.key $(TILE_RESULTS)/5_1_grt.odb
	@rm -f $@
	$(call tile_timed,detailed route,$(TILE_FLOW) NUM_CORES=$(TILE_ROUTE_THREADS) do-5_2_route)

xbar_tile-route: $(TILE_RESULTS)/5_2_route.odb

# Fill, final database, DEF, netlist and parasitics, and their checks
TILE_FINAL_HOOKS := $(addprefix $(TILE_HOOKS)/,final_check.tcl) $(TILE_ROOT)/flow/spare_audit.tcl $(TOOLS_DIR)/check_layout_log.sh

$(TILE_KEYS)/final.key: $(TILE_KEYS)/route.key $(TILE_SDCS) $(TILE_FINAL_HOOKS) tile-force
	$(call tile_key,$(TILE_KEYS)/route.key $(TILE_SDCS) $(TILE_FINAL_HOOKS),)

$(TILE_RESULTS)/6_final.odb: $(TILE_KEYS)/final.key $(TILE_RESULTS)/5_2_route.odb
	@rm -f $@
	$(call tile_timed,final,$(TILE_FLOW) NUM_CORES=$(TILE_ROUTE_THREADS) do-5_3_fillcell do-5_route \
	  do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call tile_timed,routed check,$(TILE_FLOW) NUM_CORES=$(TILE_ROUTE_THREADS) run \
	  RUN_SCRIPT=$(TILE_HOOKS)/final_check.tcl RUN_LOG_NAME_STEM=6_check || { rm -f $@; exit 1; })
	@$(TOOLS_DIR)/check_layout_log.sh $(TILE_LOGS) 6_check || { rm -f $@; exit 1; }

# GDS, merged from the final DEF and the cells' layouts
$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.odb
	@rm -f $@
	$(call tile_timed,gds,$(TILE_FLOW) do-gds > $(TILE_LOGS)/6_gds.log 2>&1 || { tail -20 $(TILE_LOGS)/6_gds.log; exit 1; })

# Final files of the tile under names of its own
TILE_FINAL := $(TILE_BUILD)/final
TILE_FINAL_FILES := $(addprefix $(TILE_FINAL)/xbar_tile.,odb def v spef sdc gds)

$(TILE_FINAL_FILES) &: $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.gds
	@mkdir -p $(TILE_FINAL)
	@for kind in odb def v spef sdc gds; do cp $(TILE_RESULTS)/6_final.$$kind $(TILE_FINAL)/xbar_tile.$$kind; done
	@ls -l $(TILE_FINAL)

xbar_tile-final: $(TILE_FINAL_FILES)

# Hand-off views: the abstract, and a timing model for each corner written in
# a session of its own from constraints without the driving cells
TILE_VIEWS := $(TILE_BUILD)/views
TILE_VIEW_CORNERS := slow typical fast
TILE_SHIFT_VIEW_FILES := $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_VIEWS)/xbar_tile_shift_$(corner).lib)
TILE_VIEW_FILES := $(TILE_VIEWS)/xbar_tile.lef $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_VIEWS)/xbar_tile_$(corner).lib) \
  $(TILE_SHIFT_VIEW_FILES)

$(TILE_VIEWS)/xbar_tile_views.sdc: $(TILE_ROOT)/constraints/xbar_tile_func.sdc
	@mkdir -p $(TILE_VIEWS)
	grep -v "^set_driving_cell" $< > $@

$(TILE_VIEWS)/xbar_tile_shift_views.sdc: $(TILE_ROOT)/constraints/xbar_tile_shift.sdc
	@mkdir -p $(TILE_VIEWS)
	grep -v "^set_driving_cell" $< > $@

# The abstract's obstructions are redrawn inside the outline, clear of every
# pin, and the result is checked before the top may read it
TILE_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

$(TILE_VIEWS)/xbar_tile.lef: $(TILE_FINAL)/xbar_tile.odb $(TILE_HOOKS)/views.tcl $(TILE_ROOT)/flow/abstract.py \
  $(TILE_ROOT)/scripts/check_abstract.py
	@mkdir -p $(TILE_VIEWS) && rm -f $@ $@.tool
	$(call tile_timed,abstract,$(TILE_FLOW) run RUN_SCRIPT=$(TILE_HOOKS)/views.tcl RUN_LOG_NAME_STEM=7_view_lef \
	  TILE_VIEW=lef TILE_VIEW_OUT=$@.tool > /dev/null || { tail $(TILE_LOGS)/7_view_lef.log; exit 1; })
	python3 $(TILE_ROOT)/flow/abstract.py $(TILE_TECH_LEF) $@.tool $@.new
	python3 $(TILE_ROOT)/scripts/check_abstract.py $@.new
	@rm $@.tool && mv $@.new $@

$(TILE_VIEWS)/xbar_tile_%.lib: $(TILE_FINAL)/xbar_tile.odb $(TILE_HOOKS)/views.tcl $(TILE_VIEWS)/xbar_tile_views.sdc
	@rm -f $@
	$(call tile_timed,$* view,$(TILE_FLOW) run RUN_SCRIPT=$(TILE_HOOKS)/views.tcl RUN_LOG_NAME_STEM=7_view_$* \
	  TILE_VIEW=$* TILE_VIEW_OUT=$@ TILE_VIEW_SDC=$(TILE_VIEWS)/xbar_tile_views.sdc > /dev/null \
	  || { tail $(TILE_LOGS)/7_view_$*.log; exit 1; })
	@$(TOOLS_DIR)/check_layout_log.sh $(TILE_LOGS) 7_view_$* || { rm -f $@; exit 1; }

# Shift views, refused unless scan_en and every scan_in pin carry setup and
# hold checks against clk_core
$(TILE_VIEWS)/xbar_tile_shift_%.lib: $(TILE_FINAL)/xbar_tile.odb $(TILE_HOOKS)/views.tcl \
  $(TILE_VIEWS)/xbar_tile_shift_views.sdc $(TILE_ROOT)/scripts/liberty_checks.py
	@rm -f $@ $@.new
	$(call tile_timed,shift $* view,$(TILE_FLOW) run RUN_SCRIPT=$(TILE_HOOKS)/views.tcl RUN_LOG_NAME_STEM=7_view_shift_$* \
	  TILE_VIEW=$* TILE_VIEW_OUT=$@.new TILE_VIEW_SDC=$(TILE_VIEWS)/xbar_tile_shift_views.sdc \
	  TILE_VIEW_LIBRARY=xbar_tile_shift_$* > /dev/null || { tail $(TILE_LOGS)/7_view_shift_$*.log; exit 1; })
	@$(TOOLS_DIR)/check_layout_log.sh $(TILE_LOGS) 7_view_shift_$* || { rm -f $@.new; exit 1; }
	@python3 $(TILE_ROOT)/scripts/liberty_checks.py $@.new --library xbar_tile_shift_$* --cell xbar_tile \
	  --clock clk_core --pin scan_en --pin 'scan_in[*]' > $(TILE_LOGS)/7_view_shift_$*_checks.log \
	  || { cat $(TILE_LOGS)/7_view_shift_$*_checks.log; rm -f $@.new; exit 1; }
	@grep -E "^(liberty_checks: (library|scan_en|scan_in\[0\])|PASS)" $(TILE_LOGS)/7_view_shift_$*_checks.log
	@mv $@.new $@

xbar_tile-views: $(TILE_VIEW_FILES)

# Equivalence of the routed netlist with the RTL, scan held in capture
$(TILE_BUILD)/equivalence_routed/passed: $(TILE_FINAL)/xbar_tile.v $(PROVE_EQUAL) $(TILE_RTL_FILES)
	@rm -f $@
	$(call tile_timed,routed equivalence,$(PROVE_EQUAL) xbar_tile $(TILE_BUILD)/equivalence_routed $(TILE_FINAL)/xbar_tile.v \
	  $(TILE_SYNTH) $(TILE_RTL) $(TILE_SOURCES))
	@touch $@

xbar_tile-routed-equivalence: $(TILE_BUILD)/equivalence_routed/passed

# Picture of the routed tile
$(TILE_BUILD)/xbar_tile_routed.png: $(TILE_FINAL)/xbar_tile.def $(TILE_HOOKS)/image.tcl
	QT_QPA_PLATFORM=offscreen TILE_DEF=$< TILE_IMAGE=$@ FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -exit $(TILE_HOOKS)/image.tcl > $(TILE_BUILD)/image_routed.log 2>&1 || { tail $(TILE_BUILD)/image_routed.log; exit 1; }

xbar_tile-routed-image: $(TILE_BUILD)/xbar_tile_routed.png

xbar_tile-layout: xbar_tile-final xbar_tile-views xbar_tile-routed-equivalence xbar_tile-routed-image

# Whole sign-off of the tile. One runs at a time on the machine: the file
# SIGNOFF_RUNNING holds its start while it runs. TILE_SIGNOFF_ARGS=--record
# renews the tile's row of runs/signoff.csv.
xbar_tile-signoff: $(TILE_FINAL_FILES) $(TILE_SYNTH)/xbar_tile.v
	@date "+%Y-%m-%d %H:%M:%S" > $(TILE_BUILD)/SIGNOFF_RUNNING
	cd $(TILE_ROOT) && signoff run signoff/xbar_tile.toml -j 8 --out build/signoff/xbar_tile $(TILE_SIGNOFF_ARGS); \
	  status=$$?; rm -f $(TILE_BUILD)/SIGNOFF_RUNNING; exit $$status

# Names that the continuous integration script calls
tile-place: xbar_tile-check
tile-check-floorplan: xbar_tile-floorplan-check
tile-early: xbar_tile-early

xbar_tile-clean:
	rm -rf $(TILE_BUILD)
