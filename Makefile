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

.PHONY: help ci signoff lock views

help:
	@echo "make ci           checks run on every landing"
	@echo "make model        protocol models (outside CI)"
	@echo "make signoff      release 2.1: both levels of the spare base from a clean checkout to GDS, and sign-off"
	@echo "make handoff      release 2.1: hand-off files of both levels, spare lists and manifest in build/handoff"

ci:
	bash scripts/ci.sh

lock:
	signoff lock

# Release 2.1: build the spare base of both levels from the patched tree, sign
# off each level, draw the IR maps and run the project's own checks
signoff:
	$(MAKE) --no-print-directory base2-layout
	$(MAKE) --no-print-directory base2-tile-signoff TILE_SIGNOFF_ARGS=--record
	$(MAKE) --no-print-directory base2-top-signoff TOP_SIGNOFF_ARGS=--record
	$(MAKE) --no-print-directory base2-ir-maps
	$(MAKE) --no-print-directory base2-own-checks

# Hand-off views of both levels
views: xbar_tile-views top-views
