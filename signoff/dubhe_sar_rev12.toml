include = "signoff/dubhe_sar.limits.toml"
design = "$build/dubhe_sar_rev12/src/design.json"

# the build folder, which a run elsewhere gives with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/dubhe_sar_rev12/synth/dubhe_sar.v"
def = "$build/dubhe_sar_rev12/final.def"
gds = "$build/dubhe_sar_rev12/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/dubhe_sar/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { slow = "$build/dubhe_sar/macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", typical = "$build/dubhe_sar/macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "$build/dubhe_sar/macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

[[timing.macro_pin]]
name = ["*.u_ram/addr0*", "*.u_ram/addr1*", "*.u_ram/wmask0*"]
reason = "the SRAM view asks for 0.04 ns at its address and mask pins, which no cell of the kit drives; they are held to the SDC's 1.5 ns"

# the clock gate checker reaches inside the design, which the bench itself may not
[[extra_bench]]
top = "dubhe_sar_tb"
files = ["$build/dubhe_sar_rev12/src/tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv", "$build/dubhe_sar_rev12/src/tb/sar_ref_model.sv",
         "$build/dubhe_sar_rev12/src/tb/sar_tests.sv", "$build/dubhe_sar_rev12/src/tb/axi_host_model.sv",
         "$build/dubhe_sar_rev12/src/tb/utopia_phy_model.sv", "$build/dubhe_sar_rev12/src/tb/reg_host.sv",
         "$build/dubhe_sar_rev12/src/tb/dubhe_sar_tb.sv", "$build/dubhe_sar_rev12/src/tb/clock_gate_check.sv"]
