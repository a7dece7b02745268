export DESIGN_NAME = dubhe_sar
export DESIGN_NICKNAME = dubhe_sar
export PLATFORM = sky130hd

export PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export MACRO_VIEWS ?= $(PROJECT_DIR)/build/dubhe_sar/macros
export SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
export LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# synthesis and constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SCAN_EN_FREE = 1
export ADDITIONAL_LEFS = $(MACRO_VIEWS)/$(SRAM).lef
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(MACRO_VIEWS)/$(SRAM)_TT_1p8V_25C.lib
export FAST_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(MACRO_VIEWS)/$(SRAM)_TT_1p8V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan
# The outline stays where 45% of release 1.0's synthesized cells and macros put it at 3.5:1, so that the
# top keeps its place and pins for the block. The column, channels, pins and grid are drawn on release 1.0's
# core (PLAN_CORE_AREA), the site grid inside 4 um margins. The rows fill the margins, to 3.68 um on the west,
# 2.72 um on the south, 2.38 um on the east and 3.09 um on the north, 2.3 um more width and 5.44 um more height.
export DIE_AREA = 0 0 1490.94 5198.29
export CORE_AREA = 3.68 2.72 1488.56 5195.2
export PLAN_CORE_AREA = 4.14 5.44 1486.72 5192.48
export MACRO_PLACE_HALO = 10 5
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/route_layers.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/cell_padding.tcl
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
# With the wrapper registers at the channel ends, the stock routing aim of 1.0 left the middle of the strip
# about 100% full at global route. An aim of 0.9 brought that to 95% with less wire (place-003).
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9

# repair
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.1
export SKIP_REPORT_METRICS ?= 0

# clock tree
# The tree is timed before repair, so the constraints are read again behind it for the port budgets.
export FLOW_SDC = $(PROJECT_DIR)/constraints/func.sdc
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Left free, the builder spends skew on timing and left clk_line 0.9 ns off clk_core at the crossings
# (route-008); bounded, it balances every tree within 0.4 ns, its routing reserve included.
export CTS_ARGS ?= -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} -max_skew 0.4

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/antenna_repair.tcl
export SKIP_ANTENNA_REPAIR = 1
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/decap.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
