# release 1.1 on the final database of release 1.0

foreach corner {slow fast} {
    set libs($corner) $::env([string toupper $corner]_LIB_FILES)
}
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $libs($corner) { read_liberty -corner $corner $lib }
}
read_db $::env(ODB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $::env(PROJECT_DIR) flow modes.tcl]
source [file join $::env(PROJECT_DIR) flow cell_padding.tcl]
source $::env(GLUE_TCL)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

# start state, for the count of moved cells
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc register {name} {
    set prefix "[escaped $name]$"
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [$inst getName]] == 0} { return $inst }
    }
    utl::error ECO 901 "no register $name in the layout"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error ECO 902 "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# glue ports on the frozen nets; the two events and the read data bits are cut from their flops' D pins
set events {event_tx_done 0 event_rx_done 1}
set port_nets {}
set rewired {}
foreach {direction port} $glue_ports {
    if {$port in {clk_core}} continue
    if {[regexp {^(access_step|access_addr|access_wdata)\[(\d+)\]$} $port -> bus bit]} {
        dict set port_nets $port [pin_net [register "u_regs.$bus\[$bit\]"] Q]
    } elseif {$port eq "access_we"} {
        dict set port_nets $port [pin_net [register u_regs.access_we] Q]
    } elseif {[dict exists $events $port]} {
        set flop [register "u_regs.irq_events\[[dict get $events $port]\]"]
        dict set port_nets $port [pin_net $flop D]
        dict set rewired [expr {$port eq "event_tx_done" ? "tx_done_set" : "rx_done_set"}] $flop
    } elseif {[regexp {^read_value\[(\d+)\]$} $port -> bit]} {
        set flop [register "u_regs.read_data\[$bit\]"]
        dict set port_nets $port [pin_net $flop D]
        dict set rewired "read_next\[$bit\]" $flop
    } elseif {$port eq "rst_core_n"} {
        dict set port_nets $port [pin_net [register "u_regs.irq_events\[0\]"] RESET_B]
    } elseif {$port eq "scan_en"} {
        dict set port_nets $port [pin_net [register "u_regs.irq_events\[0\]"] SCE]
    } elseif {$direction eq "output"} {
        dict set port_nets $port [odb::dbNet_create $block [escaped "u_regs.$port"]]
    } else {
        utl::error ECO 903 "glue port $port has no place in the layout"
    }
}

# the glue's anchor is the middle of the frozen flops that it reads and feeds
set anchor_x 0
set anchor_y 0
set anchored 0
foreach port [dict keys $port_nets] {
    foreach iterm [[dict get $port_nets $port] getITerms] {
        if {![string match u_regs.* [[$iterm getInst] getName]]} continue
        lassign [center [$iterm getInst]] x y
        set anchor_x [expr {$anchor_x + $x}]
        set anchor_y [expr {$anchor_y + $y}]
        incr anchored
    }
}
set anchor_x [expr {$anchor_x / $anchored}]
set anchor_y [expr {$anchor_y / $anchored}]
utl::report [format "eco_irqmod: frozen flops of the glue centred at %.1f %.1f um" [expr {$anchor_x / double($dbu)}] \
    [expr {$anchor_y / double($dbu)}]]

# New wires beside the clk_core tree's trunk add to its capacitance and delay every sink below it, and the
# crossing to clk_line has no margin left in shift mode. The glue therefore moves, by 350 um at most, to where
# its window and the corridor back to the frozen flops overlap the least of the trunk nets' extents from the
# third level up, each widened by 60 um.
set trunks {}
set margin [expr {60 * $dbu}]
foreach net [$block getNets] {
    if {![regexp {^clock_core_[3-9]_\d+_net$} [$net getName]] || [$net getWire] eq "NULL"} continue
    set box [[$net getWire] getBBox]
    lappend trunks [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] \
        [expr {[$box yMax] + $margin}]]
}
set macro_edge 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set macro_edge [expr {max($macro_edge, [[$inst getBBox] xMax])}] }
}
set core [$block getCoreArea]

