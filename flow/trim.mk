# Hold trim on release 1.3's routed top, around the tile with ECO 1

TRIM_BUILD := $(TOP_ROOT)/build/xbar_top_trim
TRIM_KEYS := $(TRIM_BUILD)/keys
TRIM_DECIDE := $(TRIM_BUILD)/decide
TRIM_WORK := $(TRIM_BUILD)/orfs
TRIM_RESULTS := $(TRIM_WORK)/results/asap7/xbar_top/base
TRIM_LOGS := $(TRIM_WORK)/logs/asap7/xbar_top/base
TRIM_REPORTS := $(TRIM_WORK)/reports/asap7/xbar_top/base
TRIM_FINAL := $(TRIM_BUILD)/final
TRIM_VIEWS := $(TRIM_BUILD)/views
TRIM_DIR := $(TOP_ROOT)/flow/trim
TRIM_START := $(TOP_FINAL)/xbar_top.odb
TRIM_START_SPEF := $(TOP_FINAL)/xbar_top.spef
TRIM_SDCS := $(TOP_ROOT)/constraints/xbar_top_func.sdc $(TOP_ROOT)/constraints/xbar_top_shift.sdc

# The tile around the trimmed top: ECO 1's tile in release 1.4, the tile of
# the same build in base 2.0
ifdef XBAR_BASE2
TRIM_TILE_VIEWS := $(TILE_VIEWS)
TRIM_TILE_GDS := $(TILE_FINAL)/xbar_tile.gds
TRIM_TILE_VIEW_FILES := $(TILE_VIEW_FILES)
else
TRIM_TILE_VIEWS := $(ECO1_TILE_VIEWS)
TRIM_TILE_GDS := $(ECO1_TILE_FINAL)/xbar_tile.gds
TRIM_TILE_VIEW_FILES := $(ECO1_TILE_VIEW_FILES)
endif
TRIM_TILE_LIBS := $(addprefix $(TRIM_TILE_VIEWS)/,xbar_tile_fast.lib xbar_tile_slow.lib xbar_tile_shift_fast.lib xbar_tile_shift_slow.lib)

# Hold margin of each session, in ps: the most by which that session read
# more hold slack than sign-off on release 1.3's agent-input endpoints, plus
# the constraints' hold uncertainty of 8 ps (doc/specification.rst, Hold trim)
TRIM_MARGINS := func_FF=14.5 func_SS=22.5 shift_FF=18.5 shift_SS=24.5

# Each decision keeps 3 ps above the margin. In the first trial of the stage
# the router's estimate of a changed net read a median of 0.1 ps and in one
# case of ten over 5.3 ps more hold slack than the net's routed extraction.
# The rounds catch what the allowance leaves.
TRIM_ESTIMATE_ALLOWANCE := 3

# The trim judges every hold cell of the top, not only those that the agent
# and host inputs alone reach, such as those behind the core reset's gating
# of the link registers. It gives the output buffer of each credit return
# whose setup slack lies below the floor a stronger buffer, and then the
# buffer ahead of it a larger one. The floor is 160 ps in the router's
# session, which read 25 to 53 ps less setup slack at these ports than
# sign-off on release 2.1's routed top (ag15_rx_credit +71.8 against +120.5
# ps), so that every port near the goal of release 2.0 for the worst setup,
# +149.2 ps at sign-off (doc/specification.rst, Goals of release 2.0), is
# taken.
TRIM_OPTIONS := --every --speed-ports 'ag*_rx_credit' --speed-floor 160 \
  --speed-masters BUFx4f_ASAP7_75t_L,BUFx6f_ASAP7_75t_L,BUFx4f_ASAP7_75t_SL,BUFx6f_ASAP7_75t_SL \
  --speed-upstream BUFx8_ASAP7_75t_SL,BUFx10_ASAP7_75t_SL,BUFx12f_ASAP7_75t_SL

# Power recovery on the trimmed top: every link-stage flop whose D and SI
# pins and QN loads keep at least 200 ps of setup slack at SS in the router's
# sessions with the slower cell takes the RVT flop of the same footprint, which
# draws 12 to 16% less internal power at its clock and output pins in the
# kit's TT Liberty. The floor is 50 ps above the goal of release 2.0 for the
# worst setup, +149.2 ps (doc/specification.rst, Power recovery at the top).
TRIM_RECOVER := --recover-pattern 'u_stage_*' --recover-from SDFHx1_ASAP7_75t_L --recover-to SDFHx1_ASAP7_75t_R \
  --recover-floor 200

