# Base 2.0: a new base of both levels with spare cells, from release 1.4's RTL

BASE2_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BASE2_BUILD := $(BASE2_ROOT)/build/base2
BASE2_TREE := $(BASE2_BUILD)/tree
BASE2_STAGE := $(BASE2_BUILD)/stage
BASE2_PATCHES := $(BASE2_ROOT)/eco/eco1_rtl.patch $(BASE2_ROOT)/eco/eco1_tb.patch \
  $(BASE2_ROOT)/eco/base2_rtl.patch $(BASE2_ROOT)/eco/base2_tb.patch

.PHONY: base2-tree

# A copy of the checkout in which the RTL and the testbench carry ECO 1 and
# the revision patch. The flow runs in it unchanged, with the spare stages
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
