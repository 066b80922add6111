# Hand-off files of both levels

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_OUT := $(HANDOFF_ROOT)/build/handoff
HANDOFF_LEVELS := xbar_tile xbar_top

# Standalone constraints of each mode, written by each level's own SDC target
HANDOFF_SDCS := $(foreach mode,func shift,$(HANDOFF_ROOT)/build/xbar_tile/views/xbar_tile_$(mode).sdc \
  $(HANDOFF_ROOT)/build/xbar_top/views/xbar_top_$(mode).sdc)

.PHONY: handoff activity-toggles activity-toggle-rejects

# The hand-off never rebuilds a layout, so it asks only that the files exist.
# As prerequisites the flows' rules would rebuild any stage whose key differs,
# a thread count given to make signoff included, and sign-off would no longer
# have judged the result. The SDC rules name the final files by relative
# paths, which the flows' rules do not match, so they run in a make of their
# own. The sign-off outputs (SPEF, activity) and the IR maps are not rebuilt
# here either, and the collector refuses them when they are missing or when
# sign-off judged another layout.
handoff:
	@for file in $(TILE_FINAL_FILES) $(TILE_VIEW_FILES) $(TOP_FINAL_FILES) $(TOP_VIEW_FILES); do \
	  test -s $$file || { echo "FAILED: $$file is missing; run make signoff first"; exit 1; }; done
	$(MAKE) --no-print-directory -C $(HANDOFF_ROOT) xbar_tile-sdc top-sdc
	@for file in $(HANDOFF_SDCS); do \
	  test -s $$file || { echo "FAILED: $$file is missing after make xbar_tile-sdc top-sdc"; exit 1; }; done
	cd $(HANDOFF_ROOT) && python3 scripts/handoff_manifest.py --out $(HANDOFF_OUT) --caller "make handoff"

# Toggle rate of the link flit bits in the activity of sign-off's power check
activity-toggles:
	@mkdir -p $(HANDOFF_ROOT)/build/checks/activity_toggle
	@status=0; cd $(HANDOFF_ROOT) && for level in $(HANDOFF_LEVELS); do \
	  log=build/checks/activity_toggle/$$level.log; \
	  python3 scripts/activity_toggle.py build/signoff/$$level/activity/activity.tcl --level $$level \
	    --run-log build/signoff/$$level/activity/run.log --report build/checks/activity_toggle/$$level.tsv \
	    > $$log 2>&1 || status=1; \
	  grep -v " bits, " $$log; done; exit $$status

# The check must refuse a slow bit and a cut file
activity-toggle-rejects:
	@mkdir -p $(HANDOFF_ROOT)/build/checks/activity_toggle
	@cd $(HANDOFF_ROOT) && for case in slow_bit:1:"FAIL: 1 of 528" unparsed:2:"unparsed line"; do \
	  name=$${case%%:*}; rest=$${case#*:}; expected=$${rest%%:*}; message=$${rest#*:}; \
	  log=build/checks/activity_toggle/rejected_$$name.log; \
	  python3 scripts/activity_toggle.py tests/cases/activity_toggle_$$name.tcl --level xbar_tile > $$log 2>&1; \
	  status=$$?; tail -1 $$log; \
	  if [ $$status -eq $$expected ] && grep -q "$$message" $$log; then echo "PASS: the check refused $$name"; \
	  else echo "FAIL: the check took $$name (exit $$status)"; exit 1; fi; done
