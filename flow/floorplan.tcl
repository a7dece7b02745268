set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set rows_x0 [expr {[$core xMin] / double($dbu)}]
set rows_y0 [expr {[$core yMin] / double($dbu)}]
set rows_x1 [expr {[$core xMax] / double($dbu)}]
set rows_y1 [expr {[$core yMax] / double($dbu)}]
utl::report "core [format %.2f [expr {$rows_x1 - $rows_x0}]] x [format %.2f [expr {$rows_y1 - $rows_y0}]] um"

# the plan's core, which places the column and the pins as in release 1.0
lassign $::env(PLAN_CORE_AREA) core_x0 core_y0 core_x1 core_y1

# macro column, north to south, by the unit that owns each SRAM
set column_north {u_shaper.u_wheel u_seg_state.u_bank2 u_seg_state.u_bank1 u_seg_state.u_bank0}
set column_south {u_rx_buffer u_lookup.u_way0 u_lookup.u_way1 u_reasm_state.u_bank0 u_reasm_state.u_bank1 u_reasm_state.u_bank2}
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

set found {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend found $inst
    }
}
if {[llength $found] != 10} {
    utl::error FLW 902 "[llength $found] instances of $sram_master, the column holds 10"
}
set srams {}
foreach owner [concat $column_north $column_south] {
    set matches [lsearch -all -inline -glob [lmap inst $found { $inst getName }] "$owner.*"]
    if {[llength $matches] != 1} {
        utl::error FLW 901 "[llength $matches] instances of $sram_master under $owner"
    }
    dict set srams $owner [$block findInst [lindex $matches 0]]
}

# signal pins on each face of the macro
set master [[dict get $srams [lindex $column_north 0]] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set face_pins {south 0 north 0 west 0 east 0}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set box [$mterm getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$y0 < 1.5} {
        dict incr face_pins south
    } elseif {$y1 > $height - 1.5} {
        dict incr face_pins north
    } elseif {$x0 < 1.5} {
        dict incr face_pins west
    } else {
        dict incr face_pins east
    }
}
utl::report "macro pins by face: $face_pins"

# channel heights
# Each net leaves a face on its own horizontal track. Half of met1 and met3 is counted, 2.2 tracks per um,
# and no channel is under 60 um, below which stacked SRAMs overflowed at their mouths.
set tracks_per_um [expr {0.5 / 0.34 + 0.5 / 0.68}]
set channel_min 60.0
set port0_nets [expr {2 * ([dict get $face_pins south] + [dict get $face_pins west])}]
set port1_nets [expr {2 * [dict get $face_pins north]}]
set port0_channel [expr {max($channel_min, ceil($port0_nets / $tracks_per_um))}]
set port1_channel [expr {max($channel_min, ceil($port1_nets / $tracks_per_um))}]
set end_channel [expr {max($channel_min, ceil([dict get $face_pins north] / $tracks_per_um))}]
utl::report "channels: $port0_nets nets $port0_channel um, $port1_nets nets $port1_channel um, ends $end_channel um"

# west gap for the wrapped port 0 nets, on the site grid
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set west_gap 30.0
set column_x [expr {$core_x0 + ceil($west_gap / $site_width) * $site_width}]
set column_x1 [expr {$column_x + $width}]

# Macro top edges sit 0.8 um above a multiple of 6.9 um, which routed where other offsets overflowed.
proc snap_top {top direction} {
    set steps [expr {($top - 0.8) / 6.9}]
    set steps [expr {$direction eq "down" ? floor($steps) : ceil($steps)}]
    return [expr {$steps * 6.9 + 0.8}]
}

proc place_sram {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu / 5) * 5}] [expr {round($y * $dbu / 5) * 5}]
    $inst setPlacementStatus FIRM
}

# R0 and MX alternate, so port 0 faces port 0 and port 1 faces port 1 across every channel
set top [snap_top [expr {$core_y1 - $end_channel}] down]
set orient R0
foreach name $column_north {
    set inst [dict get $srams $name]
    place_sram $inst $column_x [expr {$top - $height}] $orient
    set gap [expr {$orient eq "R0" ? $port0_channel : $port1_channel}]
    set top [snap_top [expr {$top - $height - $gap}] down]
    set orient [expr {$orient eq "R0" ? "MX" : "R0"}]
}
set utopia_y1 [expr {[[[dict get $srams [lindex $column_north end]] getBBox] yMin] / double($dbu)}]

set bottom [expr {$core_y0 + $end_channel}]
set orient MX
foreach name [lreverse $column_south] {
    set inst [dict get $srams $name]
    set top [snap_top [expr {$bottom + $height}] up]
    place_sram $inst $column_x [expr {$top - $height}] $orient
    set gap [expr {$orient eq "MX" ? $port1_channel : $port0_channel}]
    set bottom [expr {$top + $gap}]
    set orient [expr {$orient eq "R0" ? "MX" : "R0"}]
}
set utopia_y0 [expr {[[[dict get $srams [lindex $column_south 0]] getBBox] yMax] / double($dbu)}]
set utopia_channel [expr {$utopia_y1 - $utopia_y0}]
utl::report "utopia channel [format %.2f $utopia_channel] um, from [format %.2f $utopia_y0] to [format %.2f $utopia_y1]"
if {$utopia_channel < $channel_min} {
    utl::error FLW 903 "the UTOPIA channel is [format %.1f $utopia_channel] um, under $channel_min um: the outline is too short for the column"
}
foreach name [concat $column_north $column_south] {
    set box [[dict get $srams $name] getBBox]
    utl::report "[format %-28s [[dict get $srams $name] getName]] [[dict get $srams $name] getOrient] ([format %.3f [expr {[$box xMin] / double($dbu)}]], [format %.3f [expr {[$box yMin] / double($dbu)}]])"
}

