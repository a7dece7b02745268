# Clock balance on the routed database: the trees of clk_core and clk_mem are timed on wires extracted with
# the PDK's max rules, as the views and the sign-off extract them at ss, and resized, the resized cells are legalized among the fixed ones, and their nets are routed again

source [file join $::env(PROJECT_DIR) flow routed_db.tcl]
source [file join $::env(PROJECT_DIR) flow clock_balance.tcl]
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

# resize
set block [ord::get_db_block]
remove_fillers
global_route -start_incremental
set changed {}
foreach {tree driver} {core clock_core_root mem u_clocks.u_mem_mux.u_cell} {
    set net [[clock_balance::output [$block findInst $driver]] getNet]
    foreach inst [clock_balance::balance $tree $net] { dict set changed $inst 1 }
}

# only the resized cells move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# their nets are routed again
set nets {}
foreach inst [dict keys $changed] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets $net 1 }
    }
}
foreach net [dict keys $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::report "clock balance: [dict size $changed] cells resized, [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/balance_drc.rpt -droute_end_iter 64
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ODB_OUT)
