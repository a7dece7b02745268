source [file join $::env(PROJECT_DIR) flow cell_padding.tcl]

# dividers at the root
# The divider flops and the delay cell matched to them drive the clock muxes. They move off the clk_core
# net onto a buffer of their own at the pin, which the tree builder leaves alone, so that clk_mem and
# clk_line start from the root of clk_core rather than from one of its leaves.
set block [ord::get_db_block]
set root_loads {}
foreach mux [$block getInsts] {
    if {![string match *_mux.u_cell [$mux getName]]} continue
    foreach input {A0 A1} {
        foreach iterm [[[$mux findITerm $input] getNet] getITerms] {
            if {![$iterm isOutputSignal]} continue

            # back through the matched delay's cells to the one on the clk_core net
            set driver [$iterm getInst]
            while {1} {
                set load [$driver findITerm CLK]
                if {$load eq "NULL"} { set load [$driver findITerm A] }
                if {$load eq "NULL" || [[$load getNet] getName] eq "clk_core"} break
                [$load getNet] setDoNotTouch 1
                foreach upstream [[$load getNet] getITerms] {
                    if {[$upstream isOutputSignal]} { set driver [$upstream getInst] }
                }
            }
            if {$load ne "NULL"} { dict set root_loads [$driver getName] $load }
        }
    }
}
if {[dict size $root_loads] != 3} {
    utl::error FLW 941 "expected two dividers and the matched delay on the clock muxes, found [dict keys $root_loads]"
}

# The dividers take the strongest flop of their kind. With the smallest, the divider ran 0.14 ns behind the
# matched delay at ss, and clk_mem reached the crossings that much later than clk_core.
foreach name [dict keys $root_loads] {
    set inst [$block findInst $name]
    if {[string match *dfxtp* [[$inst getMaster] getName]]} {
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__dfxtp_4]
        $inst setDoNotTouch $kept
    }
}

# The nets from the dividers and the matched delay into the muxes get no tree. Left free, the tree builder
# strung buffers on the matched delay's net to balance the mux inputs, and shift mode lost 1.9 ns against
# functional mode. A net from a port (clk_mgmt) keeps its buffers.
foreach mux [$block getInsts] {
    if {![string match *_mux.u_cell [$mux getName]]} continue
    foreach input {A0 A1} {
        set net [[$mux findITerm $input] getNet]
        if {[llength [$net getBTerms]] == 0} {
            $net setDoNotTouch 1
        }
    }
}

# The port net gets no tree of its own. It drives a buffer for the dividers and the matched delay, and a
# delay cell of the kind that matches the dividers in shift mode, behind which the tree of clk_core is
# built. That delay stands for the divider's clock-to-output and mux, so the clk_core tree reaches the
# crossing registers together with the divided trees.
set clk_core [[$block findBTerm clk_core] getNet]
proc root_buffer {name master net_name loads} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach load $loads {
        set inst [$load getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $load disconnect
        $load connect $net
        $inst setDoNotTouch $kept
    }
    return $buffer
}
set tree_loads {}
foreach iterm [$clk_core getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact [dict values $root_loads] $iterm] < 0} { lappend tree_loads $iterm }
}
set designed [expr {[info exists ::env(CLOCK_TREES)] && $::env(CLOCK_TREES) eq "designed"}]
set dbu [$block getDbUnitsPerMicron]
set clock_pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_y [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]
set group [[[lindex [dict values $root_loads] 0] getInst] getGroup]
set placements {}
if {!$designed} {
    set tree_root [root_buffer clock_tree_root sky130_fd_sc_hd__clkbuf_16 clk_core_tree $tree_loads]
    set divider_root [root_buffer clock_divider_root sky130_fd_sc_hd__clkbuf_8 clk_core_dividers [dict values $root_loads]]
    set tree_delay [root_buffer clock_tree_delay sky130_fd_sc_hd__clkdlybuf4s50_2 clk_core_delayed [list [$tree_root findITerm A]]]
    [$divider_root findITerm A] connect $clk_core
    [$tree_delay findITerm A] connect $clk_core
    foreach buffer [list $divider_root $tree_delay] {
        $buffer setDoNotTouch 1
        [[$buffer findITerm X] getNet] setDoNotTouch 1
    }
    set placements [list $tree_root 20 $divider_root 30 $tree_delay 40]
}
$clk_core setDoNotTouch 1

# the root cells join the clock generator beside the pin
foreach {buffer offset} $placements {
    $buffer setLocation [expr {[[$block getCoreArea] xMax] - $offset * $dbu}] $pin_y
    $buffer setPlacementStatus PLACED
    if {$group ne "NULL"} {
        $group addInst $buffer
    }
}

# forwarded clock
# The utp_clk port moves off the clk_line root net behind a delay cell beside the pin. The tree builder
# times the cell like a register, so the forwarded clock leaves with the line registers' clock, also in
# shift mode, where the port is timed as an output against the clk_core registers. There a clock buffer
# left it 0.23 ns short of output hold at ss (route-005), and the shorter delay cell 0.06 ns at ff
# (route-007), so the cell is the slowest delay buffer.
set forwarded [$block findBTerm utp_clk]
set line_net [$forwarded getNet]

# the root net keeps the port's name otherwise, and a reader that joins nets by name to ports then sees
# the select and the delay cell drive the port together
$line_net rename clk_line_root
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1] utp_clk_buffer]
set port_net [odb::dbNet_create $block utp_clk_port]
$port_net setSigType CLOCK
$forwarded disconnect
$forwarded connect $port_net
[$port_buffer findITerm A] connect $line_net
[$port_buffer findITerm X] connect $port_net
$port_buffer setDoNotTouch 1
$port_net setDoNotTouch 1
set utp_pin [[lindex [$forwarded getBPins] 0] getBBox]
$port_buffer setLocation [expr {[[$block getCoreArea] xMin] + 5 * $dbu}] [expr {([$utp_pin yMin] + [$utp_pin yMax]) / 2}]
$port_buffer setPlacementStatus PLACED

# clk_line delay
# The clk_line tree is two to three levels shallower than the clk_core tree, and the builder does not
# delay it to meet clk_core at the crossings once skew is bounded (1.7 ns apart at ss). Two delay cells
# behind the select, beside it at the pin, make up about 1.5 ns at ss.
if {!$designed} {
    set line_root [[[$block findInst u_clocks.u_line_mux.u_cell] findITerm X] getNet]
    set line_loads [lmap iterm [$line_root getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set second [root_buffer clock_line_delay_2 sky130_fd_sc_hd__clkdlybuf4s25_2 clk_line_delayed $line_loads]
    set first [root_buffer clock_line_delay_1 sky130_fd_sc_hd__clkdlybuf4s50_2 clk_line_between [list [$second findITerm A]]]
    [$first findITerm A] connect $line_root
    foreach {delay offset} [list $first 50 $second 60] {
        $delay setLocation [expr {[[$block getCoreArea] xMax] - $offset * $dbu}] $pin_y
        $delay setPlacementStatus PLACED
        $delay setDoNotTouch 1
        if {$group ne "NULL"} {
            $group addInst $delay
        }
    }
    $line_root setDoNotTouch 1
    [[$first findITerm X] getNet] setDoNotTouch 1
}

if {$designed} {
    source [file join $::env(PROJECT_DIR) flow clock_designed.tcl]
}

global_connect
detailed_placement
utl::report "dividers at the root: [dict keys $root_loads]"
