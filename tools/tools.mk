# Tool commands

ifndef TOOLS_MK
TOOLS_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
TOOLS_DIR := $(patsubst %/,%,$(dir $(TOOLS_MK)))

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
POPPY ?= poppy

# Synthesis of the tile; the script reads SYNTH_TOP, SYNTH_SOURCES, SYNTH_SDC and SYNTH_OUT
SYNTHESIZE_TILE = $(GATESYN) $(TOOLS_DIR)/xbar_tile_synth.tcl

# Layout steps run the flow's Tcl in the place-and-route tool
LAYOUT_TOOL = $(LAYPNR)

# Settings and steps of the place-and-route tool that the tile's layout hooks source
TILE_CLOCK_SETTINGS = $(TOOLS_DIR)/xbar_tile_clock.tcl
TILE_ROUTED_REPAIR = $(TOOLS_DIR)/xbar_tile_routed_repair.tcl

# Equivalence of a layout netlist with the RTL: TOP FOLDER NETLIST SYNTH_FOLDER RTL_FOLDER SOURCES..
PROVE_EQUAL = $(TOOLS_DIR)/eqcheck.sh

# Registers whose next state differs between two netlists: TOP FOLDER RELEASE PATCHED OUT
ECO_CHANGED_REGISTERS = $(TOOLS_DIR)/eco_changed_registers.sh

# Versions, for the keys of the stages that each tool runs
SYNTHESIS_VERSION = $(shell $(GATESYN) --version 2>&1)
LAYOUT_VERSION = $(shell $(LAYPNR) -version 2>&1)
EQUIVALENCE_VERSION = $(shell $(EQCHECK) --version 2>&1)
TOOL_VERSIONS = { $(GATESYN) --version; $(LAYPNR) -version; $(EQCHECK) --version; $(POPPY) --version; } 2>&1

# Name of the tile's equivalence check in the continuous integration script
.PHONY: tile-eqcheck
tile-eqcheck: xbar_tile-equivalence
endif
