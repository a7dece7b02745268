source /opt/signoff/sdc.tcl

# clk_core, which every clock mux passes in shift mode, the one of clk_mgmt too
create_clock -name clk_core -period 50.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.5 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# shift mode
# the clock muxes pass clk_core through the delay cells matched to the dividers
set_case_analysis 1 [get_ports test_mode]
# every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc

# tester
set core_at [at_mean_arrival clk_core]
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk_core clk_mgmt rst_n mgmt_rst_n test_mode scan_en}} { lappend inputs $port }
}
set outputs [all_outputs]
set_input_delay {*}$core_at -max 10.0 $inputs
set_input_delay {*}$core_at -min 0.0 $inputs
set_output_delay {*}$core_at -max 10.0 $outputs
set_output_delay {*}$core_at -min 0.0 $outputs

source constraints/async.sdc
