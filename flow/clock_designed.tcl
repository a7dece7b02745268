# clk_mgmt select beside its registers
# The select leaves the clock generator for the middle of the registers that it clocks, so that clk_mgmt
# runs from its pin on the south edge to them without a trip to the clk_core pin and back.
source [file join $::env(PROJECT_DIR) flow clock_build.tcl]
set mgmt_mux [$block findInst u_clocks.u_mgmt_mux.u_cell]
set mgmt_sinks {}
foreach iterm [[[$mgmt_mux findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set gclk [[$iterm getInst] findITerm GCLK]
    if {$gclk eq "NULL"} {
        lappend mgmt_sinks [clock_build::item $iterm 0]
        continue
    }
    foreach load [[$gclk getNet] getITerms] {
        if {[$load isInputSignal]} { lappend mgmt_sinks [clock_build::item $load 0] }
    }
}
if {[$mgmt_mux getGroup] ne "NULL"} { [$mgmt_mux getGroup] removeInst $mgmt_mux }
$mgmt_mux setDoNotTouch 0
clock_build::place $mgmt_mux {*}[clock_build::center $mgmt_sinks]

# buffers at even steps of less than 0.9 mm from a point on a net to an input, the first at the point
proc relay {feed from_x from_y iterm prefix master} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set from_x [expr {min(max($from_x, [$core xMin] + 5 * $dbu), [$core xMax] - 5 * $dbu)}]
    set from_y [expr {min(max($from_y, [$core yMin] + 5 * $dbu), [$core yMax] - 5 * $dbu)}]
    lassign [clock_build::pin_xy $iterm] to_x to_y
    set span [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set steps [expr {int(ceil($span / (900.0 * $dbu)))}]
    for {set step 0} {$step < $steps} {incr step} {
        set relay [odb::dbInst_create $block [clock_build::master $master] ${prefix}_$step]
        set net [odb::dbNet_create $block ${prefix}_${step}_net]
        $net setSigType [$feed getSigType]
        clock_build::attach [$relay findITerm A] $feed
        [$relay findITerm X] connect $net
        clock_build::place $relay [expr {$from_x + ($to_x - $from_x) * $step / $steps}] [expr {$from_y + ($to_y - $from_y) * $step / $steps}]
        set feed $net
    }
    clock_build::attach $iterm $feed
    utl::report "[[$iterm getInst] getName] [[$iterm getMTerm] getName]: $steps buffers over [expr {$span / $dbu}] um"
}

proc pin_center {port} {
    set box [[lindex [$port getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set mgmt_port [$block findBTerm clk_mgmt]
relay [$mgmt_port getNet] {*}[pin_center $mgmt_port] [$mgmt_mux findITerm A0] clock_relay clkbuf_16

# The select's own test_mode input now lies 2.6 mm from the other selects, which its driver can't reach
# within the slew limit: a chain of buffers starts beside the clock generator.
set select [$mgmt_mux findITerm S]
relay [$select getNet] {*}[clock_build::pin_xy [[$block findInst u_clocks.u_mem_mux.u_cell] findITerm S]] $select \
    clock_select_relay buf_8

# trees
set levels {core 0 mem 0 line 0 mgmt 0 mem_column 1}
if {[info exists ::env(CLOCK_LEVELS)]} { set levels [dict merge $levels $::env(CLOCK_LEVELS)] }

# The registers of each SRAM's wrapper stand together beside it, so clk_mem takes large leaf clusters. The
# leaf cells of clk_core and clk_line drive clock pins of small input only, so a branch cell takes many.
set clock_build::settings {mem {leaf_size 48 leaf_load 0.12} core {branch_size 32} line {branch_size 32}}
if {[info exists ::env(CLOCK_SETTINGS)]} { set clock_build::settings $::env(CLOCK_SETTINGS) }

# One buffer beside the pin drives the dividers, the matched delay and the clk_core tree. The pin alone
# gave the dividers a clock edge as slow as the driving cell's, and sign-off wants a tree between a clock
# pin and its registers.
set core_x [expr {[[$block getCoreArea] xMax] - 20 * $dbu}]
$clk_core setDoNotTouch 0
set root [odb::dbInst_create $block [clock_build::master clkbuf_16] clock_core_root]
set root_net [odb::dbNet_create $block clk_core_root]
$root_net setSigType CLOCK
foreach iterm [dict values $root_loads] { clock_build::attach $iterm $root_net }
[$root findITerm A] connect $clk_core
[$root findITerm X] connect $root_net
clock_build::place $root $core_x $pin_y

# the clk_core sinks leave the root net, which keeps the dividers and the matched delay
set core_sinks [odb::dbNet_create $block clk_core_sinks]
foreach iterm $tree_loads { clock_build::attach $iterm $core_sinks }
set core_levels [clock_build::build core $core_sinks $root_net $core_x $pin_y [dict get $levels core] 1]
utl::report "clock tree core: $core_levels levels"
odb::dbNet_destroy $core_sinks
$clk_core setDoNotTouch 1

# In shift mode the clk_mgmt select takes clk_core by buffers of its own from the clk_core pin, which
# arrive there about when the clk_core tree's middle levels do.
set core_port [$block findBTerm clk_core]
relay [$core_port getNet] {*}[pin_center $core_port] [$mgmt_mux findITerm A1] clock_shift_relay clkbuf_16

foreach {tree mux} {mem u_mem_mux line u_line_mux mgmt u_mgmt_mux} {
    set driver [[$block findInst u_clocks.$mux.u_cell] findITerm X]
    set net [$driver getNet]
    $net setDoNotTouch 0
    if {$tree eq "mem" && [dict get $levels mem_column]} {
        clock_build::column_tree $tree $net {*}[clock_build::pin_xy $driver]
        continue
    }
    utl::report "clock tree $tree: [clock_build::build $tree $net $net {*}[clock_build::pin_xy $driver] [dict get $levels $tree]] levels"
}
# The long wires of the trunks, from the clk_core pin's buffers and across and along the macro column, take
# double width and spacing, which cut their resistance and coupling.
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
set trunks 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set input [$inst findITerm A]
    if {![string match clock_* $name] || $input eq "NULL" || [$input getNet] eq "NULL"} continue
    if {[regexp {^clock_mem_[23]_} $name] || ([string match clock_core_* $name] && [$input getNet] eq $root_net)} {
        assign_ndr -ndr clock_trunk -net [[[clock_build::output $inst] getNet] getName]
        incr trunks
    }
}
utl::report "clock trunks: $trunks nets at double width and spacing"

# The cells at the roots join the clock generator's region beside the clk_core pin. Left out, legalization
# pushed them up to 150 um away, and the pin's wire then slowed the dividers by 0.3 ns.
set root_box [list [expr {$core_x - 60 * $dbu}] [expr {$pin_y - 60 * $dbu}] [expr {$core_x + 60 * $dbu}] [expr {$pin_y + 60 * $dbu}]]
foreach inst [$block getInsts] {
    if {![string match clock_*_* [$inst getName]] || [$inst getMaster] eq "NULL"} continue
    $inst setDoNotTouch 1
    [[clock_build::output $inst] getNet] setDoNotTouch 1
    lassign [$inst getLocation] x y
    if {$group ne "NULL" && $x >= [lindex $root_box 0] && $x <= [lindex $root_box 2] && $y >= [lindex $root_box 1] && $y <= [lindex $root_box 3]} {
        $group addInst $inst
    }
}
