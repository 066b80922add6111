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
