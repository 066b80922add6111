# Sarmiento-XBAR build

SHELL := /bin/bash
.DEFAULT_GOAL := help

-include tools/tools.mk
-include flow/xbar_tile.mk
-include flow/xbar_top.mk
-include model/model.mk
-include tb/upset.mk

.PHONY: help ci signoff lock

help:
	@echo "make ci        checks run on every landing"
	@echo "make model     protocol models (outside CI)"
	@echo "make signoff   every level from a clean checkout to GDS and sign-off"

ci:
	bash scripts/ci.sh

lock:
	signoff lock
