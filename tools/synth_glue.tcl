# gatesyn script for an ECO's glue: gatesyn tools/synth_glue.tcl OUT_DIR TOP FILE_LIST SDC LIB.. -- LEF..
# The settings are those of tools/synth.tcl, so that the glue's cells are what the design's synthesis
# would give.
lassign $argv out_dir top file_list sdc
set rest [lrange $argv 4 end]
set split [lsearch -exact $rest --]
set libs [lrange $rest 0 [expr {$split - 1}]]
set lefs [lrange $rest [expr {$split + 1}] end]
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_liberty $libs
read_lef -tech [lindex $lefs 0]
read_lef -library [lrange $lefs 1 end]

set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__*_0
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

set sources {}
foreach line [split [string trim [read [open $file_list]]] \n] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
read_rtl -top $top $sources

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top
read_sdc $sdc

synthesize -effort medium
report_design_area
report_cell_usage -flat
report_wns
write_netlist -flat $out_dir/$top.v
