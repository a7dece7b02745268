FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
THREADS ?= 4
BUILD ?= build
TOP ?= dubhe_sar
PYTHON ?= python3
OPENROAD ?= openroad

FLOW_OUT := $(abspath $(BUILD))/$(TOP)
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MACRO_VIEWS := $(FLOW_OUT)/macros
SRAM_LEF := $(MACRO_VIEWS)/$(SRAM).lef
SRAM_LIB := $(MACRO_VIEWS)/$(SRAM)_TT_1p8V_25C.lib
CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef

# sources in the order of design.json
RTL_LIST ?= $(FLOW_OUT)/synth/files.f
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)

ORFS_OUT := $(FLOW_OUT)/orfs
ORFS_RESULTS := $(ORFS_OUT)/results/sky130hd/$(TOP)/base
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) PROJECT_DIR=$(CURDIR) MACRO_VIEWS=$(MACRO_VIEWS) \
    WORK_HOME=$(ORFS_OUT) FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(FLOW_OUT)/synth/$(TOP).v

FLOW_SCRIPTS := flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/route_layers.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/scan_stitch.tcl flow/cell_padding.tcl
CTS_SCRIPTS := flow/clock_tree.tcl flow/clock_designed.tcl flow/clock_build.tcl flow/post_cts.tcl flow/modes.tcl flow/cell_padding.tcl \
    flow/hold_classes.tcl

# clock trees: the stock tree builder, or CLOCK_TREES=designed for trees built level by level by
# flow/clock_build.tcl, which the builder then only keeps
CLOCK_TREES ?= designed
export CLOCK_TREES
ifeq ($(CLOCK_TREES),designed)
export CTS_ARGS = -keep_tree -apply_ndr none
endif
ROUTE_SCRIPTS := flow/global_route.tcl flow/antenna_repair.tcl flow/decap.tcl
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/common.sdc constraints/async.sdc

.PHONY: synth floorplan place cts groute route balance eco final gds check-floorplan signoff-early flow-images route-images congestion-image
.PHONY: clean-flow
.PHONY: clock-report utilization

synth: $(FLOW_OUT)/synth/$(TOP).v
floorplan: $(FLOW_OUT)/floorplan.def
place: $(FLOW_OUT)/placed.def $(FLOW_OUT)/placed.v $(FLOW_OUT)/placed_timing.rpt flow-images
cts: $(FLOW_OUT)/cts.def
groute: $(FLOW_OUT)/groute.def
route: $(FLOW_OUT)/routed.def
balance: $(FLOW_OUT)/balanced.odb
eco: $(FLOW_OUT)/eco.odb
final: $(FLOW_OUT)/final.def
gds: $(FLOW_OUT)/final.gds route-images congestion-image

# run-time SRAM views
$(SRAM_LEF) $(SRAM_LIB) &: $(call content,sram-views,flow/sram_views.py,SRAM_KIT SRAM)
	$(PYTHON) flow/sram_views.py $(SRAM_KIT)/lef/$(SRAM).lef $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib $(MACRO_VIEWS)

# synthesis
$(FLOW_OUT)/synth/files.f: $(call content,files,design.json)
	mkdir -p $(dir $@)
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" > $@

$(FLOW_OUT)/synth/$(TOP).v: $(RTL_LIST) $(SRAM_LIB) $(SRAM_LEF) $(call content,synth,$(RTL_FILES) \
    $(filter-out constraints/shift.sdc,$(SDC_FILES)) tools/synth.tcl,SYNTH_RUN CELL_LIB TECH_LEF CELL_LEF)
	mkdir -p $(dir $@)
	THREADS=$(THREADS) $(SYNTH_RUN) $(dir $@) $(RTL_LIST) constraints/func.sdc \
	    $(CELL_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB) -- $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
	    > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)
	grep -E "FLOW-04[0-9]|^area" $(dir $@)synth.log

# floorplan: outline, macro column, pins, scan flops, taps and grid
$(FLOW_OUT)/floorplan.def: $(FLOW_OUT)/synth/$(TOP).v $(call content,floorplan,$(FLOW_SCRIPTS),FLOW_HOME PDK_ROOT PNR_EXE)
	rm -rf $(ORFS_RESULTS) $(ORFS_OUT)/logs
	mkdir -p $(ORFS_RESULTS)
	cp $(FLOW_OUT)/synth/$(TOP).v $(ORFS_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS_MAKE) do-1_synth do-floorplan
	ODB=$(ORFS_RESULTS)/2_floorplan.odb DEF=$@ $(PNR_RUN) flow/write_def.tcl