plusargs = ["+test=workload +gate_checks"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 8 chains after global placement"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[allow]]
what = "constant_output"
names = ["axi_arburst", "axi_awburst", "axi_arsize", "axi_awsize"]
reason = "every burst is INCR and every beat carries 8 bytes"

[[allow]]
what = "constant_output"
names = ["axi_awid"]
reason = "every write uses ID 0, so that the slave completes writes in order"

[[allow]]
what = "constant_output"
names = ["axi_wstrb"]
reason = "payload and descriptor writes are whole 8-byte beats"

[[allow]]
what = "unread_input"
names = ["axi_bid"]
reason = "with one write ID the response ID carries nothing"

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "no exclusive access is made, so only bit 1 tells an error (SLVERR or DECERR) from OKAY"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port takes byte addresses of 32-bit registers and ignores the two low bits"

[[crossing]]
scheme = "other"
from = ["rst_n", "mgmt_rst_n"]
modes = ["shift"]
reason = "in shift mode the resets bypass their synchronizers and come straight from the pins, which the tester holds"

[[crossing]]
scheme = "reset"
from = ["rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "asserted at any time and released through a synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_level", "u_regs.ack_level"]
reason = "request and acknowledge levels of the register port's four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_we", "u_regs.hold_addr", "u_regs.hold_wdata", "u_regs.read_data"]
reason = "held stable from before the request level rises until its acknowledge has come back through the synchronizer"

# the top joins the met5 straps at both long edges, every eighth strap
[power]
sources.VDD = [
    ["met5", 10.0, 32.64], ["met5", 1400.0, 32.64], ["met5", 10.0, 250.24], ["met5", 1400.0, 250.24],
    ["met5", 10.0, 467.84], ["met5", 1400.0, 467.84], ["met5", 10.0, 685.44], ["met5", 1400.0, 685.44],
    ["met5", 10.0, 903.04], ["met5", 1400.0, 903.04], ["met5", 10.0, 1120.64], ["met5", 1400.0, 1120.64],
    ["met5", 10.0, 1338.24], ["met5", 1400.0, 1338.24], ["met5", 10.0, 1555.84], ["met5", 1400.0, 1555.84],
    ["met5", 10.0, 1773.44], ["met5", 1400.0, 1773.44], ["met5", 10.0, 1991.04], ["met5", 1400.0, 1991.04],
    ["met5", 10.0, 2208.64], ["met5", 1400.0, 2208.64], ["met5", 10.0, 2426.24], ["met5", 1400.0, 2426.24],
    ["met5", 10.0, 2643.84], ["met5", 1400.0, 2643.84], ["met5", 10.0, 2861.44], ["met5", 1400.0, 2861.44],
    ["met5", 10.0, 3079.04], ["met5", 1400.0, 3079.04], ["met5", 10.0, 3296.64], ["met5", 1400.0, 3296.64],
    ["met5", 10.0, 3514.24], ["met5", 1400.0, 3514.24], ["met5", 10.0, 3731.84], ["met5", 1400.0, 3731.84],
    ["met5", 10.0, 3949.44], ["met5", 1400.0, 3949.44], ["met5", 10.0, 4167.04], ["met5", 1400.0, 4167.04],
    ["met5", 10.0, 4384.64], ["met5", 1400.0, 4384.64], ["met5", 10.0, 4602.24], ["met5", 1400.0, 4602.24],
    ["met5", 10.0, 4819.84], ["met5", 1400.0, 4819.84],
]
sources.VSS = [
    ["met5", 10.0, 19.04], ["met5", 1400.0, 19.04], ["met5", 10.0, 236.64], ["met5", 1400.0, 236.64],
    ["met5", 10.0, 454.24], ["met5", 1400.0, 454.24], ["met5", 10.0, 671.84], ["met5", 1400.0, 671.84],
    ["met5", 10.0, 889.44], ["met5", 1400.0, 889.44], ["met5", 10.0, 1107.04], ["met5", 1400.0, 1107.04],
    ["met5", 10.0, 1324.64], ["met5", 1400.0, 1324.64], ["met5", 10.0, 1542.24], ["met5", 1400.0, 1542.24],
    ["met5", 10.0, 1759.84], ["met5", 1400.0, 1759.84], ["met5", 10.0, 1977.44], ["met5", 1400.0, 1977.44],
    ["met5", 10.0, 2195.04], ["met5", 1400.0, 2195.04], ["met5", 10.0, 2412.64], ["met5", 1400.0, 2412.64],
    ["met5", 10.0, 2630.24], ["met5", 1400.0, 2630.24], ["met5", 10.0, 2847.84], ["met5", 1400.0, 2847.84],
    ["met5", 10.0, 3065.44], ["met5", 1400.0, 3065.44], ["met5", 10.0, 3283.04], ["met5", 1400.0, 3283.04],
    ["met5", 10.0, 3500.64], ["met5", 1400.0, 3500.64], ["met5", 10.0, 3718.24], ["met5", 1400.0, 3718.24],
    ["met5", 10.0, 3935.84], ["met5", 1400.0, 3935.84], ["met5", 10.0, 4153.44], ["met5", 1400.0, 4153.44],
    ["met5", 10.0, 4371.04], ["met5", 1400.0, 4371.04], ["met5", 10.0, 4588.64], ["met5", 1400.0, 4588.64],
    ["met5", 10.0, 4806.24], ["met5", 1400.0, 4806.24],
]

# Release 1.2 changes metal only. Its layout keeps release 1.1's cells, fill and tie cells included, in their
# places, and the change rewires spare cells of release 1.1 below met5.
[frozen]
start = "$build/dubhe_sar_irqmod/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["met5", "via4"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# hand-off views of release 1.2, committed from the ECO's layout
[[rebuilt]]
committed = "views/1.2/dubhe_sar.lef"
built = "$build/dubhe_sar_rev12/views/dubhe_sar.lef"

[[rebuilt]]
committed = "views/1.2/dubhe_sar_*.lib"
built = "$build/dubhe_sar_rev12/views/dubhe_sar_*.lib"

[[rebuilt]]
committed = "views/1.2/dubhe_sar.sdc"
built = "$build/dubhe_sar_rev12/views/dubhe_sar.sdc"

[[rebuilt]]
committed = "views/1.2/utopia_pins.csv"
built = "$build/dubhe_sar_rev12/views/utopia_pins.csv"

# faults in the logic that release 1.2 changes, planted in the patched copy that the bench reads
[[fault]]
patch = "eco/faults/bound_early.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/bound_count_three.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/revision_value.patch"
fails = "bench"
