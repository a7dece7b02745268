# dubhe_sar build and check entry points
SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP := dubhe_sar
CONFIG := signoff/$(TOP).toml
BUILD := build
THREADS ?= 8

include flow/content.mk
-include tools/tools.mk
-include flow/flow.mk
-include scripts/scan_sim.mk
-include scripts/xcheck.mk
-include flow/views.mk
-include tools/tx_rate.mk

.PHONY: help test test-function test-flow lock bench mutants model images signoff signoff-record

help:
	@echo "make test      checks run in CI: four-state check, full-rate cases and their faults, lock, design, bench, mutants, flow to placement, equivalence, early sign-off, floorplan check"
	@echo "make bench     the testbench runs through the sign-off command"
	@echo "make model     protocol models (not in CI)"
	@echo "make place     synthesis, floorplan, placement"
	@echo "make signoff   the whole flow to GDS and the full sign-off"
	@echo "make xcheck    four-state reset check of the RTL (xcheck-netlist: of the routed netlist)"
	@echo "make scan-sim  scan shift through every chain of the routed netlist"
	@echo "make views     abstract, timing models, netlists, parasitics and constraints for the top, with their checks"
	@echo "make tx-rate   full-rate transmit cases in the simulator at CACHE_ENTRIES 8 and 20, seeds 1 to 3 (TX_RATE_ARGS=+tx_rate_cases=NAME,NAME runs only those)"
	@echo "make tx-rate-faults  each patch of tb/faults must make the full-rate cases fail (CACHE_ENTRIES 8, seed 1)"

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

test-function: xcheck tx-rate tx-rate-faults
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function

test-flow: place check-floorplan equiv signoff-early

# The whole flow to GDS, the views and their checks, the layout against releases/sha256sums, the sign-off at
# the release bars in both modes at every corner, then the project's own checks on the layout. Each step runs
# even when an earlier one fails, and the target fails if any did. Four jobs keep the sign-off within the
# machine's memory (runs/eco-006).
SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)
SIGNOFF_STAGES := gds views-build views-check
SIGNOFF_JOBS ?= 4
signoff: $(SIGNOFF_STAGES)
	status=0; start=$$(date +%s); \
	$(MAKE) release-check || status=1; \
	signoff run $(CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) --release || status=1; \
	echo "signoff: the sign-off took $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	$(MAKE) -k clock-report SPEF_DIR=$(abspath $(SIGNOFF_OUT))/parasitics || status=1; \
	$(MAKE) utilization || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) xcheck xcheck-netlist || status=1; \
	echo "signoff: $$(( ($$(date +%s) - start) / 60 )) minutes after the layout"; \
	exit $$status

# The release run compares its figures with runs/signoff.csv, which a run of its own writes after a change
# that moves them; commit the file afterwards.
signoff-record: $(SIGNOFF_STAGES)
	signoff run $(CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/record-$(TOP) --record

# checksums of the released layouts: release-sums writes them after a release (commit the file), and
# release-check fails on a rebuilt layout that differs
.PHONY: release-sums release-check
release-sums:
	$(PYTHON) scripts/release_sums.py write releases/sha256sums $(BUILD)

release-check:
	$(PYTHON) scripts/release_sums.py check releases/sha256sums $(BUILD)

# small pictures for the documents and run records, made from the flow's own pictures; RUN names the
# record (make images RUN=route-008)
RUN ?= latest
images:
	mkdir -p doc/images
	for picture in routed_all routed_clock congestion; do \
	    test -f $(BUILD)/$(TOP)/$$picture.png || { echo "missing $(BUILD)/$(TOP)/$$picture.png"; exit 1; }; \
	done
	convert $(BUILD)/$(TOP)/routed_all.png -resize 30% -colors 32 doc/images/$(RUN).png
	convert $(BUILD)/$(TOP)/routed_clock.png -resize 30% -colors 32 doc/images/clock-$(RUN:route-%=%).png
	convert $(BUILD)/$(TOP)/congestion.png -resize 30% -colors 32 doc/images/congestion-$(RUN:route-%=%).png
