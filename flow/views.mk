# views of the block for the top level, built from the final layout into $(VIEWS_OUT) and copied to views/
VIEWS_OUT := $(FLOW_OUT)/views
VIEW_DEF := $(ORFS_RESULTS)/6_final.def
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
VIEWS_RUN = $(OPENROAD) -no_init -no_splash -threads 1 -exit
STA ?= sta

# extraction rules: max RC at the slow corner, min RC at the fast one
RCX_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
RCX_ss_100C_1v60 := $(RCX_RULES).max.calibre
RCX_tt_025C_1v80 := $(RCX_RULES).nom.calibre
RCX_ff_n40C_1v95 := $(RCX_RULES).min.calibre

VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/$(TOP)_$(corner).lib)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/spef/$(corner).spef)
VIEW_NETLISTS := $(VIEWS_OUT)/$(TOP).v $(VIEWS_OUT)/$(TOP)_pg.v
VIEW_COMMITTED := $(VIEWS_OUT)/$(TOP).lef $(VIEW_LIBS) $(VIEWS_OUT)/$(TOP).sdc $(VIEWS_OUT)/utopia_pins.csv
VIEW_CHECKS := $(VIEWS_OUT)/check/pin_order.rpt $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/check/$(corner).rpt)

.PHONY: views views-build views-check
.SECONDARY: $(VIEW_SPEFS)

views: views-build views-check
	mkdir -p views
	cp $(VIEW_COMMITTED) views/

views-build: $(VIEW_COMMITTED) $(VIEW_NETLISTS) $(VIEW_SPEFS)

views-check: $(VIEW_CHECKS)

# database that openroad reads
$(VIEWS_OUT)/final.odb: $(VIEW_DEF) scripts/views/read_layout.tcl
	mkdir -p $(dir $@)
	LEFS="$(VIEW_LEFS)" DEF=$(VIEW_DEF) ODB=$@ $(VIEWS_RUN) scripts/views/read_layout.tcl > $@.log 2>&1 \
	    || (tail -20 $@.log; exit 1)

# parasitics
$(VIEWS_OUT)/spef/%.spef: $(VIEWS_OUT)/final.odb scripts/views/extract.tcl
	mkdir -p $(dir $@)
	ODB=$< CORNER=$* RULES=$(RCX_$*) SPEF=$@.part $(VIEWS_RUN) scripts/views/extract.tcl > $(@:.spef=.log) 2>&1 \
	    || (tail -20 $(@:.spef=.log); exit 1)
	mv $@.part $@

# netlists, with and without supply pins
$(VIEW_NETLISTS) &: $(VIEWS_OUT)/final.odb scripts/views/write_netlists.tcl
	ODB=$< NETLIST=$(VIEWS_OUT)/$(TOP).v NETLIST_PG=$(VIEWS_OUT)/$(TOP)_pg.v $(VIEWS_RUN) \
	    scripts/views/write_netlists.tcl > $(VIEWS_OUT)/netlists.log 2>&1 || (tail -20 $(VIEWS_OUT)/netlists.log; exit 1)

# abstract
$(VIEWS_OUT)/$(TOP).lef: $(VIEWS_OUT)/final.odb scripts/views/abstract.tcl scripts/views/finish_lef.py
	ODB=$< LEF=$(VIEWS_OUT)/abstract.lef PIN_LOADS=$(VIEWS_OUT)/pin_loads.txt $(VIEWS_RUN) scripts/views/abstract.tcl \
	    > $(VIEWS_OUT)/abstract.log 2>&1 || (tail -20 $(VIEWS_OUT)/abstract.log; exit 1)
	$(PYTHON) scripts/views/finish_lef.py $(VIEWS_OUT)/abstract.lef $(VIEWS_OUT)/pin_loads.txt $@ $(VIEW_LEFS)

# timing models, one session for each corner
$(VIEWS_OUT)/model.sdc: $(VIEWS_OUT)/final.odb $(SDC_FILES) scripts/views/model_sdc.tcl
	ODB=$< LIBS="$(CELL_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)" SDC=$@ $(VIEWS_RUN) scripts/views/model_sdc.tcl \
	    > $@.log 2>&1 || (tail -20 $@.log; exit 1)

