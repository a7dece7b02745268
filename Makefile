# dubhe_sar build and check entry points
SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP := dubhe_sar
CONFIG := signoff/$(TOP).toml
BUILD := build
THREADS ?= 4

-include tools/tools.mk
-include flow/flow.mk

.PHONY: help test lock bench mutants model signoff-early ci

help:
	@echo "make test      checks run in CI: lock, design, bench, mutants, flow to placement, equivalence, early sign-off, floorplan check"
	@echo "make bench     the testbench runs through the sign-off command"
	@echo "make model     protocol models (not in CI)"
	@echo "make place     synthesis, floorplan, placement"
	@echo "make signoff   the whole flow to GDS and the full sign-off"

lock:
	signoff lock

bench:
	signoff run $(CONFIG) --only lock,design,bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants

model:
	$(MAKE) -C models

test: mutants