# Allowances for the flop's hold time in the model of the stated count
TRIM_ALLOWANCES := 4.1 8.2

TRIM_TIMING = python3 $(TRIM_DIR)/trim.py --timer "$(LAYOUT_TOOL) -threads 1" --session $(TRIM_DIR)/session.tcl \
  --func-sdc $(TOP_ROOT)/constraints/xbar_top_func.sdc --shift-sdc $(TOP_ROOT)/constraints/xbar_top_shift.sdc \
  --tile-views $(TRIM_TILE_VIEWS) $(addprefix --margin ,$(TRIM_MARGINS))

TRIM_FLOW = $(subst WORK_HOME=$(TOP_WORK),WORK_HOME=$(TRIM_WORK),$(subst $(TOP_TILE_GDS),$(TRIM_TILE_GDS),$(subst \
  $(TOP_TILE_LEF),$(TRIM_TILE_VIEWS)/xbar_tile.lef,$(subst $(TOP_TILE_LIB),$(TRIM_TILE_VIEWS)/xbar_tile_slow.lib,$(subst \
  $(TOP_TILE_FAST_LIB),$(TRIM_TILE_VIEWS)/xbar_tile_fast.lib,$(subst \
  $(TOP_TILE_TYPICAL_LIB),$(TRIM_TILE_VIEWS)/xbar_tile_typical.lib,$(TOP_FLOW)))))))

.PHONY: trim-model-test trim-survey trim-margin trim-expect trim-decide trim-layout trim-verify trim-views trim-signoff trim-tree trim-own-checks trim-ir-maps \
  trim-except trim-except-check trim-except-rejects trim-force

trim-force:

# Rewrite a key only when its inputs' hashes change: $(call trim_key,FILES,TEXT)
define trim_key
	@mkdir -p $(TRIM_KEYS)
	@{ $(foreach file,$(1),sha256sum $(file);) echo "$(2)"; } | sed 's| .*/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# Figures of the released layout in the four sessions, the sessions' hold
# slack against sign-off's on release 1.3 (run make eco1-top-signoff first),
# and the model of the stated count
TRIM_SURVEY := $(TRIM_BUILD)/survey

trim-survey: $(TRIM_START) $(TRIM_START_SPEF) $(TRIM_TILE_LIBS)
	@rm -rf $(TRIM_SURVEY) && mkdir -p $(TRIM_SURVEY)
	$(TRIM_TIMING) survey --db $(TRIM_START) --spef $(TRIM_START_SPEF) --out $(TRIM_SURVEY)

trim-margin: trim-survey
	python3 $(TRIM_DIR)/trim.py margin --survey $(TRIM_SURVEY) --signoff-timing $(TOP_ROOT)/build/signoff/xbar_top_eco1/timing

trim-expect: trim-survey
	python3 $(TRIM_DIR)/trim.py expect --survey $(TRIM_SURVEY) $(addprefix --margin ,$(TRIM_MARGINS)) \
	  $(addprefix --allowance ,$(TRIM_ALLOWANCES))

# The stage runs in rounds. Each round decides every removal and resize in
# four timing sessions of the released layout, one mode at one corner each,
# applies them to the routed database, routes the changed nets, fills, and
# times the result in the same four sessions. Every load of a changed net must
# keep the hold margin and the release's worst setup, or be no worse than in
# the release. Where one does not, the next round keeps the edited hold
# cells joined to it through hold cells as they are.
TRIM_ROUNDS := 8
TRIM_INPUTS := $(TRIM_START) $(TRIM_START_SPEF) $(TRIM_SDCS) $(TRIM_TILE_LIBS) $(TRIM_DIR)/trim.py $(TRIM_DIR)/session.tcl \
  $(TRIM_DIR)/eco.tcl $(TRIM_DIR)/recover.tcl $(TOP_HOOKS)/final_check.tcl $(TOOLS_DIR)/check_layout_log.sh

$(TRIM_KEYS)/layout.key: $(TRIM_INPUTS) trim-force
	$(call trim_key,$(TRIM_INPUTS),$(TRIM_MARGINS) $(TRIM_ESTIMATE_ALLOWANCE) $(TRIM_OPTIONS) $(TRIM_RECOVER) $(TRIM_ROUNDS) $(TOP_ROUTE_THREADS) $(LAYOUT_VERSION))

TRIM_FINAL_FILES := $(addprefix $(TRIM_FINAL)/xbar_top.,odb def v spef sdc gds)

