# dubhe_sar build and check entry points
SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP := dubhe_sar
CONFIG := signoff/$(TOP).toml
BUILD := build
THREADS ?= 4

-include tools/tools.mk
-include flow/flow.mk
-include scripts/scan_sim.mk
-include scripts/xcheck.mk

.PHONY: help test test-function test-flow lock bench mutants model images signoff

help:
	@echo "make test      checks run in CI: lock, design, bench, mutants, flow to placement, equivalence, early sign-off, floorplan check"
	@echo "make bench     the testbench runs through the sign-off command"
	@echo "make model     protocol models (not in CI)"
	@echo "make place     synthesis, floorplan, placement"
	@echo "make signoff   the whole flow to GDS and the full sign-off"
	@echo "make xcheck    four-state reset check of the RTL (xcheck-netlist: of the routed netlist)"
	@echo "make scan-sim  scan shift through every chain of the routed netlist"

lock:
	signoff lock

bench:
	signoff run $(CONFIG) --only lock,design,bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

model:
	$(MAKE) -C models

# what CI runs: the function checks, then the flow through placement with its checks
test: test-function test-flow

test-function: xcheck
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function

test-flow: place check-floorplan equiv signoff-early

# the whole flow to GDS, the full sign-off and the project's own checks; each step runs even when
# an earlier one fails, and the target fails if any did
SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)
signoff: gds
	status=0; \
	signoff run $(CONFIG) -D build=$(BUILD) -j 8 --out $(SIGNOFF_OUT) --record || status=1; \
	$(MAKE) -k clock-report SPEF_DIR=$(abspath $(SIGNOFF_OUT))/parasitics || status=1; \
	$(MAKE) utilization || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) xcheck xcheck-netlist || status=1; \
	exit $$status

# small pictures for the documents, made from the flow's own pictures
images: $(BUILD)/$(TOP)/placed.png
	mkdir -p doc/images
	convert $(BUILD)/$(TOP)/placed.png -resize 30% -colors 32 doc/images/placed.png
