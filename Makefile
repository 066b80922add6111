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

.PHONY: help ci signoff lock views

help:
	@echo "make ci        checks run on every landing"
	@echo "make model     protocol models (outside CI)"
	@echo "make signoff   every level from a clean checkout to GDS and sign-off"
	@echo "make handoff   hand-off files of both levels and their manifest in build/handoff"

ci:
	bash scripts/ci.sh

lock:
	signoff lock

# Rebuild every level from the sources and sign it off, tile first
signoff:
	$(MAKE) --no-print-directory xbar_tile-layout
	$(MAKE) --no-print-directory xbar_tile-signoff
	$(MAKE) --no-print-directory top-layout
	$(MAKE) --no-print-directory top-signoff
	$(MAKE) --no-print-directory ir-maps
	$(MAKE) --no-print-directory own-checks

# Hand-off views of both levels
views: xbar_tile-views top-views
