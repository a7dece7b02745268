read_db $::env(ODB)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
source constraints/func.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC).full

# The model takes no driver, port delay, derate or uncertainty from its SDC. A driving cell would be counted into
# every arc, and port delays and derates are the top's to set.
set dropped {set_driving_cell set_input_delay set_output_delay set_timing_derate set_clock_uncertainty}
set source [open $::env(SDC).full]
set sink [open $::env(SDC) w]
set skip 0
while {[gets $source line] >= 0} {
    if {!$skip} { set skip [expr {[lindex [split [string trim $line]] 0] in $dropped}] }
    if {!$skip} { puts $sink $line }
    if {[string index $line end] ne "\\"} { set skip 0 }
}
close $source
close $sink
