create_clock -name clk_core -period 12.5 [get_ports clk_core]
set_input_delay 4.0 -clock clk_core [delete_from_list [all_inputs] [get_ports {clk_core rst_core_n}]]
set_output_delay 4.0 -clock clk_core [all_outputs]
