# both modes, each at both corners
# Repair then sees shift-mode hold too: the paths between clk_mgmt and clk_core registers and the forwarded
# clock, which functional mode leaves untimed or times against other clocks.
set ::clock_tree_built 1
set_mode func
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

read_sdc -mode shift [file join $::env(PROJECT_DIR) constraints shift.sdc]
foreach corner {slow fast} {
    define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
