# Tool commands of the project's own checks

XBAR_CHECKS_TOOLS := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
CHECK_THREADS ?= 4

# Scan shift runs in Poppy's four states, so that an unknown value reaches the
# testbench as X
CHECK_SIMULATOR ?= $(XBAR_CHECKS_TOOLS)/xbar_checks_sim.sh

# A tile's clock skew is timed in laypnr, from its DEF and SPEF. Timing across
# the hierarchy is not: laypnr's read_spef -path dropped the part of a flat
# tile name before the divider and summed pins of different copies, so those
# checks run in OpenSTA (CHECK_STA in scripts/checks.mk).
#   [WARNING STA-3280] .../xbar_tile/final/xbar_tile.spef: several entries for _10926_ are summed.
CHECK_LAYOUT_TIMER ?= laypnr -no_splash -exit -threads $(CHECK_THREADS)
