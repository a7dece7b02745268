# resets
set_input_delay 0.0 -clock clk_core [get_ports rst_n]
set_input_delay 0.0 -clock [expr {[llength [get_clocks -quiet clk_mgmt]] ? "clk_mgmt" : "clk_core"}] [get_ports mgmt_rst_n]
# rst_n and mgmt_rst_n assert at any time and release through their own synchronizers, so they only need a bound
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_n mgmt_rst_n}]
# a reset that releases through a synchronizer has no hold requirement against the clock
set_false_path -hold -from [get_ports {rst_n mgmt_rst_n}]

# clk_mgmt crossings
if {[llength [get_clocks -quiet clk_mgmt]]} {
    set core_clocks [get_clocks {clk_core clk_mem clk_line}]
    # The register port passes its request and acknowledge through sync_2ff and holds address and data until
    # the other side has taken them, so paths from clk_mgmt into the core clocks only need a bound.
    set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_mgmt] -to $core_clocks
    # the acknowledge and read data go back to clk_mgmt under the same handshake
    set_max_delay 12.5 -ignore_clock_latency -from $core_clocks -to [get_clocks clk_mgmt]
    # a synchronizer's first stage and a held data register take no hold check against the other clock
    set_false_path -hold -from [get_clocks clk_mgmt] -to $core_clocks
    # the same holds for the registers on the clk_mgmt side
    set_false_path -hold -from $core_clocks -to [get_clocks clk_mgmt]
}
