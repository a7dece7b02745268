set failures 0
set passes 0
proc result {name ok detail} {
    global failures passes
    if {$ok} {
        incr passes
        puts "PASS  $name: $detail"
    } else {
        incr failures
        puts "FAIL  $name: $detail"
    }
}

foreach name {NETLIST PLACED LEFS} {
    if {![info exists ::env($name)]} {
        puts "FAIL  inputs: $name is not set"
        exit 1
    }
}
foreach file [concat $::env(NETLIST) $::env(PLACED) $::env(LEFS) flow/config.mk flow/route_layers.tcl] {
    if {![file readable $file]} {
        puts "FAIL  inputs: $file can't be read"
        exit 1
    }
}

# flow settings
set settings {}
set config [open flow/config.mk]
foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $config
proc setting {key} {
    if {![dict exists $::settings $key]} { return "" }
    return [dict get $::settings $key]
}
result settings/die_area [expr {[setting DIE_AREA] eq "0 0 1490.94 5198.29"}] "DIE_AREA = [setting DIE_AREA]"
result settings/core_area [expr {[setting CORE_AREA] eq "3.68 2.72 1488.56 5195.2" &&
    [setting PLAN_CORE_AREA] eq "4.14 5.44 1486.72 5192.48"}] "CORE_AREA = [setting CORE_AREA], PLAN_CORE_AREA = [setting PLAN_CORE_AREA]"
set layers_file [open flow/route_layers.tcl]
set layers_text [read $layers_file]
close $layers_file
result settings/routing_layers [expr {[setting MIN_ROUTING_LAYER] eq "met1" && [setting MAX_ROUTING_LAYER] eq "met4" &&
    [regexp -- {-signal met1-met4} $layers_text]}] \
    "MIN_ROUTING_LAYER [setting MIN_ROUTING_LAYER], MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER], route_layers.tcl signal layers"
lassign [setting MACRO_PLACE_HALO] halo_x halo_y
result settings/halo [expr {$halo_x ne "" && $halo_y ne "" && $halo_x >= 5 && $halo_y >= 2}] "MACRO_PLACE_HALO = $halo_x $halo_y um"

# buffers, inverters and delay cells, which repair puts on any net
set buffer_cells {^sky130_fd_sc_hd__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)}

# views
foreach lef $::env(LEFS) {
    read_lef $lef
}
set db [ord::get_db]

# cell area of the synthesized netlist
set netlist [open $::env(NETLIST)]
set netlist_area 0.0
set netlist_cells 0
foreach line [split [read $netlist] \n] {
    if {[regexp {^\s*(sky130_\w+)\s+\S+\s*\(} $line -> master_name]} {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            puts "FAIL  inputs: $master_name of the netlist has no LEF view"
            exit 1
        }
        set netlist_area [expr {$netlist_area + [$master getWidth] * [$master getHeight] / 1e6}]
        incr netlist_cells
    }
}
close $netlist

read_def $::env(PLACED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} { return [expr {$value / double($::dbu)}] }
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# outline
set utilization [expr {100.0 * $netlist_area / ($core_width * $core_height)}]
result outline/utilization [expr {abs($utilization - 45.0) <= 0.5}] \
    "[format %.2f $utilization]% ($netlist_cells cells and macros of the netlist, [format %.0f $netlist_area] um2, in [format %.0f $core_width] x [format %.0f $core_height] um)"
set ratio [expr {$core_height / $core_width}]
result outline/aspect_ratio [expr {abs($ratio - 3.5) <= 0.035}] "height / width [format %.3f $ratio], long edges west and east"