proc overlap {boxes x_min y_min x_max y_max} {
    set area 0.0
    foreach box $boxes {
        lassign $box box_x_min box_y_min box_x_max box_y_max
        set width [expr {min($box_x_max, $x_max) - max($box_x_min, $x_min)}]
        set height [expr {min($box_y_max, $y_max) - max($box_y_min, $y_min)}]
        if {$width > 0 && $height > 0} { set area [expr {$area + double($width) * $height}] }
    }
    return $area
}

set window [expr {80 * $dbu}]
set lane [expr {20 * $dbu}]
set step [expr {20 * $dbu}]
set reach [expr {350 * $dbu}]
set best {}
for {set dx -$reach} {$dx <= $reach} {incr dx $step} {
    for {set dy -$reach} {$dy <= $reach} {incr dy $step} {
        if {abs($dx) + abs($dy) > $reach} continue
        set x [expr {$anchor_x + $dx}]
        set y [expr {$anchor_y + $dy}]
        if {$x - $window < $macro_edge + 100 * $dbu || $x + $window > [$core xMax] || $y - $window < [$core yMin] || $y + $window > [$core yMax]} continue
        set area [expr {[overlap $trunks [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]] + \
            [overlap $trunks [expr {min($x, $anchor_x) - $lane}] [expr {min($y, $anchor_y) - $lane}] \
                [expr {max($x, $anchor_x) + $lane}] [expr {max($y, $anchor_y) + $lane}]]}]
        lappend best [list $area [expr {abs($dx) + abs($dy)}] $x $y]
    }
}
lassign [lindex [lsort -real -index 0 [lsort -integer -index 1 $best]] 0] overlap distance anchor_x anchor_y
utl::report [format "eco_irqmod: glue anchor at %.1f %.1f um, %.0f um away, %.0f um2 of trunk extents in its window" \
    [expr {$anchor_x / double($dbu)}] [expr {$anchor_y / double($dbu)}] [expr {$distance / double($dbu)}] \
    [expr {$overlap / double($dbu) / $dbu}]]