$(VIEWS_OUT)/lib/%.figures: $(VIEWS_OUT)/spef/%.spef $(VIEWS_OUT)/model.sdc scripts/views/write_model.tcl
	mkdir -p $(dir $@)
	ODB=$(VIEWS_OUT)/final.odb LIBS="$(CELL_LIB)/sky130_fd_sc_hd__$*.lib $(SRAM_LIB)" SPEF=$< SDC=$(VIEWS_OUT)/model.sdc \
	    CORNER=$* RAW_LIB=$(VIEWS_OUT)/lib/$*.lib FIGURES=$@.part $(VIEWS_RUN) scripts/views/write_model.tcl \
	    > $(VIEWS_OUT)/lib/$*.log 2>&1 || (tail -20 $(VIEWS_OUT)/lib/$*.log; exit 1)
	mv $@.part $@

$(VIEWS_OUT)/$(TOP)_%.lib: $(VIEWS_OUT)/lib/%.figures scripts/views/finish_model.py
	$(PYTHON) scripts/views/finish_model.py $(VIEWS_OUT)/lib/$*.lib $< $@

# constraints for the top, with each corner's clock arrival at the registers
$(VIEWS_OUT)/$(TOP).sdc: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/lib/$(corner).figures) scripts/views/block_sdc.py
	$(PYTHON) scripts/views/block_sdc.py $@ $(filter %.figures,$^)

# utopia pin order
$(VIEWS_OUT)/utopia_pins.csv: $(VIEW_DEF) scripts/views/pin_order.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/views/pin_order.py $< $@

$(VIEWS_OUT)/check/pin_order.rpt: $(VIEWS_OUT)/utopia_pins.csv doc/floorplan.rst scripts/views/check_pin_order.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/views/check_pin_order.py $< doc/floorplan.rst > $@.part; status=$$?; cat $@.part; \
	    if [ $$status -eq 0 ]; then mv $@.part $@; fi; exit $$status

# each model against the block's own timing at its corner
$(VIEWS_OUT)/check/wrapper.v: $(VIEWS_OUT)/$(TOP).v scripts/views/wrapper.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/views/wrapper.py $< $@

$(VIEWS_OUT)/check/%.rpt: $(VIEWS_OUT)/$(TOP)_%.lib $(VIEWS_OUT)/spef/%.spef $(VIEWS_OUT)/model.sdc \
    $(VIEWS_OUT)/check/wrapper.v scripts/views/check_model.tcl scripts/views/check_model.py
	mkdir -p $(dir $@)
	ODB=$(VIEWS_OUT)/final.odb LIBS="$(CELL_LIB)/sky130_fd_sc_hd__$*.lib $(SRAM_LIB)" SPEF=$(VIEWS_OUT)/spef/$*.spef \
	    SDC=$(VIEWS_OUT)/model.sdc TABLE=$(VIEWS_OUT)/check/$*.block $(VIEWS_RUN) scripts/views/check_model.tcl \
	    > $(VIEWS_OUT)/check/$*.block.log 2>&1 || (tail -20 $(VIEWS_OUT)/check/$*.block.log; exit 1)
	MODEL=$< WRAPPER=$(VIEWS_OUT)/check/wrapper.v TABLE=$(VIEWS_OUT)/check/$*.model $(STA) -no_init -no_splash -exit scripts/views/check_model.tcl \
	    > $(VIEWS_OUT)/check/$*.model.log 2>&1 || (tail -20 $(VIEWS_OUT)/check/$*.model.log; exit 1)
	$(PYTHON) scripts/views/check_model.py $(VIEWS_OUT)/check/$*.block $(VIEWS_OUT)/check/$*.model > $@.part; \
	    status=$$?; tail -4 $@.part; if [ $$status -eq 0 ]; then mv $@.part $@; fi; exit $$status
