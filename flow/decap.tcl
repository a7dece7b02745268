# decap beside the macro column
# The west gap and the channels, which the floorplan covers with soft blockages, take decap cells before
# detailed routing. The logic strip is left open, so that antenna repair after routing still finds room for
# diodes, and gets plain fill at the end.
set block [ord::get_db_block]
set strip_x0 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set strip_x0 [expr {max($strip_x0, [[$blockage getBBox] xMax])}]
    }
}
if {$strip_x0 == 0} {
    utl::error FLW 931 "no soft blockage marks the macro column"
}

# fill_1 and fill_2 close the gaps that no decap cell fits
filler_placement -prefix DECAP_ {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set kept 0
foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]} continue
    if {[[$inst getBBox] xMax] > $strip_x0} {
        odb::dbInst_destroy $inst
    } elseif {[string match sky130_fd_sc_hd__decap_* [[$inst getMaster] getName]]} {
        incr kept
    }
}
global_connect
utl::report "$kept decap cells west of [format %.2f [expr {$strip_x0 / double([$block getDbUnitsPerMicron])}]] um"