$(TRIM_FINAL_FILES) &: $(TRIM_KEYS)/layout.key
	@rm -rf $(TRIM_BUILD)/round* $(TRIM_DECIDE) $(TRIM_FINAL) && mkdir -p $(TRIM_BUILD)/round1 \
	  && touch $(TRIM_BUILD)/round1/keep.txt $(TRIM_BUILD)/round1/extra.txt
	@for round in $$(seq 1 $(TRIM_ROUNDS)); do \
	  dir=$(TRIM_BUILD)/round$$round; echo "trim: round $$round, $$(grep -c . $$dir/keep.txt) cells kept and $$(grep -c . $$dir/extra.txt) with more margin by earlier rounds"; \
	  $(MAKE) --no-print-directory trim-round TRIM_ROUND_DIR=$$dir || exit 1; \
	  if [ -e $$dir/verify/passed ]; then ln -sfn round$$round $(TRIM_DECIDE); break; fi; \
	  if cmp -s $$dir/verify/keep.txt $$dir/keep.txt && cmp -s $$dir/verify/extra.txt $$dir/extra.txt; then \
	    echo "FAILED: no edited hold cell is joined to the loads below the margin in round $$round"; exit 1; fi; \
	  mkdir -p $(TRIM_BUILD)/round$$((round + 1)); cp $$dir/verify/keep.txt $$dir/verify/extra.txt $(TRIM_BUILD)/round$$((round + 1))/; \
	done; test -e $(TRIM_DECIDE)/verify/passed || { echo "FAILED: the trim left loads below the margin after $(TRIM_ROUNDS) rounds"; exit 1; }
	$(call top_timed,trim recovery,$(TRIM_TIMING) recover --db $(TRIM_RESULTS)/6_final.odb --spef $(TRIM_RESULTS)/6_final.spef \
	  $(TRIM_RECOVER) --out $(TRIM_BUILD)/recover > $(TRIM_BUILD)/recover.log 2>&1 || { tail -20 $(TRIM_BUILD)/recover.log; exit 1; })
	@grep -E "^trim: ([0-9]+ (of|flops)|(func|shift)_..: worst)" $(TRIM_BUILD)/recover.log
	$(call top_timed,trim recovery layout,$(TRIM_FLOW) run RUN_SCRIPT=$(TRIM_DIR)/recover.tcl RUN_LOG_NAME_STEM=6_recover \
	  TRIM_RECOVER_DB=$(TRIM_RESULTS)/6_1_fill.odb TRIM_RECOVER_EDITS=$(TRIM_BUILD)/recover/recover_edits.txt \
	  TRIM_OUT=$(TRIM_REPORTS) > /dev/null || { tail -20 $(TRIM_LOGS)/6_recover.log; exit 1; })
	@grep -E "^trim: " $(TRIM_LOGS)/6_recover.log
	$(call top_timed,trim recovery final,$(TRIM_FLOW) CORNERS='slow fast' NUM_CORES=$(TOP_ROUTE_THREADS) do-6_report \
	  > $(TRIM_LOGS)/6_report_recover_make.log 2>&1 || { tail -20 $(TRIM_LOGS)/6_report_recover_make.log; exit 1; })
	$(call top_timed,trim recovery routed check,$(TRIM_FLOW) CORNERS='slow fast' NUM_CORES=$(TOP_ROUTE_THREADS) run \
	  RUN_SCRIPT=$(TOP_HOOKS)/final_check.tcl RUN_LOG_NAME_STEM=6_check > /dev/null \
	  || { grep -E "^Figures|FAILED" $(TRIM_LOGS)/6_check.log; exit 1; })
	@grep -E "^Figures|passed" $(TRIM_LOGS)/6_check.log
	@$(TOOLS_DIR)/check_layout_log.sh $(TRIM_LOGS) 6_check
	$(call top_timed,trim gds,$(TRIM_FLOW) do-gds > $(TRIM_LOGS)/6_gds.log 2>&1 || { tail -20 $(TRIM_LOGS)/6_gds.log; exit 1; })
	@mkdir -p $(TRIM_FINAL)
	@for kind in odb def v spef sdc gds; do cp $(TRIM_RESULTS)/6_final.$$kind $(TRIM_FINAL)/xbar_top.$$kind; done
	@cp $(TOP_FINAL)/xbar_top_scan_chains.txt $(TRIM_FINAL)/
	@cp $(TRIM_REPORTS)/trim_changes.txt $(TRIM_REPORTS)/trim_recovered.txt $(TRIM_DECIDE)/decide/decisions.tsv $(TRIM_FINAL)/
	@echo "trim: removed $$(grep -c '^removed ' $(TRIM_FINAL)/trim_changes.txt), resized $$(grep -c '^resized ' $(TRIM_FINAL)/trim_changes.txt), $$(grep '^rerouted' $(TRIM_FINAL)/trim_changes.txt) nets"

