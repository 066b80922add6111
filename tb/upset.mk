# Upset testbench and four-state reset simulation

UPSET_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
UPSET_BUILD := $(UPSET_ROOT)/build/upset
UPSET_CASES := $(UPSET_ROOT)/tests/cases/upset_cases.txt
UPSET_SEED ?= 1
SIMULATE ?= $(UPSET_ROOT)/tools/xbar_sim.sh

# The package goes first, then every other RTL file and the kit cell models.
UPSET_RTL = $(UPSET_ROOT)/rtl/xbar_pkg.sv $(filter-out %/xbar_pkg.sv,$(sort $(wildcard $(UPSET_ROOT)/rtl/*.sv)))
UPSET_CELLS = $(sort $(wildcard $(UPSET_ROOT)/tb/cells/*.v))
UPSET_BENCH_tile = $(UPSET_ROOT)/tb/xbar_upset_tb.sv
UPSET_BENCH_top = $(UPSET_ROOT)/tb/xbar_upset_top_tb.sv
UPSET_BENCH_fabric = $(UPSET_ROOT)/tb/xbar_ref_model.sv $(UPSET_ROOT)/tb/xbar_tb_link.sv $(UPSET_ROOT)/tb/xbar_upset_fabric_tb.sv
UPSET_TOP_tile = xbar_upset_tb
UPSET_TOP_top = xbar_upset_top_tb
UPSET_TOP_fabric = xbar_upset_fabric_tb
UPSET_LEVELS = tile top fabric

.PHONY: upset xstate upset-lists upset-verilator

upset-lists:
	@mkdir -p $(UPSET_BUILD)
	@printf '%s\n' $(UPSET_RTL) $(UPSET_CELLS) $(UPSET_BENCH_tile) > $(UPSET_BUILD)/tile.f
	@printf '%s\n' $(UPSET_RTL) $(UPSET_CELLS) $(UPSET_BENCH_top) > $(UPSET_BUILD)/top.f
	@printf '%s\n' $(UPSET_RTL) $(UPSET_CELLS) $(UPSET_BENCH_fabric) > $(UPSET_BUILD)/fabric.f
	@printf '%s\n' $(UPSET_RTL) $(UPSET_CELLS) $(UPSET_ROOT)/tb/xbar_xstate_tb.sv > $(UPSET_BUILD)/xstate.f

# Run every case in the list. A case passes only if the simulator exits 0 and
# the bench printed its pass line.
upset: upset-lists
	@passed=0; failed=0; started=$$(date +%s%3N); \
	while read -r name level; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  case "$$level" in tile) top=$(UPSET_TOP_tile) ;; top) top=$(UPSET_TOP_top) ;; fabric) top=$(UPSET_TOP_fabric) ;; *) top= ;; esac; \
	  log=$(UPSET_BUILD)/$$name.log; case_start=$$(date +%s%3N); \
	  if [ -z "$$top" ]; then \
	    echo "unknown level '$$level'" > $$log; status=1; \
	  else \
	    $(SIMULATE) $(UPSET_BUILD)/$$level.f $$top $(UPSET_SEED) +test=$$name > $$log 2>&1; status=$$?; \
	  fi; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log; then \
	    passed=$$((passed + 1)); verdict=pass; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  printf 'upset: %-4s %-24s %-6s %6d ms\n' $$verdict $$name $$level $$(( $$(date +%s%3N) - case_start )); \
	  if [ $$verdict = FAIL ]; then grep -m 5 -E "BENCH FAIL|error" $$log | sed 's/^/    /'; fi; \
	done < $(UPSET_CASES); \
	echo "upset: $$(( $$(date +%s%3N) - started )) ms in all, logs in $(UPSET_BUILD)"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# Four-state run of each level from unknown state through its resets
xstate: upset-lists
	@passed=0; failed=0; \
	for level in tile top; do \
	  log=$(UPSET_BUILD)/xstate_$$level.log; \
	  if [ $$level = top ]; then parameter=TOP_LEVEL=1; else parameter=TOP_LEVEL=0; fi; \
	  $(SIMULATE) $(UPSET_BUILD)/xstate.f xbar_xstate_tb $(UPSET_SEED) $$parameter > $$log 2>&1; status=$$?; \
	  grep -E "^xstate" $$log | sed 's/^/  /'; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log; then \
	    passed=$$((passed + 1)); echo "xstate: pass $$level"; \
	  else \
	    failed=$$((failed + 1)); echo "xstate: FAIL $$level, see $$log"; \
	    grep -m 5 -E "BENCH FAIL|error" $$log | sed 's/^/    /'; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The same cases built by Verilator, in which sign-off runs the benches
UPSET_VERILATOR_FLAGS = --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

upset-verilator: upset-lists
	@for level in $(UPSET_LEVELS); do \
	  echo "upset-verilator: building the $$level bench"; \
	  case "$$level" in tile) top=$(UPSET_TOP_tile) ;; top) top=$(UPSET_TOP_top) ;; fabric) top=$(UPSET_TOP_fabric) ;; *) top=none ;; esac; \
	  rm -rf $(UPSET_BUILD)/verilator_$$level; \
	  verilator $(UPSET_VERILATOR_FLAGS) --top-module $$top --Mdir $(UPSET_BUILD)/verilator_$$level \
	    -f $(UPSET_BUILD)/$$level.f > $(UPSET_BUILD)/verilator_$$level.log 2>&1 \
	    || { echo "upset-verilator: build of the $$level bench failed, see $(UPSET_BUILD)/verilator_$$level.log"; exit 1; }; \
	done
	@passed=0; failed=0; \
	while read -r name level; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  case "$$level" in tile) top=$(UPSET_TOP_tile) ;; top) top=$(UPSET_TOP_top) ;; fabric) top=$(UPSET_TOP_fabric) ;; *) top=none ;; esac; \
	  log=$(UPSET_BUILD)/verilator_$$name.log; \
	  $(UPSET_BUILD)/verilator_$$level/V$$top +test=$$name > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log; then \
	    passed=$$((passed + 1)); verdict=pass; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  printf 'upset-verilator: %-4s %-24s %s\n' $$verdict $$name $$level; \
	done < $(UPSET_CASES); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
