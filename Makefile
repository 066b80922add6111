# Sarmiento-XBAR build

SHELL := /bin/bash
.DEFAULT_GOAL := help

# The flow scripts and the synthesis scripts read the flow's home from the
# environment, so a shell without it takes the installed one
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

-include tools/tools.mk
-include flow/xbar_tile.mk
-include flow/xbar_top.mk
-include model/model.mk
-include tb/upset.mk
-include scripts/checks.mk
-include scripts/handoff.mk
-include eco/eco1.mk
-include flow/eco1.mk
-include flow/trim.mk
-include eco/base2.mk
-include flow/base2.mk

.PHONY: help ci signoff signoff-1.4 signoff-1.3 signoff-1.2 lock views

help:
	@echo "make ci           checks run on every landing"
	@echo "make model        protocol models (outside CI)"
	@echo "make signoff      release 2.0: both levels of the spare base from a clean checkout to GDS, and sign-off"
	@echo "make signoff-1.4  release 1.4: release 1.2 with ECO 1 on the tile and the hold trim on the top, and sign-off"
	@echo "make signoff-1.3  release 1.3: release 1.2 with ECO 1 on the tile, and sign-off"
	@echo "make handoff      release 2.0: hand-off files of both levels, spare lists and manifest in build/handoff"
	@echo "make handoff-1.4  release 1.4: hand-off files of both levels and their manifest in build/handoff-1.4"

ci:
	bash scripts/ci.sh

lock:
	signoff lock

# Release 2.0: build the spare base of both levels from the patched tree, sign
# off each level, draw the IR maps and run the project's own checks
signoff:
	$(MAKE) --no-print-directory base2-layout
	$(MAKE) --no-print-directory base2-tile-signoff TILE_SIGNOFF_ARGS=--record
	$(MAKE) --no-print-directory base2-top-signoff TOP_SIGNOFF_ARGS=--record
	$(MAKE) --no-print-directory base2-ir-maps
	$(MAKE) --no-print-directory base2-own-checks

# Release 1.4: rebuild release 1.2's layouts from their sources, apply ECO 1
# to the tile and the hold trim to the top, and sign off what ships: the
# ECO'd tile, then the trimmed top around it
signoff-1.4:
	$(MAKE) --no-print-directory xbar_tile-layout
	@# let the tile's views age past the minute in which the top refuses them
	@sleep 61
	$(MAKE) --no-print-directory top-layout
	$(MAKE) --no-print-directory eco1-layout
	$(MAKE) --no-print-directory eco1-tile-signoff
	$(MAKE) --no-print-directory trim-layout
	$(MAKE) --no-print-directory trim-signoff
	$(MAKE) --no-print-directory trim-ir-maps
	$(MAKE) --no-print-directory trim-own-checks

# Release 1.3: release 1.2 with ECO 1 on the tile, and the released top
signoff-1.3:
	$(MAKE) --no-print-directory xbar_tile-layout
	@sleep 61
	$(MAKE) --no-print-directory top-layout
	$(MAKE) --no-print-directory eco1-layout
	$(MAKE) --no-print-directory eco1-tile-signoff
	$(MAKE) --no-print-directory eco1-top-signoff
	$(MAKE) --no-print-directory eco1-ir-maps
	$(MAKE) --no-print-directory eco1-own-checks

# Release 1.2 itself, as it was signed off
signoff-1.2:
	$(MAKE) --no-print-directory xbar_tile-layout
	$(MAKE) --no-print-directory xbar_tile-signoff
	$(MAKE) --no-print-directory top-layout
	$(MAKE) --no-print-directory top-signoff
	$(MAKE) --no-print-directory ir-maps
	$(MAKE) --no-print-directory own-checks

# Hand-off views of both levels
views: xbar_tile-views top-views
