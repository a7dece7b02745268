# release 1.2's routed layout: no cell may differ from release 1.1's, and the timing through the patch

foreach corner {slow fast} {
    set libs($corner) $::env([string toupper $corner]_LIB_FILES)
}
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $libs($corner) { read_liberty -corner $corner $lib }
}
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $::env(PROJECT_DIR) flow modes.tcl]
source $::env(PLAN_TCL)

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# nothing placed may differ from the start
set start {}
foreach line [split [string trim [read [open $::env(PLACES)]]] "\n"] {
    lassign [split $line " "] name x y master orient
    dict set start $name [list [list $x $y] $master $orient]
}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] ||
        [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]] ne [dict get $start $name]} {
        incr changed
        utl::warn ECO 915 "$name is new, moved or changed"
    }
}
if {$changed || [llength [$block getInsts]] != [dict size $start]} {
    utl::error ECO 916 "$changed cells added, moved or changed, [expr {[dict size $start] - [llength [$block getInsts]]}] removed"
}
utl::report "eco_rev12: [dict size $start] cells as in release 1.1"

# the router's rule check of the whole layout, counted from its report
file delete -force $reports/drc.rpt
drt::check_drc -output_file $reports/drc.rpt
if {![file exists $reports/drc.rpt]} {
    utl::error ECO 919 "the rule check wrote no report"
}
set violations [regexp -all -line {^\s*violation type:} [read [open $reports/drc.rpt]]]
utl::report "eco_rev12: $violations routing violations"

# timing on extracted wires: the worst paths through the spares and the changed nets in both modes
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/eco.spef
read_spef -corner slow $reports/eco.spef
read_spef -corner fast $reports/eco.spef
set patch_cells [get_cells [lmap entry $rev12_spares { lindex $entry 0 }]]
set patch_pins [get_pins -of_objects $patch_cells]
proc worst {check scene args} {
    set paths [find_timing_paths -path_delay $check -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
        -sort_by_slack {*}$args]
    if {![llength $paths]} { return "none" }
    set slack [tcl::mathfunc::min {*}[lmap path $paths { $path slack }]]
    return [format "%+.3f ns" [expr {$slack * 1e9}]]
}
foreach {mode scene} {func slow func fast shift shift_slow shift shift_fast} {
    set_mode $mode
    foreach {check kind} {max setup min hold} {
        utl::report [format "eco_rev12: %-10s %-5s worst slack %s, through the patch %s" $scene $kind \
            [worst $check $scene] [worst $check $scene -through $patch_pins]]
    }
}
foreach mode {func shift} {
    set_mode $mode
    report_checks -through $patch_pins -path_delay max -scenes [expr {$mode eq "func" ? "slow" : "shift_slow"}] \
        -group_path_count 5 -sort_by_slack -digits 3 > $reports/${mode}_setup.rpt
    report_checks -through $patch_pins -path_delay min -scenes [expr {$mode eq "func" ? "fast" : "shift_fast"}] \
        -group_path_count 5 -sort_by_slack -digits 3 > $reports/${mode}_hold.rpt
}
set_mode func
utl::report "eco_rev12: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
report_check_types -max_slew -max_capacitance -violators > $reports/electrical.rpt
utl::report "eco_rev12: [check_antennas] antenna misses"
write_db $::env(ODB_OUT)
