include = "signoff/dubhe_sar.limits.toml"
design = "design.json"

# the build folder, which a run elsewhere gives with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/dubhe_sar/synth/dubhe_sar.v"
def = "$build/dubhe_sar/final.def"
gds = "$build/dubhe_sar/final.gds"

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
files = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv", "tb/sar_ref_model.sv", "tb/sar_tests.sv", "tb/axi_host_model.sv",
         "tb/utopia_phy_model.sv", "tb/reg_host.sv", "tb/dubhe_sar_tb.sv", "tb/clock_gate_check.sv"]
plusargs = ["+test=workload +gate_checks"]

# The rtl check's reading of the RTL names the counter of prefetch slot 4 as bits 4 to 7 of slot_starts,
# where synthesis keeps slot_starts[4][0] to [3] as for the other slots, so those four flip-flops find no
# partner and hit_long, which reads them, is compared by the random runs. Slot 4's head index meets the same
# naming (slot_head[2] and [3] against slot_head[4][0] and [1]), and the slot's descriptor entries, which it
# selects, are then compared by the random runs. The placed netlist is proven equal to the RTL by the
# equivalence check of make equiv.
[[retimed]]
registers = ["u_segmentation.slot_starts*"]
reason = "the RTL read names slot 4's start counter as slot_starts[4] to [7], synthesis as slot_starts[4][0] to [3]"

[[retimed]]
registers = ["u_segmentation.slot_head*"]
reason = "the RTL read names slot 4's head index as slot_head[2] and [3], synthesis as slot_head[4][0] and [1]"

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
from = ["rst_n"]
to = ["u_clocks.u_core_reset_sync.*", "u_clocks.u_mem_reset_sync.*", "u_clocks.u_line_reset_sync.*",
      "u_clocks.u_divider_sync.stage1_q"]
modes = ["func"]
reason = "asserted at any time and released through a synchronizer for clk_core, clk_mem and clk_line, and taken by the dividers through a plain synchronizer"

[[crossing]]
scheme = "reset"
from = ["mgmt_rst_n"]
to = ["u_clocks.u_mgmt_reset_sync.*"]
modes = ["func"]
reason = "asserted at any time and released through a synchronizer for clk_mgmt"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_regs.u_core_alive_sync.stage1_q"]
modes = ["func"]
reason = "the register port takes the core reset as data, so that every clk_mgmt flip-flop sees its assertion at the same edge"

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

# hand-off views, committed from the signed-off layout and rebuilt by make views on every full run
[[rebuilt]]
committed = "views/dubhe_sar.lef"
built = "$build/dubhe_sar/views/dubhe_sar.lef"

[[rebuilt]]
committed = "views/dubhe_sar_*.lib"
built = "$build/dubhe_sar/views/dubhe_sar_*.lib"

[[rebuilt]]
committed = "views/dubhe_sar.sdc"
built = "$build/dubhe_sar/views/dubhe_sar.sdc"

[[rebuilt]]
committed = "views/utopia_pins.csv"
built = "$build/dubhe_sar/views/utopia_pins.csv"

# faults planted in the moderation bound and REVISION, which the bench must catch
[[fault]]
patch = "signoff/faults/bound_early.patch"
fails = "bench"

[[fault]]
patch = "signoff/faults/bound_count_three.patch"
fails = "bench"

[[fault]]
patch = "signoff/faults/revision_value.patch"
fails = "bench"

# faults planted in the prefetch rule above interval 2: the slot held past the read, and the spacing lost
[[fault]]
patch = "signoff/faults/park_keeps_slot.patch"
fails = "bench"

[[fault]]
patch = "signoff/faults/spacing_lost.patch"
fails = "bench"

# fault planted in the count of read bursts with an error beat
[[fault]]
patch = "signoff/faults/error_burst_id.patch"
fails = "bench"