# placement: global placement, scan stitch, repair, detailed placement
$(FLOW_OUT)/placed.def: $(FLOW_OUT)/floorplan.def $(call content,place,$(PLACE_SCRIPTS))
	$(ORFS_MAKE) do-place
	ODB=$(ORFS_RESULTS)/3_place.odb DEF=$@ $(PNR_RUN) flow/write_def.tcl

# clock tree, then setup and hold repair against the built tree
$(FLOW_OUT)/cts.def: $(FLOW_OUT)/placed.def $(call content,cts,$(CTS_SCRIPTS) $(SDC_FILES),CLOCK_TREES CTS_ARGS)
	$(ORFS_MAKE) do-cts
	ODB=$(ORFS_RESULTS)/4_cts.odb DEF=$@ $(PNR_RUN) flow/write_def.tcl

# global route, repair on its wires and antenna repair
$(FLOW_OUT)/groute.def: $(FLOW_OUT)/cts.def \
    $(call content,groute,flow/global_route.tcl flow/modes.tcl flow/antenna_repair.tcl flow/hold_classes.tcl $(SDC_FILES))
	$(ORFS_MAKE) do-5_1_grt
	ODB=$(ORFS_RESULTS)/5_1_grt.odb DEF=$@ $(PNR_RUN) flow/write_def.tcl

# decap, detailed route and fill
$(FLOW_OUT)/routed.def: $(FLOW_OUT)/groute.def $(call content,route,flow/decap.tcl)
	$(ORFS_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ORFS_RESULTS)/5_route.odb $(FLOW_OUT)/route.odb
	ODB=$(ORFS_RESULTS)/5_route.odb DEF=$@ $(PNR_RUN) flow/write_def.tcl

# stages on the routed database, which is kept as route.odb when the route ends, since their result takes
# the routed database's place for the finish
ROUTED_STAGE = PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC=$(CURDIR)/constraints/func.sdc \
    SLOW_LIB_FILES="$(CELL_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)" \
    FAST_LIB_FILES="$(CELL_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)" \
    FILL_CELLS="sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8"

# clock balance
$(FLOW_OUT)/balanced.odb: $(FLOW_OUT)/routed.def \
    $(call content,balance,flow/balance.tcl flow/clock_balance.tcl flow/routed_db.tcl flow/modes.tcl $(SDC_FILES))
	mkdir -p $(FLOW_OUT)/balance
	ODB_IN=$(FLOW_OUT)/route.odb ODB_OUT=$@.part REPORTS_DIR=$(FLOW_OUT)/balance $(ROUTED_STAGE) \
	    RCX_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
	    $(PNR_RUN) flow/balance.tcl > $(FLOW_OUT)/balance/balance.log 2>&1 || (tail -20 $(FLOW_OUT)/balance/balance.log; exit 1)
	mv $@.part $@
	grep "^clock balance" $(FLOW_OUT)/balance/balance.log

# ECO repair of what the route and the balance left
$(FLOW_OUT)/eco.odb: $(FLOW_OUT)/balanced.odb $(call content,eco,flow/eco.tcl flow/routed_db.tcl flow/modes.tcl $(SDC_FILES),ECO_REPAIR_ARGS)
	mkdir -p $(FLOW_OUT)/eco
	ODB_IN=$(FLOW_OUT)/balanced.odb ODB_OUT=$@.part REPORTS_DIR=$(FLOW_OUT)/eco ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" \
	    $(ROUTED_STAGE) $(PNR_RUN) flow/eco.tcl > $(FLOW_OUT)/eco/eco.log 2>&1 || (tail -20 $(FLOW_OUT)/eco/eco.log; exit 1)
	mv $@.part $@
	grep "^eco" $(FLOW_OUT)/eco/eco.log

# final database, netlist and extracted timing
$(FLOW_OUT)/final.def: $(FLOW_OUT)/eco.odb
	cp $(FLOW_OUT)/eco.odb $(ORFS_RESULTS)/5_route.odb
	$(ORFS_MAKE) do-finish
	cp $(ORFS_RESULTS)/6_final.def $@

# stream out, with the pin shapes drawn
$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.def $(call content,gds,flow/gds_pins.py)
	$(ORFS_MAKE) do-gds
	$(PYTHON) flow/gds_pins.py $(ORFS_RESULTS)/6_final.gds $@

$(FLOW_OUT)/placed.v: $(FLOW_OUT)/placed.def $(call content,placed-netlist,flow/write_verilog.tcl)
	ODB=$(ORFS_RESULTS)/3_place.odb VERILOG=$@ $(PNR_RUN) flow/write_verilog.tcl

