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
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/common.sdc constraints/async.sdc

.PHONY: synth floorplan place check-floorplan signoff-early flow-images clean-flow

synth: $(FLOW_OUT)/synth/$(TOP).v
floorplan: $(FLOW_OUT)/floorplan.def
place: $(FLOW_OUT)/placed.def $(FLOW_OUT)/placed_timing.rpt flow-images

# run-time SRAM views
$(SRAM_LEF) $(SRAM_LIB) &: flow/sram_views.py
	$(PYTHON) flow/sram_views.py $(SRAM_KIT)/lef/$(SRAM).lef $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib $(MACRO_VIEWS)

# synthesis
$(FLOW_OUT)/synth/files.f: design.json
	mkdir -p $(dir $@)
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" > $@

$(FLOW_OUT)/synth/$(TOP).v: $(RTL_LIST) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(SRAM_LIB) $(SRAM_LEF)
	mkdir -p $(dir $@)
	THREADS=$(THREADS) $(SYNTH_RUN) $(dir $@) $(RTL_LIST) constraints/func.sdc \
	    $(CELL_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB) -- $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
	    > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)
	grep -E "FLOW-04[0-9]|^area" $(dir $@)synth.log

# floorplan: outline, macro column, pins, scan flops, taps and grid
$(FLOW_OUT)/floorplan.def: $(FLOW_OUT)/synth/$(TOP).v $(FLOW_SCRIPTS)
	rm -rf $(ORFS_RESULTS) $(ORFS_OUT)/logs
	mkdir -p $(ORFS_RESULTS)
	cp $(FLOW_OUT)/synth/$(TOP).v $(ORFS_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS_MAKE) do-1_synth do-floorplan
	ODB=$(ORFS_RESULTS)/2_floorplan.odb DEF=$@ $(PNR_RUN) flow/write_def.tcl

# placement: global placement, scan stitch, repair, detailed placement
$(FLOW_OUT)/placed.def: $(FLOW_OUT)/floorplan.def $(PLACE_SCRIPTS)
	$(ORFS_MAKE) do-place
	ODB=$(ORFS_RESULTS)/3_place.odb DEF=$@ $(PNR_RUN) flow/write_def.tcl

$(FLOW_OUT)/placed_timing.rpt: $(FLOW_OUT)/placed.def
	ODB=$(ORFS_RESULTS)/3_place.odb LIBS="$(CELL_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)" \
	    $(PNR_RUN) flow/report_timing.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	mv $@.log $@
	grep -E "^(wns|tns|worst)" $@

# checks
check-floorplan: $(FLOW_OUT)/placed.def
	NETLIST=$(FLOW_OUT)/synth/$(TOP).v PLACED=$(FLOW_OUT)/placed.def \
	    LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl

signoff-early: $(FLOW_OUT)/placed.def
	signoff run signoff/$(TOP).toml --early $(FLOW_OUT)/placed.def

# pictures
flow-images: $(FLOW_OUT)/placed.def
	QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" DEF=$(FLOW_OUT)/floorplan.def IMAGE_GRID=1 \
	    IMAGE=$(FLOW_OUT)/floorplan.png $(OPENROAD) -no_init -no_splash -exit flow/save_image.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" DEF=$(FLOW_OUT)/placed.def IMAGE_GRID=0 \
	    IMAGE=$(FLOW_OUT)/placed.png $(OPENROAD) -no_init -no_splash -exit flow/save_image.tcl

clean-flow:
	rm -rf $(FLOW_OUT)
