# ECO 1 on release 1.2's routed tile, and the top's GDS around it

ECO1_TILE_BUILD := $(TILE_ROOT)/build/xbar_tile_eco1
ECO1_TILE_KEYS := $(ECO1_TILE_BUILD)/keys
ECO1_TILE_SYNTH := $(ECO1_TILE_BUILD)/synth
ECO1_CONES := $(ECO1_TILE_BUILD)/cones
ECO1_TILE_WORK := $(ECO1_TILE_BUILD)/orfs
ECO1_TILE_RESULTS := $(ECO1_TILE_WORK)/results/asap7/xbar_tile/base
ECO1_TILE_LOGS := $(ECO1_TILE_WORK)/logs/asap7/xbar_tile/base
ECO1_TILE_REPORTS := $(ECO1_TILE_WORK)/reports/asap7/xbar_tile/base
ECO1_TILE_FINAL := $(ECO1_TILE_BUILD)/final
ECO1_TILE_VIEWS := $(ECO1_TILE_BUILD)/views
ECO1_FLOW_DIR := $(TILE_ROOT)/flow/eco1
ECO1_TILE_SOURCES := $(addprefix $(TILE_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(TILE_ROOT)/designs/xbar_tile_eco1.json"))["files"]))'))
ECO1_TILE_START := $(TILE_FINAL)/xbar_tile.odb
ECO1_KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO1_CELL_LIBERTY = $(wildcard $(addprefix $(ECO1_KIT_LIBS)/asap7sc7p5t_,$(addsuffix _RVT_TT_nldm_*.lib.gz,AO INVBUF OA SIMPLE)))

# Setup margin for the new cells, against placement estimates. The copied
# cones route 30 to 40 ps slower than the estimate says.
ECO1_SETUP_MARGIN := 100

ECO1_TILE_FLOW = $(subst WORK_HOME=$(TILE_WORK),WORK_HOME=$(ECO1_TILE_WORK),$(TILE_FLOW))

.PHONY: eco1-synth eco1-cones eco1-tile eco1-views eco1-routed-equivalence eco1-top-gds eco1-layout \
  eco1-tile-signoff eco1-top-signoff eco1-force eco1-tree eco1-own-checks eco1-ir-maps eco1-top-frozen eco1-top-frozen-rejects eco1-top-views

eco1-force:

# Synthesis of the patched RTL with the release's synthesis script
$(ECO1_TILE_KEYS)/synth.key: $(ECO1_SRC)/patched $(TILE_SDCS) $(TOOLS_DIR)/xbar_tile_synth.tcl eco1-force
	@mkdir -p $(ECO1_TILE_KEYS)
	$(call tile_key,$(ECO1_TILE_SOURCES) $(TILE_SDCS) $(TOOLS_DIR)/xbar_tile_synth.tcl,$(SYNTHESIS_VERSION))

$(ECO1_TILE_SYNTH)/xbar_tile.v: $(ECO1_TILE_KEYS)/synth.key
	@rm -rf $(ECO1_TILE_SYNTH) && mkdir -p $(ECO1_TILE_SYNTH)
	SYNTH_TOP=xbar_tile SYNTH_SOURCES='$(ECO1_TILE_SOURCES)' SYNTH_LIBRARY=$(ECO1_SRC)/rtl SYNTH_SDC=$(TILE_SDC) \
	  SYNTH_OUT=$(ECO1_TILE_SYNTH) $(SYNTHESIZE_TILE) > $(ECO1_TILE_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(ECO1_TILE_SYNTH)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area)" $(ECO1_TILE_SYNTH)/results.txt

eco1-synth: $(ECO1_TILE_SYNTH)/xbar_tile.v

# Changed registers and their cones, copied down to nets that the routed
# database has and that a proof finds equal
ECO1_CONE_INPUTS := $(TILE_SYNTH)/xbar_tile.v $(ECO1_TILE_SYNTH)/xbar_tile.v $(ECO1_TILE_START) \
  $(ECO1_FLOW_DIR)/netlist_dump.tcl $(ECO1_FLOW_DIR)/cones.py $(ECO_CHANGED_REGISTERS)

$(ECO1_TILE_KEYS)/cones.key: $(ECO1_CONE_INPUTS) eco1-force
	@mkdir -p $(ECO1_TILE_KEYS)
	$(call tile_key,$(ECO1_CONE_INPUTS),$(LAYOUT_VERSION) $(EQUIVALENCE_VERSION))

$(ECO1_CONES)/edits.tcl: $(ECO1_TILE_KEYS)/cones.key
	@rm -rf $(ECO1_CONES) && mkdir -p $(ECO1_CONES)
	@command -v z3 > /dev/null || { echo "FAILED: the cone proofs need z3"; exit 1; }
	$(ECO_CHANGED_REGISTERS) xbar_tile $(ECO1_TILE_BUILD)/registers $(TILE_SYNTH)/xbar_tile.v \
	  $(ECO1_TILE_SYNTH)/xbar_tile.v $(ECO1_CONES)/changed.txt
	@for dump in release:$(TILE_SYNTH)/xbar_tile.v patched:$(ECO1_TILE_SYNTH)/xbar_tile.v database:$(ECO1_TILE_START); do \
	  ECO_DUMP_SOURCE=$${dump#*:} ECO_DUMP_TOP=xbar_tile ECO_DUMP_OUT=$(ECO1_CONES)/$${dump%%:*}.tsv FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT_TOOL) -no_splash -exit -threads 4 $(ECO1_FLOW_DIR)/netlist_dump.tcl > $(ECO1_CONES)/$${dump%%:*}.log 2>&1 \
	    || { tail $(ECO1_CONES)/$${dump%%:*}.log; exit 1; }; \
	  grep "^netlist_dump" $(ECO1_CONES)/$${dump%%:*}.log; \
	done
	python3 $(ECO1_FLOW_DIR)/cones.py --release $(ECO1_CONES)/release.tsv --patched $(ECO1_CONES)/patched.tsv \
	  --database $(ECO1_CONES)/database.tsv --changed $(ECO1_CONES)/changed.txt --liberty $(ECO1_CELL_LIBERTY) \
	  --tcl $@.new --report $(ECO1_CONES)/cones.txt
	@mv $@.new $@

eco1-cones: $(ECO1_CONES)/edits.tcl

# The ECO on the routed database: copy the cones, sweep, place the new cells
# alone, route incrementally and fill, then the flow's final report, the
# routed checks and the GDS
ECO1_TILE_HOOKS := $(ECO1_FLOW_DIR)/eco.tcl $(TILE_HOOKS)/final_check.tcl $(TOOLS_DIR)/check_layout_log.sh

$(ECO1_TILE_KEYS)/layout.key: $(ECO1_TILE_KEYS)/cones.key $(ECO1_CONES)/edits.tcl $(ECO1_TILE_HOOKS) $(TILE_SDCS) eco1-force
	@mkdir -p $(ECO1_TILE_KEYS)
	$(call tile_key,$(ECO1_TILE_KEYS)/cones.key $(ECO1_CONES)/edits.tcl $(ECO1_TILE_HOOKS) $(TILE_SDCS),$(ECO1_SETUP_MARGIN) $(TILE_ROUTE_THREADS))

ECO1_TILE_FINAL_FILES := $(addprefix $(ECO1_TILE_FINAL)/xbar_tile.,odb def v spef sdc gds)

$(ECO1_TILE_FINAL_FILES) &: $(ECO1_TILE_KEYS)/layout.key
	@rm -rf $(ECO1_TILE_WORK) $(ECO1_TILE_FINAL) && mkdir -p $(ECO1_TILE_RESULTS) $(ECO1_TILE_REPORTS) $(ECO1_TILE_LOGS)
	@for name in 6_1_fill 5_route 6_final; do cp $(TILE_RESULTS)/6_final.sdc $(ECO1_TILE_RESULTS)/$$name.sdc; done
	$(call tile_timed,eco1 layout,$(ECO1_TILE_FLOW) NUM_CORES=$(TILE_ROUTE_THREADS) run RUN_SCRIPT=$(ECO1_FLOW_DIR)/eco.tcl \
	  RUN_LOG_NAME_STEM=6_eco ECO_START=$(ECO1_TILE_START) ECO_EDITS=$(ECO1_CONES)/edits.tcl \
	  ECO_OUT=$(ECO1_TILE_REPORTS) ECO_DB_OUT=$(ECO1_TILE_RESULTS)/6_1_fill.odb ECO_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) \
	  > /dev/null || { tail -20 $(ECO1_TILE_LOGS)/6_eco.log; exit 1; })
	@grep -E "^eco: ([0-9]|start|.* D from)" $(ECO1_TILE_LOGS)/6_eco.log
	@cp $(ECO1_TILE_REPORTS)/eco_route_drc.rpt $(ECO1_TILE_REPORTS)/5_route_drc.rpt
	$(call tile_timed,eco1 final,$(ECO1_TILE_FLOW) NUM_CORES=$(TILE_ROUTE_THREADS) do-6_report > $(ECO1_TILE_LOGS)/6_report_make.log 2>&1 \
	  || { tail -20 $(ECO1_TILE_LOGS)/6_report_make.log; exit 1; })
	$(call tile_timed,eco1 routed check,$(ECO1_TILE_FLOW) NUM_CORES=$(TILE_ROUTE_THREADS) run \
	  RUN_SCRIPT=$(TILE_HOOKS)/final_check.tcl RUN_LOG_NAME_STEM=6_check > /dev/null || { tail -5 $(ECO1_TILE_LOGS)/6_check.log; exit 1; })
	@$(TOOLS_DIR)/check_layout_log.sh $(ECO1_TILE_LOGS) 6_check
	$(call tile_timed,eco1 gds,$(ECO1_TILE_FLOW) do-gds > $(ECO1_TILE_LOGS)/6_gds.log 2>&1 || { tail -20 $(ECO1_TILE_LOGS)/6_gds.log; exit 1; })
	@mkdir -p $(ECO1_TILE_FINAL)
	@for kind in odb def v spef sdc gds; do cp $(ECO1_TILE_RESULTS)/6_final.$$kind $(ECO1_TILE_FINAL)/xbar_tile.$$kind; done
	@cp $(ECO1_TILE_REPORTS)/eco_changes.txt $(ECO1_TILE_FINAL)/
	@echo "eco1: added $$(grep -c '^added' $(ECO1_TILE_FINAL)/eco_changes.txt), removed $$(grep -c '^removed ' $(ECO1_TILE_FINAL)/eco_changes.txt) cells and $$(grep -c '^removed_filler' $(ECO1_TILE_FINAL)/eco_changes.txt) fillers, $$(grep '^rerouted' $(ECO1_TILE_FINAL)/eco_changes.txt)"

eco1-tile: $(ECO1_TILE_FINAL_FILES)

# Views of the ECO'd tile. The abstract is written as release 1.2's was; the
# timing models take their minimum period from the tile's own register paths.
ECO1_VIEW_SCRIPT := $(TILE_HOOKS)/views_eco1.tcl
ECO1_TILE_VIEW_FILES := $(ECO1_TILE_VIEWS)/xbar_tile.lef \
  $(foreach corner,$(TILE_VIEW_CORNERS),$(ECO1_TILE_VIEWS)/xbar_tile_$(corner).lib $(ECO1_TILE_VIEWS)/xbar_tile_shift_$(corner).lib)

$(ECO1_TILE_VIEWS)/xbar_tile.lef: $(ECO1_TILE_FINAL)/xbar_tile.odb $(TILE_HOOKS)/views.tcl $(TILE_ROOT)/flow/abstract.py \
  $(TILE_ROOT)/scripts/check_abstract.py
	@mkdir -p $(ECO1_TILE_VIEWS) && rm -f $@ $@.tool
	$(ECO1_TILE_FLOW) run RUN_SCRIPT=$(TILE_HOOKS)/views.tcl RUN_LOG_NAME_STEM=7_view_lef TILE_VIEW=lef TILE_VIEW_OUT=$@.tool > /dev/null \
	  || { tail $(ECO1_TILE_LOGS)/7_view_lef.log; exit 1; }
	python3 $(TILE_ROOT)/flow/abstract.py $(TILE_TECH_LEF) $@.tool $@.new
	python3 $(TILE_ROOT)/scripts/check_abstract.py $@.new
	@rm $@.tool && mv $@.new $@

$(ECO1_TILE_VIEWS)/xbar_tile_%.lib: $(ECO1_TILE_FINAL)/xbar_tile.odb $(ECO1_VIEW_SCRIPT) $(TILE_VIEWS)/xbar_tile_views.sdc \
  $(TILE_VIEWS)/xbar_tile_shift_views.sdc $(TILE_ROOT)/scripts/liberty_checks.py
	@mkdir -p $(ECO1_TILE_VIEWS) && rm -f $@ $@.new
	@case "$*" in shift_*) sdc=$(TILE_VIEWS)/xbar_tile_shift_views.sdc ;; *) sdc=$(TILE_VIEWS)/xbar_tile_views.sdc ;; esac; \
	$(ECO1_TILE_FLOW) run RUN_SCRIPT=$(ECO1_VIEW_SCRIPT) RUN_LOG_NAME_STEM=7_view_$* TILE_VIEW=$(patsubst shift_%,%,$*) TILE_VIEW_OUT=$@.new \
	  TILE_VIEW_SDC=$$sdc TILE_VIEW_LIBRARY=xbar_tile_$* TILE_VIEW_WORK=$(ECO1_TILE_VIEWS)/work_$* > /dev/null \
	  || { tail $(ECO1_TILE_LOGS)/7_view_$*.log; exit 1; }
	@$(TOOLS_DIR)/check_layout_log.sh $(ECO1_TILE_LOGS) 7_view_$* || { rm -f $@.new; exit 1; }
	@case "$*" in shift_*) python3 $(TILE_ROOT)/scripts/liberty_checks.py $@.new --library xbar_tile_$* --cell xbar_tile \
	  --clock clk_core --pin scan_en --pin 'scan_in[*]' > $(ECO1_TILE_LOGS)/7_view_$*_checks.log \
	  || { cat $(ECO1_TILE_LOGS)/7_view_$*_checks.log; rm -f $@.new; exit 1; } ;; esac
	@mv $@.new $@

