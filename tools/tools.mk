# synthesis: gatesyn with tools/synth.tcl
SYNTH_RUN = gatesyn tools/synth.tcl

# place and route: laypnr, which runs OpenROAD scripts and the flow's make stages
PNR_EXE := $(shell command -v laypnr)
PNR_RUN = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit

# simulation and equivalence
SIM_RUN = poppy sim
EQUIV_RUN = tools/equiv.sh

# every tool above must be installed before a build starts
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck
.PHONY: tools-check
tools-check:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool >/dev/null 2>&1 || { echo "missing tool: $$tool"; exit 1; }; \
	done
SYNTH_GLUE_RUN = gatesyn tools/synth_glue.tcl

# the router's own option for repair in an ECO: few cells on each repaired path
ECO_REPAIR_ARGS := -few_cells

# the router's own option for a metal-only ECO: antennas are cured by metal bridges, with no diode added
ECO_ROUTE_ARGS := -bridge_antennas