# fill gives way where the new cells go: the window grows until its fill area is five times theirs
set bucket [expr {20 * $dbu}]
set fill_buckets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    dict lappend fill_buckets "[expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]" \
        [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc fill_in {x y half} {
    global fill_buckets bucket
    set found {}
    for {set column [expr {($x - $half) / $bucket - 1}]} {$column <= ($x + $half) / $bucket} {incr column} {
        for {set row [expr {($y - $half) / $bucket - 1}]} {$row <= ($y + $half) / $bucket} {incr row} {
            if {![dict exists $fill_buckets "$column,$row"]} continue
            foreach entry [dict get $fill_buckets "$column,$row"] {
                lassign $entry name x_min y_min x_max y_max
                if {$x_max < $x - $half || $x_min > $x + $half || $y_max < $y - $half || $y_min > $y + $half} continue
                lappend found $name
            }
        }
    }
    return $found
}

# cleared fill is put back, under its own name, wherever no new cell took its place
set cleared_fill {}
proc clear_fill {names} {
    global cleared_fill
    set block [ord::get_db_block]
    set cleared 0
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        lappend cleared_fill [list $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
        incr cleared
    }
    return $cleared
}

proc restore_fill {} {
    global cleared_fill bucket
    set block [ord::get_db_block]
    set db [ord::get_db]
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set box [$inst getBBox]
        for {set column [expr {[$box xMin] / $bucket}]} {$column <= [$box xMax] / $bucket} {incr column} {
            for {set row [expr {[$box yMin] / $bucket}]} {$row <= [$box yMax] / $bucket} {incr row} {
                dict lappend taken "$column,$row" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set restored 0
    foreach entry $cleared_fill {
        lassign $entry name master_name x y orient
        set master [$db findMaster $master_name]
        set x_max [expr {$x + [$master getWidth]}]
        set y_max [expr {$y + [$master getHeight]}]
        set free 1
        foreach key [lsort -unique [list "[expr {$x / $bucket}],[expr {$y / $bucket}]" "[expr {$x_max / $bucket}],[expr {$y / $bucket}]" \
                "[expr {$x / $bucket}],[expr {$y_max / $bucket}]" "[expr {$x_max / $bucket}],[expr {$y_max / $bucket}]"]] {
            if {![dict exists $taken $key]} continue
            foreach other [dict get $taken $key] {
                lassign $other other_x other_y other_x_max other_y_max
                if {$other_x < $x_max && $other_x_max > $x && $other_y < $y_max && $other_y_max > $y} { set free 0 }
            }
        }
        if {!$free} continue
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    return $restored
}

proc area_of {names} {
    set area 0.0
    foreach name $names {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

set glue_area 0.0
foreach cell $glue_cells {
    set master [$db findMaster [lindex $cell 1]]
    set glue_area [expr {$glue_area + double([$master getWidth]) * [$master getHeight]}]
}
set half [expr {20 * $dbu}]
while {[area_of [fill_in $anchor_x $anchor_y $half]] < 5.0 * $glue_area} {
    set half [expr {$half + 10 * $dbu}]
}
set removed_fill [fill_in $anchor_x $anchor_y $half]
utl::report [format "eco_irqmod: %d fill cells cleared within %.0f um of the anchor" [llength $removed_fill] \
    [expr {$half / double($dbu)}]]
clear_fill $removed_fill

# edits from here are rerouted at the end of the session
global_route -start_incremental

# glue cells, flops as their scan twins and clock gates at the size of the tree's gate copies
set scan_twin {sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1 sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1}
set gate_size {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_4}
set scan_en_net [dict get $port_nets scan_en]
set new_flops {}
set new_gates {}
set gate_cells {}
set new_cells {}
foreach cell $glue_cells {
    lassign $cell name master_name connections
    if {[dict exists $scan_twin $master_name]} {
        set master_name [dict get $scan_twin $master_name]
    } elseif {[dict exists $gate_size $master_name]} {
        set master_name [dict get $gate_size $master_name]
    }
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    lappend new_cells $inst
    foreach {pin net_name} $connections {
        if {$net_name eq "clk_core"} continue
        if {[dict exists $port_nets $net_name]} {
            set net [dict get $port_nets $net_name]
        } else {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
        }
        [$inst findITerm $pin] connect $net
    }
    if {[$inst findITerm SCD] ne "NULL"} {
        [$inst findITerm SCE] connect $scan_en_net
        lappend new_flops $inst
    }
    if {[string match *sdlclkp* $master_name]} { lappend new_gates $inst }
}

# Each clock gate and its flops form a cluster in the window, on the side of its own driver of the clk_core
# tree's last inverter level, so that the new wires stay inside the window and the clock stubs short.
proc tree_level_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clock_core_0_* [$inst getName]]} continue
        set out [$inst findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
        set feeds_gate 0
        foreach iterm [[$out getNet] getITerms] {
            if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} { set feeds_gate 1 }
        }
        if {$feeds_gate} { lappend nets [list [$out getNet] {*}[center $inst]] }
    }
    return $nets
}

proc nearest_level {x y level_nets taken {most 1}} {
    set best ""
    set best_distance 0
    foreach entry $level_nets {
        lassign $entry net net_x net_y
        if {[llength [lsearch -all -exact $taken [$net getName]]] >= $most} continue
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $entry
            set best_distance $distance
        }
    }
    return $best
}

proc gate_flops {gate} {
    set flops {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $gate} { lappend flops [$iterm getInst] }
    }
    return $flops
}