eco1-views: $(ECO1_TILE_VIEW_FILES)

# Equivalence of the ECO'd netlist with the patched RTL, scan held in capture
$(ECO1_TILE_BUILD)/equivalence_routed/passed: $(ECO1_TILE_FINAL)/xbar_tile.v $(PROVE_EQUAL) $(ECO1_SRC)/patched
	@rm -f $@
	$(PROVE_EQUAL) xbar_tile $(ECO1_TILE_BUILD)/equivalence_routed $(ECO1_TILE_FINAL)/xbar_tile.v \
	  $(ECO1_TILE_SYNTH) $(ECO1_SRC)/rtl $(ECO1_TILE_SOURCES)
	@touch $@

eco1-routed-equivalence: $(ECO1_TILE_BUILD)/equivalence_routed/passed

# The released top's layout, merged with the ECO'd tile's GDS. Nothing of the
# top is rebuilt: its final DEF goes into a work folder of its own, and a copy
# of it is what the ECO's sign-off judges against the release's.
ECO1_TOP_BUILD := $(TOP_ROOT)/build/xbar_top_eco1
ECO1_TOP_WORK := $(ECO1_TOP_BUILD)/orfs
ECO1_TOP_RESULTS := $(ECO1_TOP_WORK)/results/asap7/xbar_top/base
ECO1_TOP_FLOW = $(subst WORK_HOME=$(TOP_WORK),WORK_HOME=$(ECO1_TOP_WORK),$(subst $(TOP_TILE_GDS),$(ECO1_TILE_FINAL)/xbar_tile.gds,$(subst $(TOP_TILE_LEF),$(ECO1_TILE_VIEWS)/xbar_tile.lef,$(TOP_FLOW))))

