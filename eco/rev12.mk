# release 1.2: the moderation bound and REVISION as a metal-only ECO on the layout of release 1.1
ifndef IRQMOD_NESTED

REV12 := $(TOP)_rev12
REV12_CONFIG := signoff/$(REV12).toml
REV12_OUT := $(abspath $(BUILD))/$(REV12)
REV12_SRC := $(BUILD)/$(REV12)/src
REV12_PATCHES := $(IRQMOD_PATCHES) eco/rev12_rtl.patch $(wildcard eco/rev12_tb.patch)
REV12_SIGNOFF_OUT := $(BUILD)/signoff/$(REV12)
IRQMOD_FINAL_V := $(IRQMOD_RESULTS)/6_final.v
SLOW_CELL_LIB := $(CELL_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib

.PHONY: rev12-src rev12-synth rev12-plan rev12-eco rev12-final rev12-gds rev12-function

rev12-src: $(REV12_SRC)/design.json
rev12-synth: $(REV12_OUT)/synth/$(TOP).v
rev12-plan: $(REV12_OUT)/plan/plan.tcl

# the frozen sources with the patches of releases 1.1 and 1.2 applied in turn
$(REV12_SRC)/design.json: design.json $(RTL_FILES) $(wildcard tb/*.sv) $(REV12_PATCHES) eco/design_copy.py
	rm -rf $(REV12_SRC)
	mkdir -p $(REV12_SRC)
	cp -r rtl tb design.json $(REV12_SRC)/
	for patch in $(REV12_PATCHES); do patch -s -p1 -d $(REV12_SRC) < $$patch || exit 1; done
	$(PYTHON) eco/design_copy.py $(REV12_SRC)/design.json $(REV12_SRC)

# the 1.2 RTL synthesized as the frozen design, the reference of the sign-off's equivalence check
REV12_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(REV12_SRC)/design.json'))['files']))" 2>/dev/null)
# (the bench's patch does not touch it, so the copy is only an order-only prerequisite)
$(REV12_OUT)/synth/$(TOP).v: $(SRAM_LIB) $(SRAM_LEF) $(call content,rev12-synth,$(RTL_FILES) \
    $(filter-out constraints/shift.sdc,$(SDC_FILES)) tools/synth.tcl eco/rtl.patch eco/rev12_rtl.patch,SYNTH_RUN CELL_LIB) \
    | $(REV12_SRC)/design.json
	mkdir -p $(dir $@)
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('$(REV12_SRC)/design.json'))['files']))" > $(dir $@)files.f
	THREADS=$(THREADS) $(SYNTH_RUN) $(dir $@) $(dir $@)files.f constraints/func.sdc \
	    $(SLOW_CELL_LIB) $(SRAM_LIB) -- $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
	    > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)
	grep -E "FLOW-04[0-9]|^area" $(dir $@)synth.log

# The change as a netlist difference: the registers whose next state differs between the synthesized 1.1
# and 1.2 netlists, then the patch mapped onto the spare types and placed on the nearest free spares.
$(REV12_OUT)/plan/plan.tcl: $(REV12_OUT)/synth/$(TOP).v $(IRQMOD_OUT)/synth/$(TOP).v $(IRQMOD_OUT)/final.def \
    $(call content,rev12-plan,eco/netlist_functions.py eco/rev12_patch.py,SLOW_CELL_LIB)
	mkdir -p $(dir $@)
	$(PYTHON) eco/netlist_functions.py diff $(SLOW_CELL_LIB) $(IRQMOD_OUT)/synth/$(TOP).v $< > $(dir $@)diff.txt
	tail -20 $(dir $@)diff.txt
	$(PYTHON) eco/rev12_patch.py $(SLOW_CELL_LIB) $(IRQMOD_FINAL_V) $(IRQMOD_OUT)/final.def $(IRQMOD_RESULTS)/6_final.spef $< $(dir $@)diff.txt $(dir $@)
	cat $(dir $@)count.txt

# The ECO stage on release 1.1's final database: the spares are rewired in its database, the changed nets are
# routed in a session of their own on the patched DEF with every other net held, and their routing is copied
# back before the layout is checked and timed.
REV12_ECO := $(REV12_OUT)/eco
REV12_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
REV12_ROUTE_LAYERS := met1-met4
REV12_RELEASE := eco_spare_* 2.0
REV12_KEEP_OUT_LAYERS := met2 met3 met4
REV12_KEEP_OUT_TRACKS := 2
REV12_GATE_KEEP_OUT_LAYERS := met3 met4
REV12_GATE_KEEP_OUT_TRACKS := 2
rev12-eco: $(REV12_OUT)/eco.odb
$(REV12_OUT)/eco.odb: $(IRQMOD_OUT)/final.def $(REV12_OUT)/plan/plan.tcl \
    $(call content,rev12-eco,eco/rev12.tcl eco/rev12_route.tcl eco/def_splice.py eco/rev12_check.tcl flow/modes.tcl \
    $(SDC_FILES),ECO_ROUTE_ARGS REV12_ROUTE_LAYERS REV12_RELEASE REV12_KEEP_OUT_LAYERS \
    REV12_KEEP_OUT_TRACKS REV12_GATE_KEEP_OUT_LAYERS REV12_GATE_KEEP_OUT_TRACKS)
	mkdir -p $(REV12_ECO)
	ODB_IN=$(IRQMOD_RESULTS)/6_final.odb PLAN_TCL=$(REV12_OUT)/plan/plan.tcl REPORTS_DIR=$(REV12_ECO) \
	    DEF_OUT=$(REV12_ECO)/patched.def NETS_OUT=$(REV12_ECO)/nets.txt PLACES_OUT=$(REV12_ECO)/places.txt \
	    $(PNR_RUN) eco/rev12.tcl > $(REV12_ECO)/edit.log 2>&1 || (tail -20 $(REV12_ECO)/edit.log; exit 1)
	LEFS="$(REV12_LEFS)" DEF_IN=$(REV12_ECO)/patched.def NETS=$(REV12_ECO)/nets.txt DEF_OUT=$(REV12_ECO)/routed.def \
	    REPORTS_DIR=$(REV12_ECO) ROUTE_LAYERS=$(REV12_ROUTE_LAYERS) ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" \
	    RELEASE_CELLS="$(word 1,$(REV12_RELEASE))" RELEASE_MARGIN=$(word 2,$(REV12_RELEASE)) \
	    NETS_OUT=$(REV12_ECO)/routed_nets.txt KEEP_OUT_LAYERS="$(REV12_KEEP_OUT_LAYERS)" \
	    KEEP_OUT_TRACKS=$(REV12_KEEP_OUT_TRACKS) GATE_KEEP_OUT_LAYERS="$(REV12_GATE_KEEP_OUT_LAYERS)" \
	    GATE_KEEP_OUT_TRACKS=$(REV12_GATE_KEEP_OUT_TRACKS) \
	    $(PNR_RUN) eco/rev12_route.tcl > $(REV12_ECO)/route.log 2>&1 || (tail -20 $(REV12_ECO)/route.log; exit 1)
	$(PYTHON) eco/def_splice.py $(REV12_ECO)/patched.def $(REV12_ECO)/routed.def $(REV12_ECO)/routed_nets.txt $(REV12_ECO)/eco.def
	LEFS="$(REV12_LEFS)" DEF_IN=$(REV12_ECO)/eco.def PLACES=$(REV12_ECO)/places.txt ODB_OUT=$@.part \
	    PLAN_TCL=$(REV12_OUT)/plan/plan.tcl PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) REPORTS_DIR=$(REV12_ECO) \
	    FLOW_SDC=$(CURDIR)/constraints/func.sdc SLOW_LIB_FILES="$(SLOW_CELL_LIB) $(SRAM_LIB)" \
	    FAST_LIB_FILES="$(CELL_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)" \
	    $(PNR_RUN) eco/rev12_check.tcl > $(REV12_ECO)/eco.log 2>&1 || (tail -20 $(REV12_ECO)/eco.log; exit 1)
	mv $@.part $@
	grep "^eco_rev12" $(REV12_ECO)/edit.log $(REV12_ECO)/route.log $(REV12_ECO)/eco.log

# finish and stream out as the frozen flow does, in a work folder of its own
REV12_ORFS_OUT := $(REV12_OUT)/orfs
REV12_RESULTS := $(REV12_ORFS_OUT)/results/sky130hd/$(TOP)/base
REV12_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) PROJECT_DIR=$(CURDIR) MACRO_VIEWS=$(MACRO_VIEWS) \
    WORK_HOME=$(REV12_ORFS_OUT) FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(REV12_OUT)/synth/$(TOP).v

rev12-final: $(REV12_OUT)/final.def
rev12-gds: $(REV12_OUT)/final.gds rev12-route-images

$(REV12_OUT)/final.def: $(REV12_OUT)/eco.odb
	rm -rf $(REV12_ORFS_OUT)
	mkdir -p $(REV12_RESULTS)
	cp $(IRQMOD_RESULTS)/6_final.sdc $(REV12_RESULTS)/5_route.sdc
	cp $(REV12_OUT)/eco.odb $(REV12_RESULTS)/5_route.odb
	$(REV12_ORFS_MAKE) do-finish
	cp $(REV12_RESULTS)/6_final.def $@

$(REV12_OUT)/final.gds: $(REV12_OUT)/final.def flow/gds_pins.py
	$(REV12_ORFS_MAKE) do-gds
	$(PYTHON) flow/gds_pins.py $(REV12_RESULTS)/6_final.gds $@

# views and the project's checks on the 1.2 layout, by the frozen rules on the ECO's folder
REV12_SUBMAKE = $(MAKE) --no-print-directory -o $(REV12_OUT)/final.def IRQMOD_NESTED=1 FLOW_OUT=$(REV12_OUT) \
    CONTENT_DIR=$(REV12_OUT)/content MACRO_VIEWS=$(MACRO_VIEWS)
REV12_XCHECK_OUT := $(REV12_OUT)/xcheck

.PHONY: rev12-route-images rev12-images rev12-views-build rev12-views-check rev12-views rev12-checks
.PHONY: rev12-xcheck rev12-xcheck-netlist

rev12-route-images: $(REV12_OUT)/final.def
	$(REV12_SUBMAKE) route-images

# pictures of the 1.2 layout and of the nets that the ECO routed, for the run record (make rev12-images RUN=eco-004)
rev12-images: $(REV12_OUT)/final.def
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" DEF=$(REV12_OUT)/final.def \
	    IMAGE=$(REV12_OUT)/rerouted.png NET_PATTERNS="eco_rev12_* eco_spare_*_high" \
	    $(OPENROAD) -no_init -no_splash -exit eco/rev12_image.tcl
	convert $(REV12_OUT)/routed_all.png -resize 30% -colors 32 doc/images/$(RUN).png
	convert $(REV12_OUT)/rerouted.png -resize 40% -colors 32 doc/images/rerouted-$(RUN).png

rev12-views-build: $(REV12_OUT)/final.def
	$(REV12_SUBMAKE) views-build

rev12-views-check: $(REV12_OUT)/final.def rev12-views-build
	$(REV12_SUBMAKE) views-check

rev12-views: rev12-views-build rev12-views-check
	mkdir -p views/1.2
	cd $(REV12_OUT)/views && cp $(notdir $(VIEW_COMMITTED)) $(CURDIR)/views/1.2/

# what CI runs on the patched copy
rev12-function: $(REV12_SRC)/design.json
	signoff run $(REV12_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/rev12_function

rev12-xcheck: $(REV12_SRC)/design.json
	mkdir -p $(REV12_XCHECK_OUT)/rtl
	printf '%s\n' $(XCHECK_MODELS) $(REV12_RTL) $(XCHECK_BENCH) > $(REV12_XCHECK_OUT)/rtl/sources.f
	THREADS=$(THREADS) $(XCHECK_RUN) $(REV12_XCHECK_OUT)/rtl $(REV12_XCHECK_OUT)/rtl/sources.f

rev12-xcheck-netlist:
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_OUT=$(REV12_XCHECK_OUT) XCHECK_NETLIST=$(REV12_RESULTS)/6_final.v

# clock report, utilization and scan shift on the 1.2 layout, with its sign-off run's parasitics
rev12-checks: $(REV12_OUT)/final.def
	status=0; \
	$(REV12_SUBMAKE) -k clock-report CLOCK_DEF=$(REV12_OUT)/final.def \
	    SPEF_DIR=$(abspath $(REV12_SIGNOFF_OUT))/parasitics || status=1; \
	$(REV12_SUBMAKE) utilization || status=1; \
	$(REV12_SUBMAKE) scan-sim || status=1; \
	$(MAKE) --no-print-directory rev12-xcheck rev12-xcheck-netlist || status=1; \
	exit $$status

endif
