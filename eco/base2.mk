# Base 2.0: a new base of both levels with spare cells, from release 1.4's RTL

BASE2_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BASE2_BUILD := $(BASE2_ROOT)/build/base2
BASE2_TREE := $(BASE2_BUILD)/tree
BASE2_STAGE := $(BASE2_BUILD)/stage
BASE2_PATCHES := $(BASE2_ROOT)/eco/eco1_rtl.patch $(BASE2_ROOT)/eco/eco1_tb.patch \
  $(BASE2_ROOT)/eco/base2_rtl.patch $(BASE2_ROOT)/eco/base2_tb.patch \
  $(BASE2_ROOT)/eco/repair_rtl.patch $(BASE2_ROOT)/eco/repair_tb.patch

.PHONY: base2-tree

# A copy of the checkout in which the RTL and the testbench carry ECO 1, the
# revision patch and the repair patch. The flow runs in it unchanged, with the spare stages
# switched on, so that rtl/ and tb/ here still rebuild the earlier releases.
# Files are copied only where their content differs, and the stages' keys
# follow content, so a refresh reruns only what changed.
base2-tree:
	@mkdir -p $(BASE2_TREE)
	@cd $(BASE2_ROOT) && git ls-files -co --exclude-standard | grep -v -E '^(rtl|tb)/' > $(BASE2_BUILD)/files.txt
	@test -s $(BASE2_BUILD)/files.txt || { echo "FAILED: no files listed in $(BASE2_ROOT)"; exit 1; }
	@cd $(BASE2_ROOT) && rsync -a --checksum --files-from=$(BASE2_BUILD)/files.txt ./ $(BASE2_TREE)/
	@cd $(BASE2_TREE) && find . -path ./build -prune -o -path ./rtl -prune -o -path ./tb -prune -o -type f -print \
	  | sed 's|^\./||' | sort > $(BASE2_BUILD)/tree_files.txt
	@sort $(BASE2_BUILD)/files.txt | comm -23 $(BASE2_BUILD)/tree_files.txt - | sed 's|^|$(BASE2_TREE)/|' | xargs -r rm -f
	@rm -rf $(BASE2_STAGE) && mkdir -p $(BASE2_STAGE)
	@cp -r $(BASE2_ROOT)/rtl $(BASE2_ROOT)/tb $(BASE2_STAGE)/
	@for patch in $(BASE2_PATCHES); do \
	  test -s $$patch || { echo "FAILED: $$patch is missing or empty"; exit 1; }; \
	  patch -s -d $(BASE2_STAGE) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "FAILED: $$patch does not apply"; exit 1; }; \
	done
	@rsync -a --checksum --delete $(BASE2_STAGE)/rtl/ $(BASE2_TREE)/rtl/
	@rsync -a --checksum --delete $(BASE2_STAGE)/tb/ $(BASE2_TREE)/tb/
	@mkdir -p $(BASE2_TREE)/build
	@echo "base 2.0 tree: $$(wc -l < $(BASE2_BUILD)/files.txt) files and the patched rtl/ and tb/ in $(BASE2_TREE)"

# Simulator runs of the revision tests and the four-state reset run, on the
# tree's RTL and testbench. The onset tests need the clock gate probes, as in
# ECO 1's runs.
BASE2_SIMULATE := $(BASE2_ROOT)/tools/xbar_sim.sh
BASE2_RUNS := $(BASE2_BUILD)/runs
BASE2_TESTS := tile:mismatch_clear tile:mismatch_onset top:mismatch_clear top:mismatch_onset \
  tile:ring_reset_answer top:ring_reset_answer
BASE2_RELEASE14_TESTS := tile:mismatch_clear top:mismatch_clear
BASE2_RELEASE20_TESTS := tile:ring_reset_answer top:ring_reset_answer
BASE2_RELEASE20 := $(BASE2_BUILD)/release20

.PHONY: base2-tests base2-tests-release14 base2-tests-release20 base2-xstate

