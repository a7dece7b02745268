# port budgets against the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# setup and hold repair at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