# One round, in TRIM_ROUND_DIR
.PHONY: trim-round
trim-round:
	@test -n "$(TRIM_ROUND_DIR)" || { echo "FAILED: no TRIM_ROUND_DIR"; exit 1; }
	$(call top_timed,trim decisions,$(TRIM_TIMING) decide --db $(TRIM_START) --spef $(TRIM_START_SPEF) \
	  --keep $(TRIM_ROUND_DIR)/keep.txt --extra $(TRIM_ROUND_DIR)/extra.txt --estimate-allowance $(TRIM_ESTIMATE_ALLOWANCE) \
	  $(TRIM_OPTIONS) --out $(TRIM_ROUND_DIR)/decide \
	  > $(TRIM_ROUND_DIR)/decide.log 2>&1 \
	  || { tail -20 $(TRIM_ROUND_DIR)/decide.log; exit 1; })
	@grep -E "^trim: (func|shift|removed|resized|[0-9])" $(TRIM_ROUND_DIR)/decide.log
	@rm -rf $(TRIM_WORK) && mkdir -p $(TRIM_RESULTS) $(TRIM_REPORTS) $(TRIM_LOGS)
	@for name in 6_1_fill 5_route 6_final; do cp $(TOP_RESULTS)/6_final.sdc $(TRIM_RESULTS)/$$name.sdc; done
	$(call top_timed,trim layout,$(TRIM_FLOW) NUM_CORES=$(TOP_ROUTE_THREADS) run RUN_SCRIPT=$(TRIM_DIR)/eco.tcl \
	  RUN_LOG_NAME_STEM=6_trim TRIM_START=$(TRIM_START) TRIM_EDITS=$(TRIM_ROUND_DIR)/decide/edits.txt \
	  TRIM_OUT=$(TRIM_REPORTS) TRIM_DB_OUT=$(TRIM_RESULTS)/6_1_fill.odb > /dev/null || { tail -20 $(TRIM_LOGS)/6_trim.log; exit 1; })
	@grep -E "^trim: " $(TRIM_LOGS)/6_trim.log
	@cp $(TRIM_REPORTS)/trim_route_drc.rpt $(TRIM_REPORTS)/5_route_drc.rpt
	$(call top_timed,trim final,$(TRIM_FLOW) CORNERS='slow fast' NUM_CORES=$(TOP_ROUTE_THREADS) do-6_report \
	  > $(TRIM_LOGS)/6_report_make.log 2>&1 || { tail -20 $(TRIM_LOGS)/6_report_make.log; exit 1; })
	$(call top_timed,trim routed check,$(TRIM_FLOW) CORNERS='slow fast' NUM_CORES=$(TOP_ROUTE_THREADS) run \
	  RUN_SCRIPT=$(TOP_HOOKS)/final_check.tcl RUN_LOG_NAME_STEM=6_check > /dev/null \
	  || { grep -E "^Figures|FAILED" $(TRIM_LOGS)/6_check.log; exit 1; })
	@grep -E "^Figures|passed" $(TRIM_LOGS)/6_check.log
	@$(TOOLS_DIR)/check_layout_log.sh $(TRIM_LOGS) 6_check
	@rm -rf $(TRIM_ROUND_DIR)/verify && mkdir -p $(TRIM_ROUND_DIR)/verify
	$(call top_timed,trim verification,$(TRIM_TIMING) verify --db $(TRIM_RESULTS)/6_final.odb --spef $(TRIM_RESULTS)/6_final.spef \
	  --start-db $(TRIM_START) --start-spef $(TRIM_START_SPEF) --decisions $(TRIM_ROUND_DIR)/decide \
	  --keep $(TRIM_ROUND_DIR)/keep.txt --extra $(TRIM_ROUND_DIR)/extra.txt --out $(TRIM_ROUND_DIR)/verify \
	  > $(TRIM_ROUND_DIR)/verify/verify.log 2>&1; status=$$?; \
	  grep -E "^(trim|PASS|FAIL)" $(TRIM_ROUND_DIR)/verify/verify.log | grep -v "below the margin" | tail -40; \
	  if [ $$status -eq 0 ]; then touch $(TRIM_ROUND_DIR)/verify/passed; \
	  elif ! grep -q "^FAIL: " $(TRIM_ROUND_DIR)/verify/verify.log; then exit 1; fi)

