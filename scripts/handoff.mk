# Hand-off files of both levels

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Release 2.1 ships base 2.0's tile and trimmed top, with their spare lists,
# from the base's tree of levels (make base2-layouts)
HANDOFF_RELEASE ?= 2.1
HANDOFF_CALLER ?= make handoff

HANDOFF_BUILD_2.1 := build/base2/layouts
HANDOFF_RUNS_2.1 := xbar_tile=xbar_tile_base2 xbar_top=xbar_top_base2
HANDOFF_OUT_2.1 := build/handoff

HANDOFF_BUILD = $(HANDOFF_BUILD_$(HANDOFF_RELEASE))
HANDOFF_RUNS = $(HANDOFF_RUNS_$(HANDOFF_RELEASE))
HANDOFF_OUT = $(HANDOFF_OUT_$(HANDOFF_RELEASE))
handoff_release_check = test -n "$(HANDOFF_BUILD)" || { echo "FAILED: no release $(HANDOFF_RELEASE); HANDOFF_RELEASE is 2.1"; exit 1; }
handoff_collect = cd $(HANDOFF_ROOT) && python3 scripts/handoff_manifest.py --release $(HANDOFF_RELEASE) \
  --build $(HANDOFF_BUILD) $(addprefix --run ,$(HANDOFF_RUNS))

.PHONY: handoff activity-toggles activity-toggle-rejects

# The hand-off never rebuilds a layout, so it asks only that the files exist.
# As prerequisites the flows' rules would rebuild any stage whose key differs,
# a thread count given to make signoff included, and sign-off would no longer
# have judged the result. The collector first checks every source but the
# standalone constraints, so that a missing layout or sign-off stops the
# hand-off before they are written. The SDC rules name the final files by
# relative paths, which the flows' rules do not match, so they run in a make
# of their own. The sign-off outputs (SPEF, activity) and the IR maps are not
# rebuilt here either, and the collector refuses them when they are missing or
# when sign-off judged another layout. The spare lists are refused
# when they are older than their final DEF.
handoff:
	@$(handoff_release_check)
	$(handoff_collect) --check
	$(MAKE) --no-print-directory -C $(HANDOFF_ROOT) xbar_tile-sdc top-sdc CHECK_BUILD=$(HANDOFF_BUILD)
	$(handoff_collect) --out $(HANDOFF_OUT) --caller "$(HANDOFF_CALLER)"

# Toggle rate of the link flit bits in the activity of sign-off's power check,
# on the sign-off runs of HANDOFF_RELEASE
activity-toggles:
	@$(handoff_release_check)
	@mkdir -p $(HANDOFF_ROOT)/build/checks/activity_toggle
	@status=0; cd $(HANDOFF_ROOT) && for pair in $(HANDOFF_RUNS); do \
	  level=$${pair%%=*}; run=$${pair#*=}; log=build/checks/activity_toggle/$$run.log; \
	  test -s build/signoff/$$run/activity/activity.tcl || { status=1; \
	    echo "FAILED: build/signoff/$$run/activity/activity.tcl is missing, so sign-off run $$run of $$level has not finished"; continue; }; \
	  python3 scripts/activity_toggle.py build/signoff/$$run/activity/activity.tcl --level $$level \
	    --run-log build/signoff/$$run/activity/run.log --report build/checks/activity_toggle/$$run.tsv \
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