# Write a file list for each level, on the tree's RTL or on another RTL
# folder, with the tree's testbench and cell models: $(call base2_lists,FOLDER,RTL_FOLDER)
define base2_lists
mkdir -p $(1); \
for level in tile top; do \
  { echo $(2)/xbar_pkg.sv; ls $(2)/*.sv | grep -v '/xbar_pkg\.sv$$'; ls $(BASE2_TREE)/tb/cells/*.v; \
    for file in xbar_ref_model xbar_tb_link xbar_tb_gates xbar_tb_probes xbar_$${level}_tb; do \
      echo $(BASE2_TREE)/tb/$$file.sv; done; } > $(1)/$$level.f; \
done
endef

# Run the tests of a list: $(call base2_run,FOLDER,TESTS), which leaves
# passed and failed counts in FOLDER/verdicts
define base2_run
: > $(1)/verdicts; \
for entry in $(2); do \
  level=$${entry%%:*}; test=$${entry#*:}; log=$(1)/$$level-$$test.log; \
  $(BASE2_SIMULATE) $(1)/$$level.f xbar_$${level}_tb 1 +test=$$test > $$log 2>&1; status=$$?; \
  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
    verdict=pass; else verdict=fail; fi; \
  echo "$$level $$test $$verdict" >> $(1)/verdicts; \
  printf 'base2: %-4s %-14s %s (exit %d), log %s\n' $$level $$test $$verdict $$status $$log; \
done
endef

# The tests on the tree, where every run must pass
base2-tests: base2-tree
	@rm -rf $(BASE2_RUNS)/base2
	@$(call base2_lists,$(BASE2_RUNS)/base2,$(BASE2_TREE)/rtl)
	@$(call base2_run,$(BASE2_RUNS)/base2,$(BASE2_TESTS))
	@grep -h "TILE_INFO" $(BASE2_RUNS)/base2/*-mismatch_clear.log | sed 's/^/    /'
	@failed=$$(grep -c ' fail$$' $(BASE2_RUNS)/base2/verdicts); \
	echo "$$(grep -c ' pass$$' $(BASE2_RUNS)/base2/verdicts) passed, $$failed failed"; [ $$failed -eq 0 ]

# The clear test on release 1.4's RTL, which reads revision 1. Every run must
# fail, and only on the revision in TILE_INFO.
base2-tests-release14: base2-tree eco1-sources
	@rm -rf $(BASE2_RUNS)/release14
	@$(call base2_lists,$(BASE2_RUNS)/release14,$(ECO1_SRC)/rtl)
	@$(call base2_run,$(BASE2_RUNS)/release14,$(BASE2_RELEASE14_TESTS))
	@for log in $(BASE2_RUNS)/release14/*.log; do \
	  echo "$$(basename $$log .log):"; grep "BENCH FAIL" $$log | sed 's/^/    /'; done
	@passed=$$(grep -c ' pass$$' $(BASE2_RUNS)/release14/verdicts); \
	missing=$$(for log in $(BASE2_RUNS)/release14/*.log; do \
	  grep -q "BENCH FAIL .*TILE_INFO.* with revision 1 in bits 15:12, expected .* with revision 2" $$log || echo $$log; done); \
	other=$$(grep -h "^BENCH FAIL .* edge " $(BASE2_RUNS)/release14/*.log | grep -v -c "TILE_INFO"); \
	if [ $$passed -eq 0 ] && [ -z "$$missing" ] && [ $$other -eq 0 ]; then \
	  echo "PASS: every test failed on release 1.4's RTL, on the revision alone"; \
	else echo "FAIL: $$passed passed, without the revision's fail line: $$missing, other fail lines: $$other"; exit 1; fi

# The ring reset tests on release 2.0's RTL, without the repair patch, where
# a ring reset one ring cycle after the take answers with cleared data. Every
# run must fail, and only on an access answered done.
base2-tests-release20: base2-tree
	@rm -rf $(BASE2_RELEASE20) $(BASE2_RUNS)/release20 && mkdir -p $(BASE2_RELEASE20)
	@cp -r $(BASE2_ROOT)/rtl $(BASE2_RELEASE20)/
	@for patch in eco1_rtl base2_rtl; do \
	  patch -s -d $(BASE2_RELEASE20) -p1 --forward --no-backup-if-mismatch --reject-file=- < $(BASE2_ROOT)/eco/$$patch.patch \
	    || { echo "FAILED: eco/$$patch.patch does not apply"; exit 1; }; \
	done
	@$(call base2_lists,$(BASE2_RUNS)/release20,$(BASE2_RELEASE20)/rtl)
	@$(call base2_run,$(BASE2_RUNS)/release20,$(BASE2_RELEASE20_TESTS))
	@for log in $(BASE2_RUNS)/release20/*.log; do \
	  echo "$$(basename $$log .log):"; grep "BENCH FAIL" $$log | head -3 | sed 's/^/    /'; done
	@passed=$$(grep -c ' pass$$' $(BASE2_RUNS)/release20/verdicts); \
	missing=$$(for log in $(BASE2_RUNS)/release20/*.log; do \
	  grep -q "^BENCH FAIL .* after the \(take\|request\): answered done" $$log || echo $$log; done); \
	other=$$(grep -h "^BENCH FAIL .* edge " $(BASE2_RUNS)/release20/*.log | grep -v -c ": answered done"); \
	if [ $$passed -eq 0 ] && [ -z "$$missing" ] && [ $$other -eq 0 ]; then \
	  echo "PASS: every test failed on release 2.0's RTL, on accesses answered done alone"; \
	else echo "FAIL: $$passed passed, without an answered-done fail line: $$missing, other fail lines: $$other"; exit 1; fi

# Four-state reset run of both levels, by the upset rules of the tree's
# testbench, which find their root from their own place
base2-xstate: base2-tree
	@$(MAKE) --no-print-directory -f $(BASE2_TREE)/tb/upset.mk xstate SIMULATE=$(BASE2_SIMULATE)