trim-decide trim-verify: $(TRIM_FINAL)/xbar_top.odb

# Views of the trimmed top: the abstract as release 1.2's was written, and a
# timing model for each corner and mode, each in a session of its own
TRIM_VIEW_FILES := $(TRIM_VIEWS)/xbar_top.lef \
  $(foreach corner,$(TILE_VIEW_CORNERS),$(TRIM_VIEWS)/xbar_top_$(corner).lib $(TRIM_VIEWS)/xbar_top_shift_$(corner).lib)

$(TRIM_VIEWS)/xbar_top.lef: $(TRIM_FINAL)/xbar_top.odb $(TOP_HOOKS)/views.tcl $(TOP_ROOT)/flow/abstract.py \
  $(TOP_ROOT)/scripts/check_abstract.py
	@mkdir -p $(TRIM_VIEWS) && rm -f $@ $@.tool
	$(TRIM_FLOW) run RUN_SCRIPT=$(TOP_HOOKS)/views.tcl RUN_LOG_NAME_STEM=7_view_lef TOP_VIEW=lef TOP_VIEW_OUT=$@.tool > /dev/null \
	  || { tail $(TRIM_LOGS)/7_view_lef.log; exit 1; }
	python3 $(TOP_ROOT)/flow/abstract.py $(TOP_TECH_LEF) $@.tool $@.new
	python3 $(TOP_ROOT)/scripts/check_abstract.py $@.new
	@rm $@.tool && mv $@.new $@

$(TRIM_VIEWS)/xbar_top_%.lib: $(TRIM_FINAL)/xbar_top.odb $(TOP_HOOKS)/views.tcl $(TOP_VIEWS)/xbar_top_views.sdc \
  $(TOP_VIEWS)/xbar_top_shift_views.sdc $(TRIM_TILE_VIEW_FILES)
	@mkdir -p $(TRIM_VIEWS) $(TRIM_LOGS) && rm -f $@
	@case "$*" in shift_*) sdc=$(TOP_VIEWS)/xbar_top_shift_views.sdc; \
	  tile=TOP_VIEW_TILE_LIB=$(TRIM_TILE_VIEWS)/xbar_tile_$*.lib ;; \
	  *) sdc=$(TOP_VIEWS)/xbar_top_views.sdc; tile= ;; esac; \
	$(TRIM_FLOW) run RUN_SCRIPT=$(TOP_HOOKS)/views.tcl RUN_LOG_NAME_STEM=7_view_$* \
	  TOP_VIEW=$(patsubst shift_%,%,$*) TOP_VIEW_OUT=$@ TOP_VIEW_SDC=$$sdc TOP_VIEW_LIBRARY=xbar_top_$* $$tile > /dev/null \
	  || { tail $(TRIM_LOGS)/7_view_$*.log; exit 1; }
	@$(TOOLS_DIR)/check_layout_log.sh $(TRIM_LOGS) 7_view_$* || { rm -f $@; exit 1; }

trim-views: $(TRIM_VIEW_FILES)

trim-layout: $(TRIM_FINAL_FILES) trim-verify trim-views

# Cells that the trim removes, for the frozen check of its sign-off. The file
# is committed, and the sign-off refuses to start where it differs from the
# build's list.
TRIM_EXCEPT := $(TOP_ROOT)/signoff/xbar_top_trim.except.toml

define trim_except_write
{ echo "# Cells removed by the hold trim, written by make trim-except from its change list"; \
  echo "[frozen]"; echo "except = ["; \
  grep '^removed ' $(TRIM_FINAL)/trim_changes.txt | awk '{print "  \"" $$2 "\","}' | sort -V; echo "]"; } > $(1)
endef

trim-except: $(TRIM_FINAL_FILES)
	@$(call trim_except_write,$(TRIM_EXCEPT))
	@echo "trim: $$(grep -c '^  "' $(TRIM_EXCEPT)) removed cells listed in $(TRIM_EXCEPT)"

trim-except-check: $(TRIM_FINAL_FILES)
	@$(call trim_except_write,$(TRIM_BUILD)/except.toml)
	@cmp -s $(TRIM_BUILD)/except.toml $(TRIM_EXCEPT) \
	  || { echo "FAILED: $(TRIM_EXCEPT) differs from this build's removed cells; run make trim-except"; exit 1; }
	@echo "PASS: the committed except list names this build's $$(grep -c '^  "' $(TRIM_EXCEPT)) removed cells"