set level_nets [tree_level_nets]
set taken {}
set clustered {}
set inner [expr {$half - 20 * $dbu}]
foreach gate $new_gates {
    lassign [nearest_level $anchor_x $anchor_y $level_nets $taken] net x y
    lappend taken [$net getName]
    set x [expr {min(max($x, $anchor_x - $inner), $anchor_x + $inner)}]
    set y [expr {min(max($y, $anchor_y - $inner), $anchor_y + $inner)}]
    set members [concat [list $gate] [gate_flops $gate]]
    set cluster_area 0.0
    foreach inst $members {
        set cluster_area [expr {$cluster_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
    set box [expr {10 * $dbu}]
    while {[area_of [fill_in $x $y $box]] < 3.0 * $cluster_area} {
        set box [expr {$box + 5 * $dbu}]
    }
    clear_fill [fill_in $x $y $box]
    foreach inst $members {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set clustered [$inst getName] 1
    }
    utl::report [format "eco_irqmod: %s and its %d flops sit towards %s, %.0f um from the anchor" [$gate getName] \
        [expr {[llength $members] - 1}] [$net getName] [expr {(abs($x - $anchor_x) + abs($y - $anchor_y)) / double($dbu)}]]
}

# The glue is spread over the cleared window in the order of the frozen cells that each part connects to,
# since legalizing it from one point packs the middle of the window full and the router detours around it.
set wanted {}
foreach inst $new_cells {
    if {[dict exists $clustered [$inst getName]]} continue
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {![dict exists $start [[$other getInst] getName]]} continue
            lassign [center [$other getInst]] other_x other_y
            incr x $other_x
            incr y $other_y
            incr count
        }
    }
    if {$count} {
        lappend wanted [list $inst [expr {$x / $count}] [expr {$y / $count}]]
    } else {
        lappend wanted [list $inst $anchor_x $anchor_y]
    }
}
set columns [expr {int(ceil(sqrt([llength $wanted])))}]
set rows [expr {int(ceil([llength $wanted] / double($columns)))}]
set wanted [lsort -integer -index 2 $wanted]
for {set row 0} {$row < $rows} {incr row} {
    set members [lsort -integer -index 1 [lrange $wanted [expr {$row * $columns}] [expr {($row + 1) * $columns - 1}]]]
    set column 0
    foreach member $members {
        set x [expr {int($anchor_x - $half + ($column + 0.5) * 2 * $half / $columns)}]
        set y [expr {int($anchor_y - $half + ($row + 0.5) * 2 * $half / $rows)}]
        [lindex $member 0] setLocation $x $y
        [lindex $member 0] setPlacementStatus PLACED
        incr column
    }
}

# the moderated events and the new read data take over the D pins of the frozen flops
foreach {port flop} $rewired {
    set d [$flop findITerm D]
    $d disconnect
    $d connect [dict get $port_nets $port]
}
utl::report "eco_irqmod: [llength $new_cells] glue cells, [llength $new_flops] scan flops, [llength $new_gates] clock gates"

# spare cells in groups on a grid over the logic area, beside the macro column; inputs tied low
set spare_kinds {
    sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_4 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2
    sky130_fd_sc_hd__a21oi_2 sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__dfrtp_1
}
set spare_columns $::env(SPARE_COLUMNS)
set spare_rows $::env(SPARE_ROWS)
set left [expr {$macro_edge + 120 * $dbu}]
set right [expr {[$core xMax] - 30 * $dbu}]
set bottom [expr {[$core yMin] + 40 * $dbu}]
set top [expr {[$core yMax] - 40 * $dbu}]
set spares {}
set spare_fill 0
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set group "eco_spare_${row}_${column}"
        set x [expr {int($left + ($column + 0.5) * ($right - $left) / $spare_columns)}]
        set y [expr {int($bottom + ($row + 0.5) * ($top - $bottom) / $spare_rows)}]
        set cleared [fill_in $x $y [expr {12 * $dbu}]]
        incr spare_fill [clear_fill $cleared]
        set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] "${group}_tie"]
        set low [odb::dbNet_create $block "${group}_low"]
        [$tie findITerm LO] connect $low
        lappend spares $tie
        set index 0
        foreach kind $spare_kinds {
            set inst [odb::dbInst_create $block [$db findMaster $kind] "${group}_[incr index]"]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $low }
            }
            lappend spares $inst
        }
        foreach inst [lrange $spares end-[llength $spare_kinds] end] {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
}
utl::report "eco_irqmod: [llength $spares] spare cells in [expr {$spare_rows * $spare_columns}] groups, $spare_fill fill cells cleared"

