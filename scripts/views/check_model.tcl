# With MODEL set, the Liberty model around a wrapper; else the block with its extracted parasitics. Both get the
# same clocks at the pins and zero port delays, and the table holds each port's slacks.
if {[info exists ::env(MODEL)]} {
    read_liberty $::env(MODEL)
    read_verilog $::env(WRAPPER)
    link_design dubhe_sar_wrapper
    create_clock -name clk_core -period 12.5 [get_ports clk_core]
    create_clock -name clk_mgmt -period 40.0 [get_ports clk_mgmt]
    # as at the top, the forwarded clock starts on the block's pin
    create_generated_clock -name utp_clk -source [get_ports clk_core] -divide_by 4 [get_pins u_block/utp_clk]
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_n mgmt_rst_n}]
    set_false_path -hold -from [get_ports {rst_n mgmt_rst_n}]
    set_load 0.020 [all_outputs]
    proc port_net {name} { return $name }
} else {
    read_db $::env(ODB)
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
    read_spef $::env(SPEF)
    read_sdc $::env(SDC)
    proc port_net {name} { [[[ord::get_db_block] findBTerm $name] getNet] getName }
}

# ports by interface clock
set interfaces {
    clk_core {axi_* irq rst_n}
    clk_mgmt {reg_* mgmt_rst_n}
    utp_clk {utp0_* utp1_*}
}
set table [open $::env(TABLE) w]
dict for {clock patterns} $interfaces {
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    set_input_delay 0.0 -clock $clock $inputs
    set_output_delay 0.0 -clock $clock $outputs
}

dict for {clock patterns} $interfaces {
    foreach port [get_ports -filter "direction != inout" $patterns] {
        set slacks {}
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            set slack [get_property $port $property]
            lappend slacks [expr {abs($slack) > 1e6 ? "none" : [format %.4f $slack]}]
        }
        # a port that reaches no cell has nothing to time
        if {[get_pins -quiet -of_objects [get_nets [port_net [get_full_name $port]]]] eq ""} {
            set slacks {none none none none}
        }
        puts $table "[get_full_name $port] [get_property $port direction] $clock $slacks"
    }
}

# utp_clk at the pin that drives its port, late and early, after each edge of clk_core
set driver [get_pins -of_objects [get_nets [port_net utp_clk]] -filter "direction == output"]
set fall_edge [sta::time_sta_ui [lindex [[lindex [get_clocks utp_clk] 0] waveform] 1]]
set early {arrival_min_rise arrival_min_fall}
if {[info exists ::env(MODEL)]} {
    # The model's arc has one table for early and late, and the early arrival on the pin where the clock is
    # created reads 0, so the late one stands for both.
    set early {arrival_max_rise arrival_max_fall}
}
puts $table [format "utp_clk latency clk_core %.4f %.4f %.4f %.4f" [get_property $driver arrival_max_rise] \
    [expr {[get_property $driver arrival_max_fall] - $fall_edge}] [get_property $driver [lindex $early 0]] \
    [expr {[get_property $driver [lindex $early 1]] - $fall_edge}]]

# paths from an input straight to an output
set through [find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] -path_delay min_max -group_path_count 1000]
puts $table "through [llength $through]"
close $table
