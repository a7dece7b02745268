# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAMs have a typical view only, so they take twice the derate of the cells
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# slew, also at the SRAM address and mask pins, whose own view asks for 0.04 ns, which no cell meets
set_max_transition 1.5 [current_design]