$(FLOW_OUT)/placed_timing.rpt: $(FLOW_OUT)/placed.def \
    $(call content,placed-timing,flow/report_timing.tcl $(filter-out constraints/shift.sdc,$(SDC_FILES)))
	ODB=$(ORFS_RESULTS)/3_place.odb LIBS="$(CELL_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)" \
	    $(PNR_RUN) flow/report_timing.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	mv $@.log $@
	grep -E "^(wns|tns|worst)" $@

# checks
check-floorplan: $(FLOW_OUT)/placed.def
	NETLIST=$(FLOW_OUT)/synth/$(TOP).v PLACED=$(FLOW_OUT)/placed.def \
	    LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl

# equivalence of the last CI netlist with the RTL
.PHONY: equiv
EQUIV_NETLIST ?= $(FLOW_OUT)/placed.v
equiv: $(EQUIV_NETLIST) $(FLOW_OUT)/synth/$(TOP).v $(RTL_LIST) $(RTL_FILES) $(SRAM_LIB)
	THREADS=$(THREADS) $(EQUIV_RUN) $(FLOW_OUT)/equiv $(EQUIV_NETLIST) $(FLOW_OUT)/synth/stages $(RTL_LIST) \
	    $(CELL_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)

# clock skew, insertion delay and crossing skew, one session for each mode and corner; SPEF_DIR may name
# the folder of extracted parasitics (CORNER.spef), else wires are estimated from the placement
CLOCK_DEF ?= $(FLOW_OUT)/final.def
CLOCK_REPORTS := $(foreach mode,func shift,$(foreach corner,ss tt ff,$(FLOW_OUT)/clocks/$(mode)_$(corner).rpt))
clock-report: $(CLOCK_REPORTS)
$(CLOCK_REPORTS): $(FLOW_OUT)/clocks/%.rpt: $(CLOCK_DEF) \
    $(call content,clocks,scripts/clock_report.tcl $(SDC_FILES),CLOCK_DEF SPEF_DIR)
	mkdir -p $(dir $@)
	DEF=$(CLOCK_DEF) LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" SRAM_LIB=$(SRAM_LIB) SPEF_DIR=$(SPEF_DIR) \
	    MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -no_init -no_splash -exit scripts/clock_report.tcl > $@.log 2>&1; \
	    status=$$?; grep -E "^(clock_report|tree|crossing)" $@.log; \
	    if [ $$status -eq 0 ]; then mv $@.log $@; fi; exit $$status

# utilization and aspect ratio of the final layout
utilization: $(FLOW_OUT)/final.def
	DEF=$(FLOW_OUT)/final.def LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" NETLIST=$(FLOW_OUT)/synth/$(TOP).v \
	    $(OPENROAD) -no_init -no_splash -exit scripts/utilization.tcl 2>&1 | grep -v "^\[INFO"; exit $${PIPESTATUS[0]}

signoff-early: $(FLOW_OUT)/placed.def
	signoff run signoff/$(TOP).toml -D build=$(abspath $(BUILD)) --early $(FLOW_OUT)/placed.def

# pictures
flow-images: $(FLOW_OUT)/placed.png
$(FLOW_OUT)/placed.png: $(FLOW_OUT)/placed.def $(call content,images,flow/save_image.tcl)
	QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" DEF=$(FLOW_OUT)/floorplan.def IMAGE_GRID=1 \
	    IMAGE=$(FLOW_OUT)/floorplan.png $(OPENROAD) -no_init -no_splash -exit flow/save_image.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" DEF=$(FLOW_OUT)/placed.def IMAGE_GRID=0 \
	    IMAGE=$(FLOW_OUT)/placed.png $(OPENROAD) -no_init -no_splash -exit flow/save_image.tcl

# routing congestion of a global route on the clock-tree database, with the flow's capacity
congestion-image: $(FLOW_OUT)/cts.def
	PROJECT_DIR=$(CURDIR) QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" DEF=$(FLOW_OUT)/cts.def \
	    IMAGE=$(FLOW_OUT)/congestion.png REPORT=$(FLOW_OUT)/congestion.rpt $(OPENROAD) -no_init -no_splash -exit \
	    flow/congestion_image.tcl

route-images: $(FLOW_OUT)/final.def
	for nets in all clock; do \
	    QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" DEF=$(FLOW_OUT)/final.def IMAGE_NETS=$$nets \
	        IMAGE=$(FLOW_OUT)/routed_$$nets.png $(OPENROAD) -no_init -no_splash -exit flow/route_image.tcl || exit 1; \
	done

clean-flow:
	rm -rf $(FLOW_OUT)
