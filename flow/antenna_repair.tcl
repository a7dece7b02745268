# The SRAM inputs carry the gate area of the run-time LEF, and a margin of 30% keeps rerouted nets clear of
# the limit.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# hold misses left after the repair on the global route
source [file join $::env(PROJECT_DIR) flow hold_classes.tcl]
