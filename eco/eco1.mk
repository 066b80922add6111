# ECO 1: a clear keeps a mismatch onset of its cycle, and TILE_INFO reads the
# design revision

ECO1_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO1_BUILD := $(ECO1_ROOT)/build/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := $(ECO1_ROOT)/eco/eco1_rtl.patch $(ECO1_ROOT)/eco/eco1_tb.patch

.PHONY: eco1-sources

# Patched copies of the RTL and the testbench. The released sources stay as
# they are, so that make still rebuilds release 1.2's databases from them.
$(ECO1_SRC)/patched: $(ECO1_PATCHES) $(wildcard $(ECO1_ROOT)/rtl/*.sv) $(wildcard $(ECO1_ROOT)/tb/*) \
  $(wildcard $(ECO1_ROOT)/tb/cells/*)
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r $(ECO1_ROOT)/rtl $(ECO1_ROOT)/tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  test -s $$patch || { echo "FAILED: $$patch is missing or empty"; exit 1; }; \
	  patch -d $(ECO1_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "FAILED: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

eco1-sources: $(ECO1_SRC)/patched

# Simulator runs of the ECO's tests, its four-state reset run and its upset
# cases, all on the patched copies. The onset tests need the clock gate probes,
# which sign-off's own bench may not hold.
ECO1_SIMULATE := $(ECO1_ROOT)/tools/xbar_sim.sh
ECO1_RUNS := $(ECO1_BUILD)/runs
ECO1_TESTS := tile:mismatch_clear tile:mismatch_onset top:mismatch_clear top:mismatch_onset

.PHONY: eco1-tests eco1-tests-release12 eco1-xstate eco1-upset

# Write a file list for each level, on the patched RTL or on release 1.2's
# (rtl/), with the patched testbench: $(call eco1_lists,FOLDER,RTL_FOLDER)
define eco1_lists
mkdir -p $(1); \
for level in tile top; do \
  { echo $(2)/xbar_pkg.sv; ls $(2)/*.sv | grep -v '/xbar_pkg\.sv$$'; ls $(ECO1_SRC)/tb/cells/*.v; \
    for file in xbar_ref_model xbar_tb_link xbar_tb_gates xbar_tb_probes xbar_$${level}_tb; do \
      echo $(ECO1_SRC)/tb/$$file.sv; done; } > $(1)/$$level.f; \
done
endef

# Run every test of ECO1_TESTS: $(call eco1_run,FOLDER), which leaves
# passed and failed counts in FOLDER/verdicts
define eco1_run
: > $(1)/verdicts; \
for entry in $(ECO1_TESTS); do \
  level=$${entry%%:*}; test=$${entry#*:}; log=$(1)/$$level-$$test.log; \
  $(ECO1_SIMULATE) $(1)/$$level.f xbar_$${level}_tb 1 +test=$$test > $$log 2>&1; status=$$?; \
  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
    verdict=pass; else verdict=fail; fi; \
  echo "$$level $$test $$verdict" >> $(1)/verdicts; \
  printf 'eco1: %-4s %-14s %s (exit %d), log %s\n' $$level $$test $$verdict $$status $$log; \
done
endef

# The tests on the patched RTL, where every run must pass
eco1-tests: eco1-sources
	@rm -rf $(ECO1_RUNS)/eco1
	@$(call eco1_lists,$(ECO1_RUNS)/eco1,$(ECO1_SRC)/rtl)
	@$(call eco1_run,$(ECO1_RUNS)/eco1)
	@failed=$$(grep -c ' fail$$' $(ECO1_RUNS)/eco1/verdicts); \
	echo "$$(grep -c ' pass$$' $(ECO1_RUNS)/eco1/verdicts) passed, $$failed failed"; [ $$failed -eq 0 ]

# The same tests on release 1.2's RTL, where every run must fail with its
# message, since the clear won there and TILE_INFO read no revision
eco1-tests-release12: eco1-sources
	@rm -rf $(ECO1_RUNS)/release12
	@$(call eco1_lists,$(ECO1_RUNS)/release12,$(ECO1_ROOT)/rtl)
	@$(call eco1_run,$(ECO1_RUNS)/release12)
	@for log in $(ECO1_RUNS)/release12/*.log; do \
	  echo "$$(basename $$log .log):"; grep "BENCH FAIL" $$log | sed 's/^/    /'; done
	@passed=$$(grep -c ' pass$$' $(ECO1_RUNS)/release12/verdicts); \
	missing=$$(for log in $(ECO1_RUNS)/release12/*.log; do grep -q "BENCH FAIL" $$log || echo $$log; done); \
	if [ $$passed -eq 0 ] && [ -z "$$missing" ]; then echo "PASS: every test failed on release 1.2's RTL"; \
	else echo "FAIL: $$passed tests passed on release 1.2's RTL, without a fail line: $$missing"; exit 1; fi

# Four-state reset run of both levels on the patched RTL, by the upset rules
# of the patched copy, which find their root from their own place
eco1-xstate: eco1-sources
	@$(MAKE) --no-print-directory -f $(ECO1_SRC)/tb/upset.mk xstate SIMULATE=$(ECO1_SIMULATE)

# Upset cases on the patched RTL, with a copy of the case list
eco1-upset: eco1-sources
	@mkdir -p $(ECO1_SRC)/tests/cases
	@cp $(ECO1_ROOT)/tests/cases/upset_cases.txt $(ECO1_SRC)/tests/cases/
	@$(MAKE) --no-print-directory -f $(ECO1_SRC)/tb/upset.mk upset SIMULATE=$(ECO1_SIMULATE)

# Gate-level run of the tile's onset test on a routed netlist, with the kit's
# cell models and the clock gate probes. The netlist is read where it lies, so
# that make never rebuilds a layout for this run, and release 1.2's netlist
# can be named instead (ECO1_GATE_NETLIST, ECO1_GATE_RUN).
ECO1_GATE_NETLIST ?= $(ECO1_TILE_FINAL)/xbar_tile.v
ECO1_GATE_RUN ?= $(ECO1_RUNS)/gate_onset
ECO1_GATE_SIMULATE := $(ECO1_ROOT)/tools/xbar_gate_sim.sh
ECO1_KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

.PHONY: eco1-gate-onset

# The kit has Verilog models of its RVT cells only. Every L or SL cell of the
# netlist gets a wrapper of its own name around the RVT model of the same
# logic, so the probes still bind into ICGx2_ASAP7_75t_L and force its ENA.
define ECO1_WRAPPERS_AWK
BEGIN {
  while ((getline name < wanted) > 0) {
    base = name
    sub(/_S?L$$/, "", base)
    need[base] = need[base] " " name
  }
}
/^module [A-Za-z0-9]+_ASAP7_75t_R / {
  model = $$2
  base = model
  sub(/_R$$/, "", base)
  if (!(base in need))
    next
  ports = $$0
  sub(/^module [^ ]+ */, "", ports)
  gsub(/[ ();]/, "", ports)
  declarations = ""
  while ((getline line) > 0 && line ~ /^[ \t]*(input|output)/) {
    sub(/^[ \t]*/, "", line)
    declarations = declarations "  " line "\n"
  }
  count = split(ports, port, ",")
  connections = ""
  for (i = 1; i <= count; i++)
    connections = connections (i > 1 ? ", " : "") "." port[i] "(" port[i] ")"
  count = split(need[base], names, " ")
  for (i = 1; i <= count; i++) {
    printf "module %s (%s);\n%s  %s inner (%s);\nendmodule\n\n", names[i], ports, declarations, model, connections
    made[names[i]] = 1
  }
}
END {
  for (base in need) {
    count = split(need[base], names, " ")
    for (i = 1; i <= count; i++)
      if (!(names[i] in made)) {
        print "eco1: no kit model for " names[i] > "/dev/stderr"
        missing = 1
      }
  }
  exit missing
}
endef
export ECO1_WRAPPERS_AWK

