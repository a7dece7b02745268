# four-state reset check: make xcheck, xcheck-netlist, xcheck-fault
BUILD ?= build
TOP ?= dubhe_sar
THREADS ?= 4
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk

XCHECK_OUT := $(abspath $(BUILD))/$(TOP)/xcheck
XCHECK_RUN := tools/xcheck.sh
XCHECK_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
XCHECK_MODELS := $(XCHECK_CELLS)/primitives.v $(XCHECK_CELLS)/sky130_fd_sc_hd.v
XCHECK_BENCH := tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/xcheck_tb.sv
XCHECK_NETLIST ?= $(BUILD)/$(TOP)/orfs/results/sky130hd/$(TOP)/base/6_final.v
XCHECK_FAULT := $(XCHECK_OUT)/fault

.PHONY: xcheck xcheck-netlist xcheck-fault

# rtl: kit cells for the clock cells, sources in the order of design.json, then the bench
$(XCHECK_OUT)/rtl/sources.f: $(call content,xcheck-sources,design.json scripts/xcheck.mk,XCHECK_MODELS XCHECK_BENCH)
	mkdir -p $(dir $@)
	printf '%s\n' $(XCHECK_MODELS) > $@.new
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" >> $@.new
	printf '%s\n' $(XCHECK_BENCH) >> $@.new
	mv $@.new $@

xcheck: $(XCHECK_OUT)/rtl/sources.f
	THREADS=$(THREADS) $(XCHECK_RUN) $(XCHECK_OUT)/rtl $<

# routed netlist
xcheck-netlist:
	test -f $(XCHECK_NETLIST)
	mkdir -p $(XCHECK_OUT)/netlist
	printf '%s\n' $(XCHECK_MODELS) $(abspath $(XCHECK_NETLIST)) $(XCHECK_BENCH) > $(XCHECK_OUT)/netlist/sources.f
	THREADS=$(THREADS) $(XCHECK_RUN) $(XCHECK_OUT)/netlist $(XCHECK_OUT)/netlist/sources.f

# A copy of dma_engine.sv with the reset of axi_arvalid deleted must fail the check on that output. The
# target fails when the patch no longer applies, when the check passes, or when it fails for another reason.
xcheck-fault: $(XCHECK_OUT)/rtl/sources.f
	mkdir -p $(XCHECK_FAULT)
	sed '0,/axi_arvalid <= 1.b0;/{//d}' rtl/dma_engine.sv > $(XCHECK_FAULT)/dma_engine.sv
	test "$$(diff rtl/dma_engine.sv $(XCHECK_FAULT)/dma_engine.sv | grep -c '^<')" -eq 1
	sed 's|^rtl/dma_engine.sv$$|$(XCHECK_FAULT)/dma_engine.sv|' $< > $(XCHECK_FAULT)/sources.f
	grep -qx '$(XCHECK_FAULT)/dma_engine.sv' $(XCHECK_FAULT)/sources.f
	! THREADS=$(THREADS) $(XCHECK_RUN) $(XCHECK_FAULT) $(XCHECK_FAULT)/sources.f
	grep '^xcheck: control axi_arvalid unknown' $(XCHECK_FAULT)/xcheck.log
	@echo "xcheck-fault: the check fails on the copy without the axi_arvalid reset"
