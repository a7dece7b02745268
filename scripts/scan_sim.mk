# scan shift through every chain, on the final netlist unless NETLIST names another
# (NETLIST=build/dubhe_sar/placed.v). The netlist is not a prerequisite, so that a flow stage which make
# takes for stale never reruns from here.
NETLIST ?= $(ORFS_RESULTS)/6_final.v
SCAN_SIM_OUT = $(FLOW_OUT)/scan_sim
SCAN_SIM_LIMIT ?= 600
SCAN_SIM_LIBS = $(CELL_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
SCAN_SIM_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

.PHONY: scan-sim
scan-sim: scripts/scan_chains.py tb/scan_shift_tb.sv tools/netlist_sim.sh
	@test -n "$(FLOW_OUT)" -a -n "$(PDK_ROOT)" || { echo "scan-sim: FLOW_OUT or PDK_ROOT unset, flow/flow.mk not read"; exit 1; }
	rm -rf $(SCAN_SIM_OUT)
	mkdir -p $(SCAN_SIM_OUT)
	$(PYTHON) scripts/scan_chains.py $(NETLIST) $(addprefix --liberty ,$(SCAN_SIM_LIBS)) \
	    --plusargs $(SCAN_SIM_OUT)/chains.f --list $(SCAN_SIM_OUT)/chains.txt | tee $(SCAN_SIM_OUT)/chains.log; \
	    exit $${PIPESTATUS[0]}
	THREADS=$(THREADS) SIM_LIMIT=$(SCAN_SIM_LIMIT) tools/netlist_sim.sh $(SCAN_SIM_OUT) scan_shift_tb \
	    $(SCAN_SIM_OUT)/chains.f $(SCAN_SIM_MODELS)/primitives.v $(SCAN_SIM_MODELS)/sky130_fd_sc_hd.v \
	    tb/$(SRAM).sv $(NETLIST) tb/scan_shift_tb.sv
	@grep -q "^scan shift: PASS" $(SCAN_SIM_OUT)/sim.log || \
	    { echo "scan-sim: no PASS line in $(SCAN_SIM_OUT)/sim.log"; exit 1; }
