set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set band [expr {50.0 * $dbu}]

# the clock port behind a register, through buffers, inverters, clock gates and the functional input of
# a clock mux
proc clock_source {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        set iterm ""
        foreach pin {A CLK A0} {
            if {[$driver findITerm $pin] ne "NULL"} { set iterm [$driver findITerm $pin]; break }
        }
        if {$iterm eq ""} { return [$driver getName] }
    }
    return ""
}

# clk_mgmt flops sit together near the end of the last chain, so that one chain crosses into that clock and
# back once, and no scan port is timed against it
set flops {}
set mgmt_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
    if {![string match sky130_fd_sc_hd__s*df* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    if {[clock_source $inst] eq "clk_mgmt"} {
        lappend mgmt_flops [list $inst $x $y]
    } else {
        lappend flops [list $inst $x $y]
    }
}
set total [expr {[llength $flops] + [llength $mgmt_flops]}]
if {[llength $flops] < $chain_count} {
    utl::error FLW 921 "only [llength $flops] scan flops"
}

# a reset pin tied off by a constant cell doesn't count
proc can_end {inst mgmt_names} {
    if {[string match *.stage1_q* [$inst getName]] || [dict exists $mgmt_names [$inst getName]]} { return 0 }
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} { return 0 }
    foreach iterm [[$reset getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match sky130_fd_sc_hd__conb_* [[[$iterm getInst] getMaster] getName]]} { return 0 }
    }
    return 1
}
set mgmt_names {}
foreach member $mgmt_flops { dict set mgmt_names [[lindex $member 0] getName] 1 }

proc serpentine {members band} {
    set top [lindex [lsort -integer -decreasing -index 2 $members] 0 2]
    set keyed {}
    foreach member $members {
        lassign $member inst x y
        set row [expr {int(($top - $y) / $band)}]
        lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $entry 0 }]
}

# chains of equal length, north to south, each laid out in serpentine bands
set flops [lsort -integer -decreasing -index 2 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    if {$chain == $chain_count - 1} {
        set length [expr {[llength $flops] - $start}]
    }
    set ordered [serpentine [lrange $flops $start [expr {$start + $length - 1}]] $band]
    set start [expr {$start + $length}]
    if {$chain == $chain_count - 1 && [llength $mgmt_flops]} {
        set ordered [concat [lrange $ordered 0 end-1] [serpentine $mgmt_flops $band] [lrange $ordered end end]]
    }

    # The last flop in the stitch order that has an asynchronous reset moves to the end, so that scan_out is
    # known after a reset in functional mode. A synchronizer's first stage or a clk_mgmt flop never ends a chain.
    set last [expr {[llength $ordered] - 1}]
    for {set back $last} {$back >= 0} {incr back -1} {
        if {[can_end [lindex $ordered $back] $mgmt_names]} break
    }
    if {$back < 0} {
        utl::error FLW 922 "chain $chain holds no flop with an asynchronous reset to end on"
    }
    if {$back != $last} {
        set ordered [concat [lreplace $ordered $back $back] [list [lindex $ordered $back]]]
    }
    lappend chains $ordered
}
utl::report "scan: $total flops, [llength $mgmt_flops] of them on clk_mgmt"

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_q"]
        $q connect $net
    }
    return $net
}

# a port buffer, placed inside the core next to the port's pin
proc port_buffer {bterm name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] $name]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 10000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# stitch
set chain 0
foreach ordered $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        utl::error FLW 923 "no scan_in or scan_out port for chain $chain"
    }
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $port_net
    }
    set buffer [port_buffer $scan_in "scan_in_buffer_$chain"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $previous
    foreach inst $ordered {
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} { $scd disconnect }
        $scd connect $previous
        set previous [output_net $inst]
    }

    # the scan output leaves its tie cell for the last flop
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            $iterm disconnect
            if {[string match sky130_fd_sc_hd__conb_* [[$driver getMaster] getName]]} {
                set used 0
                foreach other [$driver getITerms] {
                    if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} { set used 1 }
                }
                if {!$used} { odb::dbInst_destroy $driver }
            }
        }
        if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 0} { odb::dbNet_destroy $tied }
    }
    set buffer [port_buffer $scan_out "scan_out_buffer_$chain"]
    set out_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    $scan_out connect $out_net
    utl::report "chain $chain: [llength $ordered] flops, [[lindex $ordered 0] getName] to [[lindex $ordered end] getName]"
    incr chain
}

# the port buffers join the supplies
global_connect
