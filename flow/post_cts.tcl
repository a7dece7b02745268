# port budgets against the built tree
source [file join $::env(PROJECT_DIR) flow modes.tcl]

# The gate copies added loads to the enable and test-enable nets of their gates, whose slew repair
# otherwise sees only after routing.
estimate_parasitics -placement
repair_design

# setup and hold repair at both corners in both modes
estimate_parasitics -placement
source [file join $::env(PROJECT_DIR) flow hold_classes.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose
