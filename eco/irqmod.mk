# release 1.1: interrupt moderation as a functional ECO on the signed-off layout of release 1.0
# The frozen rules run again on the ECO's folder from a nested make, which sets IRQMOD_NESTED and so leaves the
# rules below out.
ifndef IRQMOD_NESTED

IRQMOD := $(TOP)_irqmod
IRQMOD_CONFIG := signoff/$(IRQMOD).toml
IRQMOD_OUT := $(abspath $(BUILD))/$(IRQMOD)
IRQMOD_SRC := $(BUILD)/$(IRQMOD)/src
IRQMOD_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

.PHONY: irqmod-src irqmod-synth irqmod-glue irqmod-bench

irqmod-src: $(IRQMOD_SRC)/design.json
irqmod-synth: $(IRQMOD_OUT)/synth/$(TOP).v
irqmod-glue: $(IRQMOD_OUT)/glue/irqmod_glue.v

# the frozen sources with the patches applied, and a design description that names the copy
$(IRQMOD_SRC)/design.json: design.json $(RTL_FILES) $(wildcard tb/*.sv) $(IRQMOD_PATCHES) eco/design_copy.py
	rm -rf $(IRQMOD_SRC)
	mkdir -p $(IRQMOD_SRC)
	cp -r rtl tb design.json $(IRQMOD_SRC)/
	for patch in $(IRQMOD_PATCHES); do patch -s -p1 -d $(IRQMOD_SRC) < $$patch || exit 1; done
	$(PYTHON) eco/design_copy.py $(IRQMOD_SRC)/design.json $(IRQMOD_SRC)

# the patched design, synthesized as the frozen one
IRQMOD_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(IRQMOD_SRC)/design.json'))['files']))" 2>/dev/null)
$(IRQMOD_OUT)/synth/$(TOP).v: $(IRQMOD_SRC)/design.json $(SRAM_LIB) $(SRAM_LEF) \
    $(call content,irqmod-synth,$(filter-out constraints/shift.sdc,$(SDC_FILES)) tools/synth.tcl $(IRQMOD_PATCHES),SYNTH_RUN CELL_LIB)
	mkdir -p $(dir $@)
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('$(IRQMOD_SRC)/design.json'))['files']))" > $(dir $@)files.f
	THREADS=$(THREADS) $(SYNTH_RUN) $(dir $@) $(dir $@)files.f constraints/func.sdc \
	    $(CELL_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB) -- $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
	    > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)
	grep -E "FLOW-04[0-9]|^area" $(dir $@)synth.log

# the new logic and its glue to the frozen netlist, synthesized with the same settings
$(IRQMOD_OUT)/glue/irqmod_glue.v: $(IRQMOD_SRC)/design.json \
    $(call content,irqmod-glue,eco/irqmod_glue.sv eco/irqmod_glue.sdc tools/synth_glue.tcl $(IRQMOD_PATCHES),SYNTH_GLUE_RUN CELL_LIB)
	mkdir -p $(dir $@)
	printf '%s\n' $(IRQMOD_SRC)/rtl/clock_gate.sv $(IRQMOD_SRC)/rtl/config_register.sv \
	    $(IRQMOD_SRC)/rtl/irq_moderation.sv eco/irqmod_glue.sv > $(dir $@)files.f
	THREADS=$(THREADS) $(SYNTH_GLUE_RUN) $(dir $@) irqmod_glue $(dir $@)files.f eco/irqmod_glue.sdc \
	    $(CELL_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib -- $(TECH_LEF) $(CELL_LEF) \
	    > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)

# layout ECO on the final database of release 1.0; spare cells in 5 columns of 15 groups of 8
.PHONY: irqmod-eco irqmod-final irqmod-gds
irqmod-eco: $(IRQMOD_OUT)/eco.odb
irqmod-final: $(IRQMOD_OUT)/final.def
irqmod-gds: $(IRQMOD_OUT)/final.gds irqmod-route-images

$(IRQMOD_OUT)/glue/glue.tcl: $(IRQMOD_OUT)/glue/irqmod_glue.v $(IRQMOD_OUT)/synth/$(TOP).v eco/glue_netlist.py
	$(PYTHON) eco/glue_netlist.py $< $(IRQMOD_OUT)/synth/$(TOP).v eco_irqmod $@

SPARE_COLUMNS ?= 5
SPARE_ROWS ?= 15
$(IRQMOD_OUT)/eco.odb: $(FLOW_OUT)/final.def $(IRQMOD_OUT)/glue/glue.tcl \
    $(call content,irqmod-eco,eco/irqmod.tcl flow/modes.tcl flow/cell_padding.tcl $(SDC_FILES),SPARE_COLUMNS SPARE_ROWS)
	mkdir -p $(IRQMOD_OUT)/eco
	ODB_IN=$(ORFS_RESULTS)/6_final.odb ODB_OUT=$@.part GLUE_TCL=$(IRQMOD_OUT)/glue/glue.tcl \
	    SPARE_COLUMNS=$(SPARE_COLUMNS) SPARE_ROWS=$(SPARE_ROWS) PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	    FLOW_SDC=$(CURDIR)/constraints/func.sdc REPORTS_DIR=$(IRQMOD_OUT)/eco \
	    SLOW_LIB_FILES="$(CELL_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)" \
	    FAST_LIB_FILES="$(CELL_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)" \
	    FILL_CELLS="sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8" \
	    $(PNR_RUN) eco/irqmod.tcl > $(IRQMOD_OUT)/eco/eco.log 2>&1 || (tail -20 $(IRQMOD_OUT)/eco/eco.log; exit 1)
	mv $@.part $@
	grep "^eco_irqmod" $(IRQMOD_OUT)/eco/eco.log

# finish and stream out as the frozen flow does, in a work folder of its own
IRQMOD_ORFS_OUT := $(IRQMOD_OUT)/orfs
IRQMOD_RESULTS := $(IRQMOD_ORFS_OUT)/results/sky130hd/$(TOP)/base
IRQMOD_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) PROJECT_DIR=$(CURDIR) MACRO_VIEWS=$(MACRO_VIEWS) \
    WORK_HOME=$(IRQMOD_ORFS_OUT) FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(IRQMOD_OUT)/synth/$(TOP).v

$(IRQMOD_OUT)/final.def: $(IRQMOD_OUT)/eco.odb
	rm -rf $(IRQMOD_ORFS_OUT)
	mkdir -p $(IRQMOD_RESULTS)
	cp $(ORFS_RESULTS)/5_route.sdc $(IRQMOD_RESULTS)/5_route.sdc
	cp $(IRQMOD_OUT)/eco.odb $(IRQMOD_RESULTS)/5_route.odb
	$(IRQMOD_ORFS_MAKE) do-finish
	cp $(IRQMOD_RESULTS)/6_final.def $@

$(IRQMOD_OUT)/final.gds: $(IRQMOD_OUT)/final.def flow/gds_pins.py
	$(IRQMOD_ORFS_MAKE) do-gds
	$(PYTHON) flow/gds_pins.py $(IRQMOD_RESULTS)/6_final.gds $@

# views of release 1.1 and the project's checks on its layout, by the frozen rules on the ECO's folder; the
# ECO's final database counts as made, so that no frozen stage is run for that folder
IRQMOD_SUBMAKE = $(MAKE) --no-print-directory -o $(IRQMOD_OUT)/final.def IRQMOD_NESTED=1 FLOW_OUT=$(IRQMOD_OUT) \
    CONTENT_DIR=$(IRQMOD_OUT)/content MACRO_VIEWS=$(MACRO_VIEWS)
IRQMOD_SIGNOFF_OUT := $(BUILD)/signoff/$(IRQMOD)
IRQMOD_XCHECK_OUT := $(IRQMOD_OUT)/xcheck

.PHONY: irqmod-views-build irqmod-views-check irqmod-views irqmod-function irqmod-checks irqmod-xcheck irqmod-xcheck-netlist
.PHONY: irqmod-route-images irqmod-images

irqmod-route-images: $(IRQMOD_OUT)/final.def
	$(IRQMOD_SUBMAKE) route-images

# pictures of the ECO's layout for the run record (make irqmod-images RUN=eco-003)
irqmod-images:
	mkdir -p doc/images
	for picture in routed_all routed_clock; do \
	    test -f $(IRQMOD_OUT)/$$picture.png || { echo "missing $(IRQMOD_OUT)/$$picture.png"; exit 1; }; \
	done
	convert $(IRQMOD_OUT)/routed_all.png -resize 30% -colors 32 doc/images/$(RUN).png
	convert $(IRQMOD_OUT)/routed_clock.png -resize 30% -colors 32 doc/images/clock-$(RUN).png
irqmod-views-build: $(IRQMOD_OUT)/final.def
	$(IRQMOD_SUBMAKE) views-build

# after the build, so that two nested makes never build the same view side by side under -j
irqmod-views-check: $(IRQMOD_OUT)/final.def irqmod-views-build
	$(IRQMOD_SUBMAKE) views-check

irqmod-views: irqmod-views-build irqmod-views-check
	mkdir -p views/1.1
	cd $(IRQMOD_OUT)/views && cp $(notdir $(VIEW_COMMITTED)) $(CURDIR)/views/1.1/

# what CI runs on the patched copy
irqmod-function: $(IRQMOD_SRC)/design.json
	signoff run $(IRQMOD_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/irqmod_function

# four-state reset checks of the patched RTL and of the ECO's netlist
irqmod-xcheck: $(IRQMOD_SRC)/design.json
	mkdir -p $(IRQMOD_XCHECK_OUT)/rtl
	printf '%s\n' $(XCHECK_MODELS) $(IRQMOD_RTL) $(XCHECK_BENCH) > $(IRQMOD_XCHECK_OUT)/rtl/sources.f
	THREADS=$(THREADS) $(XCHECK_RUN) $(IRQMOD_XCHECK_OUT)/rtl $(IRQMOD_XCHECK_OUT)/rtl/sources.f

irqmod-xcheck-netlist:
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_OUT=$(IRQMOD_XCHECK_OUT) XCHECK_NETLIST=$(IRQMOD_RESULTS)/6_final.v

# clock report, utilization and scan shift on the ECO's layout, with the sign-off run's parasitics
irqmod-checks: $(IRQMOD_OUT)/final.def
	status=0; \
	$(IRQMOD_SUBMAKE) -k clock-report CLOCK_DEF=$(IRQMOD_OUT)/final.def \
	    SPEF_DIR=$(abspath $(IRQMOD_SIGNOFF_OUT))/parasitics || status=1; \
	$(IRQMOD_SUBMAKE) utilization || status=1; \
	$(IRQMOD_SUBMAKE) scan-sim || status=1; \
	$(MAKE) --no-print-directory irqmod-xcheck irqmod-xcheck-netlist || status=1; \
	exit $$status
endif