$(ECO1_TOP_BUILD)/final/xbar_top.gds: $(TOP_FINAL)/xbar_top.def $(ECO1_TILE_FINAL)/xbar_tile.gds $(ECO1_TILE_VIEWS)/xbar_tile.lef
	@rm -rf $(ECO1_TOP_WORK) $(ECO1_TOP_BUILD)/final && mkdir -p $(ECO1_TOP_RESULTS) $(ECO1_TOP_WORK)/logs/asap7/xbar_top/base $(ECO1_TOP_BUILD)/final
	@cp $(TOP_FINAL)/xbar_top.def $(ECO1_TOP_RESULTS)/6_final.def
	@cp $(TOP_FINAL)/xbar_top.odb $(ECO1_TOP_RESULTS)/6_final.odb
	$(ECO1_TOP_FLOW) do-gds > $(ECO1_TOP_BUILD)/gds.log 2>&1 || { tail -20 $(ECO1_TOP_BUILD)/gds.log; exit 1; }
	@cp $(ECO1_TOP_RESULTS)/6_final.gds $@
	@cp $(TOP_FINAL)/xbar_top.def $(ECO1_TOP_BUILD)/final/xbar_top.def

eco1-top-gds: $(ECO1_TOP_BUILD)/final/xbar_top.gds

