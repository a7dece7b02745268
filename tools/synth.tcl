# gatesyn script: gatesyn tools/synth.tcl OUT_DIR FILE_LIST SDC LIB.. -- LEF..
# With UNIT_REPORT set it keeps every module and only counts the cells of each unit, and CACHE_ENTRIES
# then sets the top's parameter.
lassign $argv out_dir file_list sdc
set rest [lrange $argv 3 end]
set split [lsearch -exact $rest --]
set libs [lrange $rest 0 [expr {$split - 1}]]
set lefs [lrange $rest [expr {$split + 1}] end]
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# libraries, macros last
read_liberty $libs
read_lef -tech [lindex $lefs 0]
read_lef -library [lrange $lefs 1 end]

# cells the layout must not get
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__*_0
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# sources
set sources {}
foreach line [split [string trim [read [open $file_list]]] \n] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
set unit_report [info exists ::env(UNIT_REPORT)]
if {$unit_report && [info exists ::env(CACHE_ENTRIES)]} {
    read_rtl -parameter CACHE_ENTRIES=$::env(CACHE_ENTRIES) -top dubhe_sar $sources
} else {
    read_rtl -top dubhe_sar $sources
}
if {$unit_report} {
    set_keep_hierarchy -all
}

# every register of the text keeps its own flip-flop, so sign-off can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design dubhe_sar
read_sdc -read_dir constraints -read_dir /opt/signoff $sdc

if {$unit_report} {
    synthesize -effort medium
    report_design_area
    report_cell_usage
} else {
    # area first at high effort: the same clock in some 7,500 um2 less than the default, which the core needs
    synthesize -effort high -goal area -stages $out_dir/stages
    report_design_area
    report_cell_usage -flat
    report_wns
    report_tns
    report_checks -path_count 3 -digits 3

    write_netlist -flat $out_dir/dubhe_sar.v
}
