read_db $::env(ODB)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_spef $::env(SPEF)
read_sdc $::env(SDC)

write_timing_model -library_name dubhe_sar_$::env(CORNER) -cell_name dubhe_sar $::env(RAW_LIB)

set figures [open $::env(FIGURES) w]
puts $figures "corner $::env(CORNER)"

# clock latency at the registers of each clock that enters at a pin
# The dividers stand right at the root and would set the minimum, so the registers that feed a clock mux are left
# out.
set dividers {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {![get_property $clock is_generated] || [get_ports -quiet [get_full_name $source]] ne ""} continue
        foreach input [get_pins -of_objects [get_cells -of_objects $source] -filter "direction == input"] {
            foreach driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"] {
                lappend dividers [get_full_name [get_cells -of_objects $driver]]
            }
        }
    }
}

foreach clock {clk_core clk_mgmt} {
    set fall_edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 1]]
    set rise {}
    set fall {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[lmap other [get_property $pin clocks] { get_name $other }] ne $clock} continue
        if {[get_full_name [$pin instance]] in $dividers} continue
        lappend rise [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
        lappend fall [expr {[get_property $pin arrival_min_fall] - $fall_edge}] \
            [expr {[get_property $pin arrival_max_fall] - $fall_edge}]
    }
    set mean [expr {[tcl::mathop::+ {*}$rise] / [llength $rise]}]
    puts $figures [format "clock_tree %s %.5f %.5f %.5f %.5f %.5f %d" $clock \
        [tcl::mathfunc::min {*}$rise] [tcl::mathfunc::max {*}$rise] \
        [tcl::mathfunc::min {*}$fall] [tcl::mathfunc::max {*}$fall] $mean [expr {[llength $rise] / 2}]]
}

# utopia ports against utp_clk at its own pin
# The model writer relates setup, hold and clock-to-output only to clocks defined on a pin of the block, and the
# UTOPIA registers run on clk_line, which starts inside. Their arcs are measured here against utp_clk instead.
set period [get_property [get_clocks utp_clk] period]
puts $figures "period utp_clk $period"
set utp_in [get_ports -filter "direction == input" utp?_*]
set utp_out [get_ports -filter "direction == output" utp?_*]
set_input_delay 0.0 -clock utp_clk $utp_in
set_output_delay 0.0 -clock utp_clk $utp_out

foreach port $utp_in {
    puts $figures [format "utopia_input %s %.5f %.5f %.5f %.5f" [get_full_name $port] \
        [expr {$period - [get_property $port slack_max_rise]}] [expr {$period - [get_property $port slack_max_fall]}] \
        [expr {-[get_property $port slack_min_rise]}] [expr {-[get_property $port slack_min_fall]}]]
}

foreach load {0.0005 0.002 0.005 0.01 0.02 0.05 0.1} {
    set_load $load $utp_out
    foreach port $utp_out {
        puts $figures [format "utopia_output %s %s %.5f %.5f %.5f %.5f" [get_full_name $port] $load \
            [expr {$period - [get_property $port slack_max_rise]}] [expr {$period - [get_property $port slack_max_fall]}] \
            [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
    }
}
# resets under their bound
# The SDC bounds each reset by 12.5 ns with the clock latency ignored, and the model writer subtracts the latency
# all the same, so the recovery of each reset is measured here as the SDC times it.
set reset_bound 12.5
set_input_delay 0.0 -clock clk_core [get_ports rst_n]
set_input_delay 0.0 -clock clk_mgmt [get_ports mgmt_rst_n]
foreach port [get_ports {rst_n mgmt_rst_n}] {
    puts $figures [format "reset %s %.5f %.5f" [get_full_name $port] \
        [expr {$reset_bound - [get_property $port slack_max_rise]}] [expr {$reset_bound - [get_property $port slack_max_fall]}]]
}
close $figures