# Sign-off of the trimmed top, after the tile's
trim-signoff: trim-layout trim-except-check
	cd $(TOP_ROOT) && signoff run signoff/xbar_top_trim.toml -j 8 --out build/signoff/xbar_top_trim $(TOP_SIGNOFF_ARGS)

# The shipped layouts of release 1.4 as one tree of levels for the project's
# own checks: the ECO'd tile and the trimmed top
TRIM_TREE := build/trim/layouts

trim-tree: trim-layout
	@rm -rf $(TOP_ROOT)/$(TRIM_TREE) && mkdir -p $(TOP_ROOT)/$(TRIM_TREE)/xbar_top/final $(TOP_ROOT)/$(TRIM_TREE)/xbar_top/views
	@ln -s ../../xbar_tile_eco1 $(TOP_ROOT)/$(TRIM_TREE)/xbar_tile
	@for kind in odb def v spef sdc gds; do ln -s ../../../../xbar_top_trim/final/xbar_top.$$kind $(TOP_ROOT)/$(TRIM_TREE)/xbar_top/final/; done
	@ln -s ../../../../xbar_top_trim/final/xbar_top_scan_chains.txt $(TOP_ROOT)/$(TRIM_TREE)/xbar_top/final/
	@for view in $(notdir $(TRIM_VIEW_FILES)); do \
	  ln -s ../../../../xbar_top_trim/views/$$view $(TOP_ROOT)/$(TRIM_TREE)/xbar_top/views/; done
	@ls -lR $(TOP_ROOT)/$(TRIM_TREE) | grep -- "->" | sed 's/.* \([^ ]* -> .*\)/\1/'

trim-own-checks: trim-tree
	$(MAKE) --no-print-directory own-checks CHECK_BUILD=$(TRIM_TREE)
	$(MAKE) --no-print-directory eco1-xstate

trim-ir-maps: trim-tree
	$(MAKE) --no-print-directory ir-maps CHECK_BUILD=$(TRIM_TREE) IR_RUN_xbar_tile=xbar_tile_eco1 IR_RUN_xbar_top=xbar_top_trim \
	  IR_TILE_LEF=$(ECO1_TILE_VIEWS)/xbar_tile.lef

# The model behind the stated count, on a small case with a known answer: a
# chain of three HB1xp67 that can lose two, and an HB2xp67 that can only be
# resized. A cut line must stop it.
TRIM_MODEL = python3 $(TRIM_DIR)/trim.py expect $(addprefix --margin ,$(TRIM_MARGINS)) --allowance 4.1

trim-model-test:
	@$(TRIM_MODEL) --survey $(TOP_ROOT)/tests/cases/trim_model > $(TOP_ROOT)/build/trim_model.log 2>&1; status=$$?; \
	  tail -1 $(TOP_ROOT)/build/trim_model.log; \
	  if [ $$status -eq 0 ] && grep -q "allowance 4.1 ps: 2 removed (HB1xp67 2), 1 resized, 2 of 4 left" $(TOP_ROOT)/build/trim_model.log; \
	  then echo "PASS: the model removes two cells and resizes one"; else echo "FAIL: the model's count is wrong (exit $$status)"; exit 1; fi
	@$(TRIM_MODEL) --survey $(TOP_ROOT)/tests/cases/trim_model_unparsed > $(TOP_ROOT)/build/trim_model_unparsed.log 2>&1; status=$$?; \
	  tail -1 $(TOP_ROOT)/build/trim_model_unparsed.log; \
	  if [ $$status -eq 1 ] && grep -q "unparsed line" $(TOP_ROOT)/build/trim_model_unparsed.log; \
	  then echo "PASS: the model refused the cut line"; else echo "FAIL: the model took a cut line (exit $$status)"; exit 1; fi

# The comparison must refuse a committed list with one removed cell missing
trim-except-rejects: $(TRIM_FINAL_FILES)
	@sed '4d' $(TRIM_EXCEPT) > $(TRIM_BUILD)/except_missing.toml
	@$(MAKE) --no-print-directory trim-except-check TRIM_EXCEPT=$(TRIM_BUILD)/except_missing.toml; status=$$?; \
	  if [ $$status -ne 0 ]; then echo "PASS: the comparison refused a list with one cell missing"; \
	  else echo "FAIL: the comparison took a list with one cell missing"; exit 1; fi
