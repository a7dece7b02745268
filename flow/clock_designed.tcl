# clk_mgmt from its pin to the select
# The port on the south edge is some 3 mm of wire from the select beside clk_core. Buffers at even
# steps of less than 0.9 mm carry it, the first at the pin.
set mgmt_port [$block findBTerm clk_mgmt]
set mgmt_input [[$block findInst u_clocks.u_mgmt_mux.u_cell] findITerm A0]
set mgmt_pin [[lindex [$mgmt_port getBPins] 0] getBBox]
set from_x [expr {([$mgmt_pin xMin] + [$mgmt_pin xMax]) / 2}]
set from_y [expr {[[$block getCoreArea] yMin] + 5 * $dbu}]
lassign [$mgmt_input getAvgXY] found to_x to_y
set span [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
set steps [expr {int(ceil($span / (900.0 * $dbu)))}]
set feed [$mgmt_port getNet]
$feed setDoNotTouch 0
for {set step 0} {$step < $steps} {incr step} {
    set relay [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clock_relay_$step]
    set net [odb::dbNet_create $block clock_relay_${step}_net]
    $net setSigType CLOCK
    [$relay findITerm A] connect $feed
    [$relay findITerm X] connect $net
    $relay setLocation [expr {$from_x + ($to_x - $from_x) * $step / $steps}] [expr {$from_y + ($to_y - $from_y) * $step / $steps}]
    $relay setPlacementStatus PLACED
    set feed $net
}
[$mgmt_input getInst] setDoNotTouch 0
$mgmt_input disconnect
$mgmt_input connect $feed
[$mgmt_input getInst] setDoNotTouch 1
utl::report "clk_mgmt: $steps buffers over [expr {$span / $dbu}] um"

# trees
source [file join $::env(PROJECT_DIR) flow clock_build.tcl]
set root_pin [$tree_root findITerm X]
utl::report "clock tree core: [clock_build::build core [$root_pin getNet] $root_pin 1] levels"
foreach {tree mux} {mem u_mem_mux line u_line_mux mgmt u_mgmt_mux} {
    set driver [[$block findInst u_clocks.$mux.u_cell] findITerm X]
    utl::report "clock tree $tree: [clock_build::build $tree [$driver getNet] $driver 1] levels"
}
foreach inst [$block getInsts] {
    if {[string match clock_*_* [$inst getName]] && [$inst getMaster] ne "NULL"} {
        $inst setDoNotTouch 1
        [[clock_build::output $inst] getNet] setDoNotTouch 1
    }
}