# only new cells move: every frozen cell is locked while they are legalized
set frozen_status {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
        dict set frozen_status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement {400 400}

# Gate copies of six flops at most, as the tree's gate copies, each at the middle of its flops, so that the clock
# pins keep the sign-off's slew limit, then every gate joins the nearest level net that has fewer than three new
# loads
set most_flops 6
foreach gate $new_gates {
    set flops [lsort -integer -index 1 [lmap flop [gate_flops $gate] { list $flop {*}[center $flop] }]]
    set clock [[$gate findITerm GCLK] getNet]
    set copies [expr {int(ceil([llength $flops] / double($most_flops)))}]

    # groups of neighbours: strips from west to east, each cut from south to north
    set strips [expr {int(ceil(sqrt($copies)))}]
    set strip_size [expr {int(ceil([llength $flops] / double($strips)))}]
    set parts {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members [lsort -integer -index 2 [lrange $flops [expr {$strip * $strip_size}] [expr {($strip + 1) * $strip_size - 1}]]]
        set pieces [expr {int(ceil([llength $members] / double($most_flops)))}]
        set piece_size [expr {int(ceil([llength $members] / double(max($pieces, 1))))}]
        for {set piece 0} {$piece < $pieces} {incr piece} {
            lappend parts [lrange $members [expr {$piece * $piece_size}] [expr {($piece + 1) * $piece_size - 1}]]
        }
    }
    for {set copy 1} {$copy < [llength $parts]} {incr copy} {
        set part [lindex $parts $copy]
        set twin [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$copy"]
        [$twin findITerm GATE] connect [[$gate findITerm GATE] getNet]
        [$twin findITerm SCE] connect [[$gate findITerm SCE] getNet]
        set twin_clock [odb::dbNet_create $block "[$clock getName]_$copy"]
        [$twin findITerm GCLK] connect $twin_clock
        set x 0
        set y 0
        foreach member $part {
            set iterm [[lindex $member 0] findITerm CLK]
            $iterm disconnect
            $iterm connect $twin_clock
            incr x [lindex $member 1]
            incr y [lindex $member 2]
        }
        $twin setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
        $twin setPlacementStatus PLACED
        lappend new_cells $twin
        lappend gate_cells $twin
    }
    set x 0
    set y 0
    foreach member [lindex $parts 0] {
        incr x [lindex $member 1]
        incr y [lindex $member 2]
    }
    $gate setLocation [expr {$x / [llength [lindex $parts 0]]}] [expr {$y / [llength [lindex $parts 0]]}]
    lappend gate_cells $gate
}
detailed_placement -max_displacement {400 400}

set taken {}
foreach gate $gate_cells {
    lassign [center $gate] x y
    lassign [nearest_level $x $y $level_nets $taken 3] net net_x net_y
    lappend taken [$net getName]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$gate findITerm CLK] connect $net
    $net setDoNotTouch $kept
    utl::report [format "eco_irqmod: %s (%d flops) joins %s, %.1f um away" [$gate getName] \
        [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}] [$net getName] \
        [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]]
}

