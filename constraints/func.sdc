source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 12.5 [get_ports clk_core]
set_clock_uncertainty -setup 0.375 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_mem and clk_line
set mem_mux [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__mux2*" *u_mem_mux*] -filter "direction == output"]
set line_mux [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__mux2*" *u_line_mux*] -filter "direction == output"]
# divided clocks start at the clock mux after each divider register, where the tree builder picks them up
create_generated_clock -name clk_mem -source [get_ports clk_core] -divide_by 2 $mem_mux
# clk_line starts the same way at its own clock mux
create_generated_clock -name clk_line -source [get_ports clk_core] -divide_by 4 $line_mux
set_clock_uncertainty -setup 0.75 [get_clocks clk_mem]
set_clock_uncertainty -hold 0.05 [get_clocks clk_mem]
set_clock_uncertainty -setup 1.5 [get_clocks clk_line]
set_clock_uncertainty -hold 0.05 [get_clocks clk_line]

# utp_clk
# the framer times the UTOPIA pins against this forwarded copy of clk_line at the west port
create_generated_clock -name utp_clk -source $line_mux -master_clock clk_line -divide_by 1 [get_ports utp_clk]
set_clock_uncertainty -setup 1.5 [get_clocks utp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks utp_clk]

# clk_mgmt
create_clock -name clk_mgmt -period 40.0 [get_ports clk_mgmt]
set_clock_uncertainty -setup 1.2 [get_clocks clk_mgmt]
set_clock_uncertainty -hold 0.05 [get_clocks clk_mgmt]

# functional mode
# the clock muxes pass the divided clocks
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
    # scan shift is off in functional mode, and the flow leaves scan_en free so that shift paths get hold repair
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/common.sdc

# axi and interrupt, east
set core_at [at_mean_arrival clk_core]
set axi_in [get_ports -filter "direction == input" axi_*]
set axi_out [concat [get_ports -filter "direction == output" axi_*] [get_ports irq]]
set_input_delay {*}$core_at -max 5.0 $axi_in
set_input_delay {*}$core_at -min 0.0 $axi_in
set_output_delay {*}$core_at -max 5.6 $axi_out
set_output_delay {*}$core_at -min 0.0 $axi_out

# register port, south
set mgmt_at [at_mean_arrival clk_mgmt]
set reg_in [get_ports -filter "direction == input" reg_*]
set reg_out [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$mgmt_at -max 16.0 $reg_in
set_input_delay {*}$mgmt_at -min 0.0 $reg_in
set_output_delay {*}$mgmt_at -max 18.0 $reg_out
set_output_delay {*}$mgmt_at -min 0.0 $reg_out

# utopia, west, against the forwarded clock at its pin
set utp_in [get_ports -filter "direction == input" utp?_*]
set utp_out [get_ports -filter "direction == output" utp?_*]
set_input_delay -clock utp_clk -max 26.0 $utp_in
set_input_delay -clock utp_clk -min 2.0 $utp_in
set_output_delay -clock utp_clk -max 20.0 $utp_out
set_output_delay -clock utp_clk -min -2.0 $utp_out

# scan, north
set_input_delay {*}$core_at -max 5.0 [get_ports scan_in*]
set_input_delay {*}$core_at -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_at -max 5.0 [get_ports scan_out*]
set_output_delay {*}$core_at -min 0.0 [get_ports scan_out*]
if {[info exists ::env(FLOW_SCAN_EN_FREE)]} {
    set_input_delay {*}$core_at -max 5.0 [get_ports scan_en]
    set_input_delay {*}$core_at -min 0.0 [get_ports scan_en]
}

source constraints/async.sdc