# keep-outs
# The west gap and the channels are for wires. They get soft blockages, which keep global placement out and
# still let repair drop a buffer there, and keep their rows, so that taps and the core outline stay whole.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
create_blockage -soft -region [list $rows_x0 $rows_y0 $column_x $rows_y1]
set channel_x1 [expr {$column_x1 + $halo_x}]
set edges [list $rows_y1]
foreach name [concat $column_north $column_south] {
    set box [[dict get $srams $name] getBBox]
    lappend edges [expr {[$box yMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]
}
lappend edges $rows_y0
foreach {upper lower} $edges {
    if {$upper - $lower > 1.0} {
        create_blockage -soft -region [list $column_x $lower $channel_x1 $upper]
    }
}

# pins
# Each interface takes its own stretch of one edge, in a fixed order: west and east on met3, north and south
# on met2.
proc place_edge_pins {names side from to} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set layer [expr {$side in {west east} ? "met3" : "met2"}]
    set size [expr {$side in {west east} ? {1.0 0.3} : {0.3 1.0}}]
    set step [expr {($to - $from) / [llength $names]}]
    set at [expr {$from + $step / 2}]
    foreach name $names {
        switch $side {
            west { set location [list [expr {[$die xMin] / double($dbu)}] $at] }
            east { set location [list [expr {[$die xMax] / double($dbu)}] $at] }
            south { set location [list $at [expr {[$die yMin] / double($dbu)}]] }
            north { set location [list $at [expr {[$die yMax] / double($dbu)}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set at [expr {$at + $step}]
    }
}

proc ports_like {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return [lsort -dictionary $names]
}

set utopia [concat [ports_like utp0_*] utp_clk [ports_like utp1_*]]
place_edge_pins [lreverse $utopia] west [expr {$utopia_y0 + 5.0}] [expr {$utopia_y1 - 5.0}]

set middle [expr {($core_y0 + $core_y1) / 2}]
set host [concat [ports_like axi_ar*] [ports_like axi_r*] clk_core rst_n [ports_like axi_aw*] [ports_like axi_w*] [ports_like axi_b*] irq]
set host_half [expr {0.3 * ($core_y1 - $core_y0)}]
place_edge_pins [lreverse $host] east [expr {$middle - $host_half}] [expr {$middle + $host_half}]

set strip_x0 [expr {$channel_x1 + 20.0}]
set strip_x1 [expr {$core_x1 - 20.0}]
place_edge_pins [concat clk_mgmt mgmt_rst_n [ports_like reg_*]] south $strip_x0 $strip_x1
place_edge_pins [concat scan_en test_mode [ports_like scan_in*] [ports_like scan_out*]] north $strip_x0 $strip_x1

# kit cells that the wrappers instantiate stay as written, the matched clock delay above all, which
# buffer removal before global placement would otherwise take out of the shift clock paths
set kept 0
foreach inst [$block getInsts] {
    if {[string match *.u_cell [$inst getName]] || [string match *.u_matched_delay.u_* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
utl::report "$kept wrapper cells kept as written"

# clock generator
# The dividers, clock muxes and reset synchronizers stay in a 60 um square against the east edge at the
# clk_core pin, so that the divided clocks start at the root of clk_core and the clk_mem trunk at the east edge.
set clock_pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set clock_y [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]
set region [odb::dbRegion_create $block clock_gen]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round(($core_x1 - 60.0) * $dbu)}] [expr {$clock_y - round(30.0 * $dbu)}] \
    [expr {round($core_x1 * $dbu)}] [expr {$clock_y + round(30.0 * $dbu)}]
set group [odb::dbGroup_create $region clock_gen]
set members 0
foreach inst [$block getInsts] {
    if {[string match u_clocks.* [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
if {$members == 0} {
    utl::error FLW 905 "no instance under u_clocks"
}
utl::report "clock generator: $members cells beside the clk_core pin"

# SRAM wrapper registers
# Each wrapper's registers stand in a band at the east end of the channel that their macro pins face, just
# outside the keep-out, so that clk_mem reaches one cluster of leaves per channel end. A register joins the
# face that holds most of the macro pins it drives or reads, and the rest of the read pipeline follows the read
# data. The placer treats every region as a fence: it keeps all other cells out, and repair buffers on the
# registers' nets join the band. A band is therefore sized at 55% fill by the registers' scan twins.
set register_cells {^sky130_fd_sc_hd__s?e?df}
set buffer_cells {^sky130_fd_sc_hd__(buf|inv|clkbuf|clkinv)_}
set band_depth 40.0
set band_fill 0.55
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set band_x0 [expr {$core_x0 + ceil(($channel_x1 - $core_x0) / $site_width) * $site_width}]

proc macro_pins {net macro} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $macro} { lappend pins $iterm }
    }
    return $pins
}

# the scan swap follows the floorplan, so the twin's area is counted
proc register_area {inst} {
    set master [$inst getMaster]
    set twin [[ord::get_db] findMaster [regsub {__} [$master getName] {__s}]]
    if {$twin ne "NULL"} { set master $twin }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

set column [concat $column_north $column_south]
set wrappers {}
foreach owner $column {
    set name [[dict get $srams $owner] getName]
    dict set wrappers [string range $name 0 [expr {[string last . $name] - 1}]] $owner
}
set wrapper_registers {}
foreach inst [$block getInsts] {
    if {![regexp $register_cells [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
    if {[dict exists $wrappers $wrapper]} { dict lappend wrapper_registers $wrapper $inst }
}

set bands 0
dict for {wrapper owner} $wrappers {
    set macro [dict get $srams $owner]
    set box [$macro getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![dict exists $wrapper_registers $wrapper]} {
        utl::error FLW 906 "no register under $wrapper"
    }

    # face of each register
    set sides {}
    set read_side ""
    set loose {}
    foreach inst [dict get $wrapper_registers $wrapper] {
        set pins {}
        set q [$inst findITerm Q]
        if {$q ne "NULL" && [$q getNet] ne "NULL"} {
            set pins [macro_pins [$q getNet] $macro]
            foreach iterm [[$q getNet] getITerms] {
                set next [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp $buffer_cells [[$next getMaster] getName]]} continue
                foreach out [$next getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pins {*}[macro_pins [$out getNet] $macro] }
                }
            }
        }
        set reads 0
        set d [$inst findITerm D]
        if {$d ne "NULL" && [$d getNet] ne "NULL"} {
            foreach iterm [macro_pins [$d getNet] $macro] {
                if {[$iterm isOutputSignal]} { lappend pins $iterm; set reads 1 }
            }
        }
        if {[llength $pins] == 0} {
            lappend loose $inst
            continue
        }
        set north 0
        foreach iterm $pins {
            set pin [$iterm getBBox]
            if {[$pin yMin] + [$pin yMax] > 2 * $middle} { incr north }
        }
        set side [expr {2 * $north > [llength $pins] ? "north" : "south"}]
        if {$reads} { set read_side $side }
        dict lappend sides $side $inst
    }
    if {[dict size $sides] == 0} {
        utl::error FLW 907 "no register of $wrapper reaches [$macro getName]"
    }
    if {[llength $loose]} {
        if {$read_side eq ""} { set read_side [lindex [dict keys $sides] 0] }
        dict lappend sides $read_side {*}$loose
    }

    # a band at the east end of the channel beyond each face, half of it where the next macro shares it
    set index [lsearch $column $owner]
    dict for {side registers} $sides {
        if {$side eq "north"} {
            set face [expr {[$box yMax] / double($dbu)}]
            set neighbour [expr {$index > 0 ? [lindex $column [expr {$index - 1}]] : ""}]
            set far [expr {$neighbour eq "" ? $core_y1 : [[[dict get $srams $neighbour] getBBox] yMin] / double($dbu)}]
        } else {
            set face [expr {[$box yMin] / double($dbu)}]
            set neighbour [lindex $column [expr {$index + 1}]]
            set far [expr {$neighbour eq "" ? $core_y0 : [[[dict get $srams $neighbour] getBBox] yMax] / double($dbu)}]
        }
        set gap [expr {abs($far - $face)}]
        set depth [expr {min($band_depth, $neighbour eq "" ? $gap : $gap / 2)}]
        set y0 [expr {$side eq "north" ? $face : $face - $depth}]
        set y1 [expr {$side eq "north" ? $face + $depth : $face}]
        set y0 [expr {$core_y0 + ceil(($y0 - $core_y0) / $row_height - 1e-6) * $row_height}]
        set y1 [expr {$core_y0 + floor(($y1 - $core_y0) / $row_height + 1e-6) * $row_height}]
        set area [tcl::mathop::+ {*}[lmap inst $registers { register_area $inst }]]
        set length [expr {ceil($area / $band_fill / ($y1 - $y0) / $site_width) * $site_width}]

        set name "[string map {. _} $wrapper]_$side"
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [expr {round($band_x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round(($band_x0 + $length) * $dbu)}] [expr {round($y1 * $dbu)}]
        set group [odb::dbGroup_create $region $name]
        foreach inst $registers { $group addInst $inst }
        incr bands
        utl::report "[format %-28s $name] [format %2d [llength $registers]] registers, band [format %.1f $length] x [format %.1f [expr {$y1 - $y0}]] um at ([format %.1f $band_x0], [format %.1f $y0])"
    }
}
utl::report "$bands register bands at the channel ends"

set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 904 "port [$bterm getName] has no side"
    } else {
        incr placed
    }
}
utl::report "$placed ports placed"
