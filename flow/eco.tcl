# ECO on the routed database: the setup, hold, slew, capacitance and antenna misses that the route left are
# repaired in place and rerouted incrementally; a clean database is written back unchanged

source [file join $::env(PROJECT_DIR) flow routed_db.tcl]

# Hold is counted and repaired with a margin, since sign-off's extraction and derates read a few hold
# paths up to 20 ps worse than this one does.
set hold_margin 0.05

proc misses {stage} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
    write_spef $::env(REPORTS_DIR)/$stage.spef
    set counts {}
    foreach {mode scene} {func slow func fast shift shift_slow shift shift_fast} {
        set_mode $mode
        set setup [llength [find_timing_paths -path_delay max -scenes $scene -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
        set hold [llength [find_timing_paths -path_delay min -scenes $scene -slack_max $::hold_margin -group_path_count 100000 -endpoint_path_count 1]]
        utl::report [format "eco %s: %-10s setup misses %5d, hold under %.2f ns %5d" $stage $scene $setup $::hold_margin $hold]
        dict incr counts timing [expr {$setup + $hold}]
    }
    set_mode func
    dict set counts slew [sta::max_slew_violation_count]
    dict set counts capacitance [sta::max_capacitance_violation_count]
    dict set counts antennas [check_antennas]
    utl::report "eco $stage: [dict get $counts slew] slew, [dict get $counts capacitance] capacitance and [dict get $counts antennas] antenna misses"
    return $counts
}

set before [misses before]
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
if {[dict get $before timing] + [dict get $before slew] + [dict get $before capacitance] + [dict get $before antennas] == 0} {
    utl::report "eco: nothing to repair, the database is written back unchanged"
    write_db $::env(ODB_OUT)
    exit
}

# Repair on the extracted wires, which the incremental global route would otherwise replace by its own
# estimates, where the misses do not show. New and moved cells are placed among the fixed ones.
remove_fillers
global_route -start_incremental
read_spef $::env(REPORTS_DIR)/before.spef
set_mode func
repair_timing -setup -hold -hold_margin $hold_margin {*}$::env(ECO_REPAIR_ARGS)
repair_design
detailed_placement
global_route -end_incremental
repair_antennas -iterations 5 -ratio_margin 30
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64
filler_placement $::env(FILL_CELLS)
global_connect

set after [misses after]
utl::report "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added"
write_db $::env(ODB_OUT)
