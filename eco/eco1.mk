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
