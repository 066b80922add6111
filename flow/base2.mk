# Base 2.0: layouts, sign-off and checks of both levels

B2_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
B2_TREE := $(B2_ROOT)/build/base2/tree
B2_TREE_REL := build/base2/tree
B2_MAKE = $(MAKE) -C $(B2_TREE) --no-print-directory XBAR_BASE2=1 FLOW_THREADS=$(FLOW_THREADS)
B2_TILE := $(B2_TREE_REL)/build/xbar_tile
B2_TOP := $(B2_TREE_REL)/build/xbar_top_trim

.PHONY: base2-layout base2-tile-layout base2-top-layout base2-tile-signoff base2-top-signoff base2-layouts \
  base2-own-checks base2-ir-maps base2-ir-images base2-spare-check base2-agent-hold base2-gate-onset

# The tile, then the top around its views, routed and checked, then the hold
# trim of the top's agent-input padding (doc/specification.rst, Base 2.0)
base2-tile-layout: base2-tree
	$(B2_MAKE) xbar_tile-layout

base2-top-layout: base2-tile-layout
	@# let the tile's views age past the minute in which the top refuses them
	@sleep 61
	$(B2_MAKE) top-layout top-routed-check trim-layout

base2-layout: base2-top-layout

# Sign-off of each level. TILE_SIGNOFF_ARGS and TOP_SIGNOFF_ARGS=--record
# renew the levels' rows of runs/signoff.csv.
base2-tile-signoff: base2-tile-layout
	cd $(B2_ROOT) && signoff run signoff/xbar_tile_base2.toml -j 8 --out build/signoff/xbar_tile_base2 $(TILE_SIGNOFF_ARGS)

base2-top-signoff: base2-layout
	cd $(B2_ROOT) && signoff run signoff/xbar_top_base2.toml -j 8 --out build/signoff/xbar_top_base2 $(TOP_SIGNOFF_ARGS)

# The shipped layouts of release 2.0 as one tree of levels for the project's
# own checks: the tile and the trimmed top
B2_LAYOUTS := build/base2/layouts

base2-layouts: base2-layout
	@rm -rf $(B2_ROOT)/$(B2_LAYOUTS) && mkdir -p $(B2_ROOT)/$(B2_LAYOUTS)
	@ln -s ../tree/build/xbar_tile $(B2_ROOT)/$(B2_LAYOUTS)/xbar_tile
	@ln -s ../tree/build/xbar_top_trim $(B2_ROOT)/$(B2_LAYOUTS)/xbar_top
	@ls -l $(B2_ROOT)/$(B2_LAYOUTS) | grep -- "->" | sed 's/.* \([^ ]* -> .*\)/\1/'

base2-own-checks: base2-layouts base2-spare-check base2-agent-hold
	$(MAKE) --no-print-directory own-checks CHECK_BUILD=$(B2_LAYOUTS)
	$(MAKE) --no-print-directory base2-xstate

# IR maps of both levels from their sign-off runs, drawn into the build;
# base2-ir-images copies them into doc/images, where they are committed
B2_IR := build/base2/ir

base2-ir-maps: base2-layouts
	@mkdir -p $(B2_ROOT)/$(B2_IR)
	$(MAKE) --no-print-directory ir-maps CHECK_BUILD=$(B2_LAYOUTS) IR_RUN_xbar_tile=xbar_tile_base2 IR_RUN_xbar_top=xbar_top_base2 \
	  IR_TILE_LEF=$(B2_TILE)/views/xbar_tile.lef IR_IMAGES=$(B2_IR)

base2-ir-images: base2-ir-maps
	cp $(B2_ROOT)/$(B2_IR)/xbar_tile_ir.png $(B2_ROOT)/$(B2_IR)/xbar_top_ir.png $(B2_ROOT)/doc/images/

# Spare count and distance on each level's final DEF, and the spare lists for
# the hand-off (doc/specification.rst, Spare cells)
B2_SPARES := build/base2/spares
B2_SPARE_FLOOR_xbar_tile := 425
B2_SPARE_FLOOR_xbar_top := 238
B2_SPARE_RADIUS_xbar_tile := 20
B2_SPARE_RADIUS_xbar_top := 40

base2-spare-check: base2-layouts
	@mkdir -p $(B2_ROOT)/$(B2_SPARES)
	$(MAKE) --no-print-directory spare-check SPARE_DEF=$(B2_LAYOUTS)/xbar_tile/final/xbar_tile.def \
	  SPARE_RADIUS=$(B2_SPARE_RADIUS_xbar_tile) SPARE_FLOOR=$(B2_SPARE_FLOOR_xbar_tile) SPARE_LIST=$(B2_SPARES)/xbar_tile_spares.csv
	$(MAKE) --no-print-directory spare-check SPARE_DEF=$(B2_LAYOUTS)/xbar_top/final/xbar_top.def \
	  SPARE_RADIUS=$(B2_SPARE_RADIUS_xbar_top) SPARE_FLOOR=$(B2_SPARE_FLOOR_xbar_top) SPARE_LIST=$(B2_SPARES)/xbar_top_spares.csv \
	  SPARE_LEF=$(B2_TILE)/views/xbar_tile.lef