# The top's timing views, written again from its released layout around the
# ECO'd tile's views, since paths through the tiles enter them
ECO1_TOP_VIEWS := $(ECO1_TOP_BUILD)/views
ECO1_TOP_VIEW_FLOW = $(subst $(TOP_TILE_LIB),$(ECO1_TILE_VIEWS)/xbar_tile_slow.lib,$(subst \
  $(TOP_TILE_FAST_LIB),$(ECO1_TILE_VIEWS)/xbar_tile_fast.lib,$(subst \
  $(TOP_TILE_TYPICAL_LIB),$(ECO1_TILE_VIEWS)/xbar_tile_typical.lib,$(ECO1_TOP_FLOW))))
ECO1_TOP_VIEW_FILES := $(foreach corner,$(TILE_VIEW_CORNERS),$(ECO1_TOP_VIEWS)/xbar_top_$(corner).lib \
  $(ECO1_TOP_VIEWS)/xbar_top_shift_$(corner).lib)

$(ECO1_TOP_VIEWS)/xbar_top_%.lib: $(ECO1_TOP_BUILD)/final/xbar_top.gds $(TOP_HOOKS)/views.tcl $(TOP_VIEWS)/xbar_top_views.sdc \
  $(TOP_VIEWS)/xbar_top_shift_views.sdc $(ECO1_TILE_VIEW_FILES)
	@mkdir -p $(ECO1_TOP_VIEWS) $(ECO1_TOP_WORK)/logs/asap7/xbar_top/base && rm -f $@
	@cp $(TOP_FINAL)/xbar_top.odb $(ECO1_TOP_RESULTS)/6_final.odb
	@cp $(TOP_FINAL)/xbar_top.spef $(ECO1_TOP_RESULTS)/6_final.spef
	@case "$*" in shift_*) sdc=$(TOP_VIEWS)/xbar_top_shift_views.sdc; \
	  tile=TOP_VIEW_TILE_LIB=$(ECO1_TILE_VIEWS)/xbar_tile_$*.lib ;; \
	  *) sdc=$(TOP_VIEWS)/xbar_top_views.sdc; tile= ;; esac; \
	$(ECO1_TOP_VIEW_FLOW) run RUN_SCRIPT=$(TOP_HOOKS)/views.tcl RUN_LOG_NAME_STEM=7_view_$* \
	  TOP_VIEW=$(patsubst shift_%,%,$*) TOP_VIEW_OUT=$@ TOP_VIEW_SDC=$$sdc TOP_VIEW_LIBRARY=xbar_top_$* $$tile > /dev/null \
	  || { tail $(ECO1_TOP_WORK)/logs/asap7/xbar_top/base/7_view_$*.log; exit 1; }
	@$(TOOLS_DIR)/check_layout_log.sh $(ECO1_TOP_WORK)/logs/asap7/xbar_top/base 7_view_$* || { rm -f $@; exit 1; }

