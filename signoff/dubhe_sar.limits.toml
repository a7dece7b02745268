kind = "block"
kit = "sky130hd"
cells = 76000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk_mem"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "clk_line"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "utp_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "clk_mgmt"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "utp0_*"
modes = ["func"]
input_ns = [2.0, 26.0]
output_ns = [-2.0, 20.0]
against = "pin"

[[timing.port]]
name = "utp1_*"
modes = ["func"]
input_ns = [2.0, 26.0]
output_ns = [-2.0, 20.0]
against = "pin"

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 18.0]

[[goal]]
figure = "bench_cell_gap_max_line_cycles"
max = 53

[[goal]]
figure = "bench_state_writeback_max_core_cycles"
max = 8

[[goal]]
figure = "bench_workload_cells_min_stream"
min = 100

# Frozen outline: the core that 45% utilization of the synthesized cells and the ten SRAMs gives at 3.5:1,
# 1483.04 x 5189.76 um, and the die around it, 1491.28 x 5199.48 um = 7.754 mm2, rounded up.
[[goal]]
figure = "die_area_um2"
max = 7760000