# macro column
set column {u_shaper.u_wheel R0 u_seg_state.u_bank2 MX u_seg_state.u_bank1 R0 u_seg_state.u_bank0 MX
    u_rx_buffer R0 u_lookup.u_way0 MX u_lookup.u_way1 R0 u_reasm_state.u_bank0 MX u_reasm_state.u_bank1 R0
    u_reasm_state.u_bank2 MX}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend srams $inst }
}
set names [lmap inst $srams { $inst getName }]
set order_ok [expr {[llength $srams] == 10}]
set orient_ok 1
set fixed_ok 1
set previous_bottom [um [$core yMax]]
set channels {}
set column_x ""
set column_ok 1
foreach {owner orient} $column {
    set matches [lsearch -all -inline -glob $names "$owner.*"]
    if {[llength $matches] != 1} {
        set order_ok 0
        continue
    }
    set inst [$block findInst [lindex $matches 0]]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} { set orient_ok 0 }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { set fixed_ok 0 }
    if {$column_x eq ""} { set column_x [um [$box xMin]] }
    if {[um [$box xMin]] != $column_x} { set column_ok 0 }
    set gap [expr {$previous_bottom - [um [$box yMax]]}]
    if {$gap < 0} { set order_ok 0 }
    lappend channels [format %.1f $gap]
    set previous_bottom [um [$box yMin]]
}
lappend channels [format %.1f [expr {$previous_bottom - [um [$core yMin]]}]]
result macros/order $order_ok "ten SRAMs north to south: [join [dict keys $column] {, }]"
result macros/orientation $orient_ok "R0 and MX alternate so that like ports face across each channel"
result macros/fixed $fixed_ok "placement status of every SRAM is fixed"
set inside 1
foreach sram $srams {
    set box [$sram getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        set inside 0
    }
}
result macros/inside $inside "every SRAM lies inside the core"
set west_gap [expr {$column_x - [um [$core xMin]]}]
result macros/column [expr {$column_ok && $west_gap >= 30.0 && $west_gap < 31.0}] "one column, [format %.2f $west_gap] um from the west edge of the core"
set narrowest [tcl::mathfunc::min {*}$channels]
result macros/channels [expr {$narrowest >= 60.0}] "channels north to south $channels um, none under 60"

# keep-outs: nothing placed in a macro's halo; the west gap and the channels hold only what repair and
# legalization put there
set intruders {}
set beside {}
set column_x1 [expr {$column_x + [um [[[lindex $srams 0] getBBox] getDX]]}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || [string match TAP_* [$inst getName]]} continue
    set box [$inst getBBox]
    foreach sram $srams {
        set keep [$sram getBBox]
        if {[um [$box xMin]] < [um [$keep xMax]] + $halo_x && [um [$box xMax]] > [um [$keep xMin]] - $halo_x &&
            [um [$box yMin]] < [um [$keep yMax]] + $halo_y && [um [$box yMax]] > [um [$keep yMin]] - $halo_y} {
            lappend intruders [$inst getName]
        }
    }
    if {[um [$box xMin]] < $column_x1 + $halo_x} {
        dict incr beside [expr {[regexp $::buffer_cells [[$inst getMaster] getName]] ? "buffers" : "other cells"}]
    }
}
result keepouts/halo [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within $halo_x x $halo_y um of an SRAM[expr {[llength $intruders] ? ", such as [lrange $intruders 0 2]" : ""}]"
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
result keepouts/channels [expr {$soft >= 12}] "$soft soft blockages over the west gap and the channels, which hold [expr {[dict size $beside] ? $beside : "no cells"}]"

# supplies: every power and ground pin of every instance is on a supply net
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result supplies/connected [expr {[llength $loose] == 0}] \
    "[llength $loose] supply pins off VDD and VSS[expr {[llength $loose] ? ", such as [lrange $loose 0 2]" : ""}]"

# pins by interface and edge
proc side_of {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set sides {utp0_* west utp1_* west utp_clk west axi_* east irq east clk_core east rst_n east
    reg_* south clk_mgmt south mgmt_rst_n south scan_* north test_mode north}
set wrong {}
set unplaced {}
set utopia {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced $name
        continue
    }
    set expected ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} { set expected $side; break }
    }
    set side [side_of $bterm]
    if {$side ne $expected} { lappend wrong "$name on $side" }
    if {[string match utp* $name]} {
        lappend utopia [list $name [[[lindex [$bterm getBPins] 0] getBBox] yMin]]
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ni {met2 met3}} { lappend wrong "$name on [[$box getTechLayer] getName]" }
        }
    }
}
result pins/sides [expr {[llength $wrong] == 0 && [llength $unplaced] == 0}] \
    "UTOPIA west, AXI and interrupt east, register port south, scan north; [llength $wrong] misplaced [lrange $wrong 0 3], [llength $unplaced] unplaced"