eco1-top-views: $(ECO1_TOP_VIEW_FILES)

eco1-layout: eco1-tile eco1-views eco1-routed-equivalence eco1-top-gds eco1-top-views

# Sign-off of the ECO'd tile and of the top around it, one at a time
eco1-tile-signoff: eco1-layout
	cd $(TILE_ROOT) && signoff run signoff/xbar_tile_eco1.toml -j 8 --out build/signoff/xbar_tile_eco1 $(TILE_SIGNOFF_ARGS)

eco1-top-signoff: eco1-layout
	cd $(TILE_ROOT) && signoff run signoff/xbar_top_eco1.toml -j 8 --out build/signoff/xbar_top_eco1 $(TOP_SIGNOFF_ARGS)

# The shipped layouts as one tree of levels for the project's own checks: the
# ECO'd tile, and the released top with its GDS merged around that tile
ECO1_TREE := build/eco1/layouts

eco1-tree: eco1-layout
	@rm -rf $(TILE_ROOT)/$(ECO1_TREE) && mkdir -p $(TILE_ROOT)/$(ECO1_TREE)/xbar_top/final $(TILE_ROOT)/$(ECO1_TREE)/xbar_top/views
	@ln -s ../../xbar_tile_eco1 $(TILE_ROOT)/$(ECO1_TREE)/xbar_tile
	@for kind in odb v spef sdc; do ln -s ../../../../xbar_top/final/xbar_top.$$kind $(TILE_ROOT)/$(ECO1_TREE)/xbar_top/final/; done
	@for kind in def gds; do ln -s ../../../../xbar_top_eco1/final/xbar_top.$$kind $(TILE_ROOT)/$(ECO1_TREE)/xbar_top/final/; done
	@ln -s ../../../../xbar_top/views/xbar_top.lef $(TILE_ROOT)/$(ECO1_TREE)/xbar_top/views/
	@for view in $(notdir $(ECO1_TOP_VIEW_FILES)); do \
	  ln -s ../../../../xbar_top_eco1/views/$$view $(TILE_ROOT)/$(ECO1_TREE)/xbar_top/views/; done
	@ls -lR $(TILE_ROOT)/$(ECO1_TREE) | grep -- "->" | sed 's/.* \([^ ]* -> .*\)/\1/'