# Scan enables join the nearest leaf of the scan_en buffer tree, the net on the scan enable of the nearest frozen
# scan flop, since one net carried across to the window breaks the slew limit, and scan_en is constant in both
# modes, so repair does not see it.
set scan_buckets {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] || [$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL"} continue
    lassign [center $inst] x y
    dict lappend scan_buckets "[expr {$x / $bucket}],[expr {$y / $bucket}]" [list $net $x $y]
}
set enable_nets {}
foreach inst [concat $new_flops $gate_cells] {
    lassign [center $inst] x y
    set best ""
    set best_distance 0
    for {set ring 0} {$best eq "" || $ring < 2} {incr ring} {
        for {set column [expr {$x / $bucket - $ring}]} {$column <= $x / $bucket + $ring} {incr column} {
            for {set row [expr {$y / $bucket - $ring}]} {$row <= $y / $bucket + $ring} {incr row} {
                if {![dict exists $scan_buckets "$column,$row"]} continue
                foreach entry [dict get $scan_buckets "$column,$row"] {
                    lassign $entry net net_x net_y
                    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $net
                        set best_distance $distance
                    }
                }
            }
        }
    }
    set iterm [$inst findITerm SCE]
    $iterm disconnect
    $iterm connect $best
    dict incr enable_nets [$best getName]
}
utl::report "eco_irqmod: [llength [concat $new_flops $gate_cells]] scan enables join [dict size $enable_nets] leaves of the scan_en tree"

# the new flops go into the chain link nearest to them, between two clk_core flops of u_regs, in a
# nearest-neighbour order, so that no other chain is reordered
proc clocked_by_core {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq "clk_core"}] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set next ""
        foreach pin {A CLK A0} {
            if {[$driver findITerm $pin] ne "NULL"} { set next [[$driver findITerm $pin] getNet]; break }
        }
        if {$next eq ""} { return 0 }
        set net $next
    }
    return 0
}
set flop_x 0
set flop_y 0
foreach inst $new_flops {
    lassign [center $inst] x y
    set flop_x [expr {$flop_x + $x / [llength $new_flops]}]
    set flop_y [expr {$flop_y + $y / [llength $new_flops]}]
}
set link ""
set link_distance 0
foreach inst [$block getInsts] {
    if {![string match u_regs.* [$inst getName]] || ![dict exists $start [$inst getName]]} continue
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL" || [$scd getNet] eq "NULL"} continue
    set previous ""
    foreach iterm [[$scd getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"} { set previous [$iterm getInst] }
    }
    if {$previous eq "" || ![string match u_regs.* [$previous getName]]} continue
    lassign [center $inst] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$link ne "" && $distance >= $link_distance} continue
    if {![clocked_by_core $inst] || ![clocked_by_core $previous]} continue
    set link [list $previous $inst]
    set link_distance $distance
}
lassign $link previous next
set order {}
set remaining $new_flops
lassign [center $previous] x y
while {[llength $remaining]} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $remaining]} {incr index} {
        lassign [center [lindex $remaining $index]] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    set flop [lindex $remaining $best]
    lappend order $flop
    set remaining [lreplace $remaining $best $best]
    lassign [center $flop] x y
}
set scan_net [[$next findITerm SCD] getNet]
[$next findITerm SCD] disconnect
foreach flop $order {
    [$flop findITerm SCD] connect $scan_net
    set scan_net [[$flop findITerm Q] getNet]
}
[$next findITerm SCD] connect $scan_net
utl::report "eco_irqmod: [llength $order] flops stitched between [$previous getName] and [$next getName]"

# Repair touches only the new cells and the nets that they drive or read, first on wires estimated from the
# placement, then on extracted wires after each route. Many signed-off paths sit at zero slack in shift mode
# by their port budgets, so repair never runs with a margin on the frozen design.
set new_pattern {u_regs.u_*moderation* eco_irqmod_*}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets {VDD VSS}]
unset_dont_touch [get_cells $new_pattern]
unset_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $new_pattern]]]
foreach net [get_nets -of_objects [get_pins -of_objects [get_cells {u_regs.u_*moderation*}] -filter "direction == input"]] {
    if {[string match clock_core_* [get_full_name $net]]} { set_dont_touch $net }
}

