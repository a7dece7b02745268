# release 1.1: interrupt moderation as a functional ECO on the signed-off layout of release 1.0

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
