# Spine top tool commands

# The shared tool variables, where tools.mk has not set them
ifndef TOOLS_DIR
TOOLS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
endif
GATESYN ?= gatesyn
LAYOUT_TOOL ?= $(shell command -v laypnr)

# Synthesis of the top with the tile as a macro; the script reads SYNTH_TOP,
# SYNTH_SOURCES, SYNTH_SDC, SYNTH_OUT, SYNTH_TILE_LIB and SYNTH_TILE_LEF
SYNTHESIZE_TOP = $(GATESYN) $(TOOLS_DIR)/xbar_top_synth.tcl

# Settings of the place-and-route tool's repair, from global placement on
TOP_REPAIR_SETTINGS = $(TOOLS_DIR)/xbar_top_repair.tcl
