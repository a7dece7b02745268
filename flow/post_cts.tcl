# port budgets against the built tree
source [file join $::env(PROJECT_DIR) flow modes.tcl]

# setup and hold repair at both corners in both modes
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