proc extracted {stage} {
    global reports
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $reports/$stage.spef
    read_spef -corner slow $reports/$stage.spef
    read_spef -corner fast $reports/$stage.spef
}

# The stage's extraction and timing read a little more slack than the sign-off's, which also derates cells by
# 5%, so the new paths keep 0.6 ns in hand. Every frozen setup path has more than that already (route-010).
set setup_margin 0.6

proc new_logic_misses {stage} {
    set pins [get_pins -of_objects [get_cells $::new_pattern]]
    set misses 0
    foreach {mode scene} {func slow func fast shift shift_slow shift shift_fast} {
        set_mode $mode
        foreach check {max min} {
            set limit [expr {$check eq "max" ? $::setup_margin : 0}]
            incr misses [llength [find_timing_paths -path_delay $check -scenes $scene -through $pins -slack_max $limit \
                -group_path_count 1000]]
        }
    }
    set_mode func
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    utl::report "eco_irqmod: $stage: $misses timing misses through the new logic, $electrical slew and capacitance misses"
    return [expr {$misses + $electrical}]
}

set_mode func
estimate_parasitics -placement
new_logic_misses placed
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement -max_displacement {400 400}
global_route -end_incremental
repair_antennas -iterations 5 -ratio_margin 30
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64

# a second round where the routed wires still leave a miss
extracted routed
if {[new_logic_misses routed]} {
    global_route -start_incremental
    set_mode func
    repair_design
    repair_timing -setup -hold -setup_margin $setup_margin
    detailed_placement -max_displacement {400 400}
    global_route -end_incremental
    detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64
    extracted rerouted
    new_logic_misses rerouted
}

# fill back where no new cell went, then the frozen cells take their own status again
set restored [restore_fill]
utl::report "eco_irqmod: [expr {[llength $cleared_fill] - $restored}] fill cells gave way, $restored put back"
foreach {name status} $frozen_status {
    [$block findInst $name] setPlacementStatus $status
}
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect

# what moved, what was added and removed
set moved 0
set resized 0
set removed 0
foreach {name state} $start {
    lassign $state location master status
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        continue
    }
    if {[$inst getLocation] ne $location} { incr moved }
    if {[[$inst getMaster] getName] ne $master} { incr resized }
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} { incr added }
}
utl::report "eco_irqmod: cells added $added, removed $removed (fill), resized $resized, moved $moved"

# the new logic's endpoints: the new flops and the frozen flops whose D pins it drives
set moderation [get_pins -of_objects [get_cells {u_regs.u_*moderation*}] -filter "direction == input"]
foreach flop [dict values $rewired] {
    set pins [get_pins -of_objects [get_cells [string map {\\ {}} [$flop getName]]] -filter "direction == input"]
    set moderation [concat $moderation $pins]
}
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
        utl::report [format "eco_irqmod: %-10s %-5s worst slack %s, at the new logic's endpoints %s" $scene $kind \
            [worst $check $scene] [worst $check $scene -to $moderation]]
    }
}

# the worst paths through the new logic, setup at the slow corner and hold at the fast one, in both modes
foreach mode {func shift} {
    set_mode $mode
    report_checks -to $moderation -path_delay max -scenes [expr {$mode eq "func" ? "slow" : "shift_slow"}] \
        -group_path_count 5 -sort_by_slack -digits 3 > $reports/${mode}_setup.rpt
    report_checks -to $moderation -path_delay min -scenes [expr {$mode eq "func" ? "fast" : "shift_fast"}] \
        -group_path_count 5 -sort_by_slack -digits 3 > $reports/${mode}_hold.rpt
}
set_mode func
write_db $::env(ODB_OUT)