eco1-gate-onset: eco1-sources
	@rm -rf $(ECO1_GATE_RUN) && mkdir -p $(ECO1_GATE_RUN)
	@echo "eco1: netlist $(ECO1_GATE_NETLIST)"
	@grep -q '^module xbar_tile ' $(ECO1_GATE_NETLIST) 2>/dev/null \
	  || { echo "FAIL: $(ECO1_GATE_NETLIST) holds no module xbar_tile"; exit 1; }
	@[ $(words $(ECO1_KIT_MODELS)) -eq 5 ] \
	  || { echo "FAIL: expected 5 RVT model files under $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }

# wrap the L and SL cells
	@grep -ohE '^ *[A-Za-z0-9]+_ASAP7_75t_S?L ' $(ECO1_GATE_NETLIST) | tr -d ' ' | sort -u > $(ECO1_GATE_RUN)/cells.txt
	@awk -v wanted=$(ECO1_GATE_RUN)/cells.txt "$$ECO1_WRAPPERS_AWK" $(ECO1_KIT_MODELS) > $(ECO1_GATE_RUN)/thresholds.v \
	  || { echo "FAIL: cell models"; exit 1; }
	@echo "eco1: $$(grep -c '^module' $(ECO1_GATE_RUN)/thresholds.v) L and SL cells wrapped around the kit's RVT models"

# List the sources. The kit models go last, since their timescale of 1ns/10ps
# would otherwise reach the testbench and round its 0.909 ns core period.
	@{ echo $(ECO1_GATE_RUN)/thresholds.v; echo $(ECO1_GATE_NETLIST); \
	  for file in xbar_ref_model xbar_tb_link xbar_tb_gates xbar_tb_probes xbar_tile_tb; do \
	    echo $(ECO1_SRC)/tb/$$file.sv; done; \
	  printf '%s\n' $(ECO1_KIT_MODELS); } > $(ECO1_GATE_RUN)/tile.f

# run the test and judge its log
	@log=$(ECO1_GATE_RUN)/tile-mismatch_onset.log; \
	echo "eco1: simulating mismatch_onset, log $$log"; \
	start=$$(date +%s); \
	$(ECO1_GATE_SIMULATE) $(ECO1_GATE_RUN)/tile.f xbar_tile_tb 1 +test=mismatch_onset > $$log 2>&1; status=$$?; \
	echo "eco1: exit $$status after $$(( $$(date +%s) - start )) s, last note $$(grep -o '^\[[0-9.]* ns edge [0-9]*\]' $$log | tail -n 1)"; \
	grep "BENCH FAIL" $$log | sed 's/^/    /'; \
	if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	  echo "PASS: mismatch_onset on $(ECO1_GATE_NETLIST)"; \
	else echo "FAIL: mismatch_onset on $(ECO1_GATE_NETLIST)"; exit 1; fi