eco1-own-checks: eco1-tree
	$(MAKE) --no-print-directory own-checks CHECK_BUILD=$(ECO1_TREE)
	$(MAKE) --no-print-directory eco1-xstate
	$(MAKE) --no-print-directory eco1-top-frozen

eco1-ir-maps: eco1-tree
	$(MAKE) --no-print-directory ir-maps CHECK_BUILD=$(ECO1_TREE) IR_RUN_xbar_tile=xbar_tile_eco1 IR_RUN_xbar_top=xbar_top_eco1 \
	  IR_TILE_LEF=$(ECO1_TILE_VIEWS)/xbar_tile.lef

# The top's layout must equal release 1.2's. Sign-off's frozen check refuses
# a start that equals the final layout, so this comparison stands in for it.
ECO1_TOP_FROZEN_START := build/xbar_top/final/xbar_top.def
ECO1_TOP_FROZEN_FINAL := build/xbar_top_eco1/final/xbar_top.def

eco1-top-frozen:
	@cd $(TILE_ROOT) && for file in $(ECO1_TOP_FROZEN_START) $(ECO1_TOP_FROZEN_FINAL); do \
	  test -s $$file || { echo "FAIL: $$file is missing"; exit 1; }; done; \
	  if cmp $(ECO1_TOP_FROZEN_START) $(ECO1_TOP_FROZEN_FINAL); then \
	    echo "PASS: the top's DEF equals release 1.2's ($$(grep -c '^ *- ' $(ECO1_TOP_FROZEN_FINAL)) components, nets and pins)"; \
	  else echo "FAIL: the top's DEF differs from release 1.2's"; exit 1; fi

# The comparison must refuse a copy with one cell moved
eco1-top-frozen-rejects:
	@mkdir -p $(TILE_ROOT)/build/checks/eco1_frozen
	@cd $(TILE_ROOT) && awk 'BEGIN {done = 0} !done && /^ *- .* \+ PLACED \( [0-9]+ [0-9]+ \)/ {sub(/PLACED \( [0-9]+/, "&4"); done = 1} {print}' \
	  $(ECO1_TOP_FROZEN_START) > build/checks/eco1_frozen/moved.def
	@cd $(TILE_ROOT) && $(MAKE) --no-print-directory eco1-top-frozen ECO1_TOP_FROZEN_FINAL=build/checks/eco1_frozen/moved.def; \
	  status=$$?; if [ $$status -ne 0 ]; then echo "PASS: the comparison refused a moved cell"; \
	  else echo "FAIL: the comparison took a moved cell"; exit 1; fi