# Hold cells on the paths that only the agent and host inputs reach, on the
# trimmed top and before the trim, against the goal of at most 2,029
B2_AGENT_HOLD_MAX := 2029
B2_SURVEY = python3 $(B2_ROOT)/flow/trim/trim.py --timer "$(LAYOUT_TOOL) -threads 1" --session $(B2_ROOT)/flow/trim/session.tcl \
  --func-sdc $(B2_ROOT)/constraints/xbar_top_func.sdc --shift-sdc $(B2_ROOT)/constraints/xbar_top_shift.sdc \
  --tile-views $(B2_ROOT)/$(B2_TILE)/views $(addprefix --margin ,$(TRIM_MARGINS))

base2-agent-hold: base2-layout
	@rm -rf $(B2_ROOT)/build/base2/survey && mkdir -p $(B2_ROOT)/build/base2/survey
	@for stage in xbar_top xbar_top_trim; do \
	  $(B2_SURVEY) survey --db $(B2_TREE)/build/$$stage/final/xbar_top.odb --spef $(B2_TREE)/build/$$stage/final/xbar_top.spef \
	    --out $(B2_ROOT)/build/base2/survey/$$stage > $(B2_ROOT)/build/base2/survey/$$stage.log 2>&1 \
	    || { tail $(B2_ROOT)/build/base2/survey/$$stage.log; exit 1; }; \
	  grep "func_FF: " $(B2_ROOT)/build/base2/survey/$$stage.log | sed "s/^trim: func_FF/$$stage/"; done
	@cells=$$(sed -n 's/^trim: func_FF: \([0-9]*\) hold cells.*/\1/p' $(B2_ROOT)/build/base2/survey/xbar_top_trim.log); \
	  test -n "$$cells" || { echo "FAIL: no count of hold cells in the survey"; exit 1; }; \
	  if [ $$cells -le $(B2_AGENT_HOLD_MAX) ]; then echo "PASS: $$cells hold cells on the agent and host inputs' paths, at most $(B2_AGENT_HOLD_MAX)"; \
	  else echo "FAIL: $$cells hold cells on the agent and host inputs' paths, above $(B2_AGENT_HOLD_MAX)"; exit 1; fi

# Gate-level runs of the onset test and the ring reset test on the routed
# netlists, at zero delay with the kit's cell models and the clock gate
# probes: the tile's netlist alone, and the top's with the tile's. A run past
# its time limit fails.
B2_GATE := build/base2/gate_onset
B2_GATE_TESTS := mismatch_onset ring_reset_answer
B2_GATE_NETLISTS_tile := $(B2_TILE)/final/xbar_tile.v
B2_GATE_NETLISTS_top := $(B2_TOP)/final/xbar_top.v $(B2_TILE)/final/xbar_tile.v
B2_GATE_SECONDS_tile := 600
B2_GATE_SECONDS_top := 3600

.PHONY: base2-gate-onset-tile base2-gate-onset-top

base2-gate-onset: base2-gate-onset-tile base2-gate-onset-top

base2-gate-onset-tile base2-gate-onset-top: base2-gate-onset-%: base2-layouts
	@run=$(B2_ROOT)/$(B2_GATE)/$*; rm -rf $$run && mkdir -p $$run; \
	  echo "base2: $* netlists $(B2_GATE_NETLISTS_$*)"; \
	  for netlist in $(addprefix $(B2_ROOT)/,$(B2_GATE_NETLISTS_$*)); do \
	    test -s $$netlist || { echo "FAIL: $$netlist is missing"; exit 1; }; done; \
	  [ $(words $(ECO1_KIT_MODELS)) -eq 5 ] \
	    || { echo "FAIL: expected 5 RVT model files under $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }; \
	  cat $(addprefix $(B2_ROOT)/,$(B2_GATE_NETLISTS_$*)) | grep -ohE '^ *[A-Za-z0-9]+_ASAP7_75t_S?L ' | tr -d ' ' | sort -u > $$run/cells.txt; \
	  awk -v wanted=$$run/cells.txt "$$ECO1_WRAPPERS_AWK" $(ECO1_KIT_MODELS) > $$run/thresholds.v || { echo "FAIL: cell models"; exit 1; }; \
	  { echo $$run/thresholds.v; printf '%s\n' $(addprefix $(B2_ROOT)/,$(B2_GATE_NETLISTS_$*)); \
	    for file in xbar_ref_model xbar_tb_link xbar_tb_gates xbar_tb_probes xbar_$*_tb; do echo $(B2_TREE)/tb/$$file.sv; done; \
	    printf '%s\n' $(ECO1_KIT_MODELS); } > $$run/$*.f; \
	  failed=0; for test in $(B2_GATE_TESTS); do \
	    log=$$run/$*-$$test.log; echo "base2: simulating $$test at the $*, log $$log"; \
	    start=$$(date +%s); \
	    timeout $(B2_GATE_SECONDS_$*) $(ECO1_GATE_SIMULATE) $$run/$*.f xbar_$*_tb 1 +test=$$test > $$log 2>&1; status=$$?; \
	    echo "base2: exit $$status after $$(( $$(date +%s) - start )) s"; \
	    grep "BENCH FAIL" $$log | head -20 | sed 's/^/    /'; \
	    if [ $$status -eq 124 ]; then echo "FAIL: $$test at the $* passed its limit of $(B2_GATE_SECONDS_$*) s"; failed=1; \
	    elif [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	      echo "PASS: $$test on the $*'s routed netlist"; \
	    else echo "FAIL: $$test on the $*'s routed netlist (exit $$status)"; failed=1; fi; \
	  done; exit $$failed