set by_height [lmap entry [lsort -integer -decreasing -index 1 $utopia] { lindex $entry 0 }]
set wanted [concat [lsort -dictionary [lsearch -all -inline -glob [lmap e $utopia {lindex $e 0}] utp0_*]] utp_clk \
    [lsort -dictionary [lsearch -all -inline -glob [lmap e $utopia {lindex $e 0}] utp1_*]]]
result pins/utopia_order [expr {$by_height eq $wanted}] "[llength $by_height] UTOPIA pins from north to south in the documented order"

# scan chains
proc follow {net} {
    # scan inputs and ports reached from a net through buffers and inverters
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found $inst
            } elseif {[regexp $::buffer_cells [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $found
}

# scan_out is known after a reset only behind a flop whose asynchronous reset is not tied off
proc reset_flop {inst} {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} { return 0 }
    foreach iterm [[$reset getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match sky130_fd_sc_hd__conb_* [[[$iterm getInst] getMaster] getName]]} { return 0 }
    }
    return 1
}
set lengths {}
set chain_errors {}
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_errors "scan_in\[$chain\] missing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    while {1} {
        set next [follow $net]
        if {[llength $next] != 1} {
            lappend chain_errors "chain $chain forks or stops after $length flops, at [lmap item $next { expr {[string match scan_* $item] ? $item : [$item getName]} }]"
            break
        }
        set next [lindex $next 0]
        if {$next eq "scan_out\[$chain\]"} break
        if {[string match scan_out* $next]} {
            lappend chain_errors "chain $chain ends at $next"
            break
        }
        incr length
        set last $next
        set q [$next findITerm Q]
        if {$q eq "NULL" || [$q getNet] eq "NULL"} {
            lappend chain_errors "chain $chain stops at [$next getName]"
            break
        }
        set net [$q getNet]
        if {$length > 100000} { lappend chain_errors "chain $chain loops"; break }
    }
    lappend lengths $length
    incr stitched $length
    if {$last ne "" && [string match *.stage1_q* [$last getName]]} {
        lappend chain_errors "chain $chain ends on the synchronizer stage [$last getName]"
    }
    if {$last ne "" && ![reset_flop $last]} {
        lappend chain_errors "chain $chain ends on [$last getName], which has no asynchronous reset"
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [string match sky130_fd_sc_hd__s*df* [[$inst getMaster] getName]]} { incr scan_flops }
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
result scan/chains [expr {[llength $chain_errors] == 0 && [llength $lengths] == 8 && $stitched == $scan_flops && $spread >= 0 && $spread <= 1}] \
    "8 chains of $lengths flops, $stitched of $scan_flops scan flops stitched, each to end on a flop with a reset[expr {[llength $chain_errors] ? "; [join $chain_errors {; }]" : ""}]"

# scan_en reaches every scan flop and clock gate through a buffer tree
set scan_en_net [[$block findBTerm scan_en] getNet]
set direct [llength [$scan_en_net getITerms]]
set reached 0
set nets [list $scan_en_net]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            incr reached
        } elseif {[regexp $::buffer_cells [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
}
set gates 0
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} { incr gates }
}
result scan/enable_tree [expr {$direct <= 16 && $reached == $scan_flops + $gates}] \
    "scan_en drives $direct pins directly and reaches $reached of [expr {$scan_flops + $gates}] scan enables"

puts "check_floorplan: $passes passed, $failures failed"
if {$failures} {
    exit 1
}
