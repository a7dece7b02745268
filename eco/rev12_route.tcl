# routing of release 1.2's changed nets, in a session of its own on the patched DEF

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set changed {}
foreach name [split [string trim [read [open $::env(NETS)]]] "\n"] { dict set changed $name 1 }

# The router moves wires of other nets to make way, clock trunks too, even when they are fixed or dont_touch.
# Every other routed net is therefore held as a special net with its shapes as special wires, which the
# router leaves alone. Only the changed nets' routing is taken from this session.
# Held wires that pass over the pins of the spares in use leave the router no way in, so the other nets
# with wire within a few microns of those cells are routed again with the changed ones.
set margin [expr {int($::env(RELEASE_MARGIN) * [$block getDefUnits])}]
set bin [expr {10 * [$block getDefUnits]}]
set near {}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match $::env(RELEASE_CELLS) [$inst getName]]} continue
        set box [$inst getBBox]
        set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        for {set x [expr {[lindex $area 0] / $bin}]} {$x <= [lindex $area 2] / $bin} {incr x} {
            for {set y [expr {[lindex $area 1] / $bin}]} {$y <= [lindex $area 3] / $bin} {incr y} {
                dict lappend near $x,$y $area
            }
        }
    }
}
proc beside {near bin x1 y1 x2 y2} {
    for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
        for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
            if {![dict exists $near $x,$y]} continue
            foreach area [dict get $near $x,$y] {
                lassign $area ax1 ay1 ax2 ay2
                if {$x1 <= $ax2 && $x2 >= $ax1 && $y1 <= $ay2 && $y2 >= $ay1} { return 1 }
            }
        }
    }
    return 0
}

# The layers on which a clock net's neighbouring tracks are kept clear: a trunk, which drives buffers and
# inverters only, on KEEP_OUT_LAYERS; a net that drives clock gates too on GATE_KEEP_OUT_LAYERS; a leaf net,
# which reaches registers or memories, on none.
proc clock_class {net} {
    if {[$net getSigType] ne "CLOCK"} { return "" }
    set class trunk
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ([$master isSequential] && [$master findMTerm GCLK] eq "NULL")} { return leaf }
        if {[$master findMTerm GCLK] ne "NULL"} { set class gate }
    }
    return $class
}
proc clock_keep_out {net} {
    switch [clock_class $net] {
        trunk { return [list $::env(KEEP_OUT_LAYERS) $::env(KEEP_OUT_TRACKS)] }
        gate { return [list $::env(GATE_KEEP_OUT_LAYERS) $::env(GATE_KEEP_OUT_TRACKS)] }
    }
    return {}
}

set shape [odb::dbShape]
set released {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getSigType] eq "CLOCK"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[beside $near $bin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
            dict set released [$net getName] 1
            break
        }
    }
}
utl::report "eco_rev12: [dict size $released] nets beside the spares in use are routed again"

# held metal on the keep-out layers, by layer and bin, so that a blockage can leave it out
set held_metal {}
proc note_metal {layer x1 y1 x2 y2} {
    global held_metal bin
    if {[$layer getName] ni $::env(KEEP_OUT_LAYERS)} return
    for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
        for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
            dict lappend held_metal [$layer getName],$x,$y [list $x1 $y1 $x2 $y2]
        }
    }
}

set held {}
set clock_shapes {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]] || [dict exists $released [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    lassign [clock_keep_out $net] keep_out_layers keep_out_tracks
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
            foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                note_metal $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
            continue
        }
        set layer [$shape getTechLayer]
        odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        note_metal $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        if {[$layer getName] in $keep_out_layers} {
            lappend clock_shapes [list $layer $keep_out_tracks [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
}
utl::report "eco_rev12: [llength $held] nets held, [dict size $changed] to route"

# New wires beside a clock net couple into it and move the arrival of every sink below, which the crossing
# figures cannot spare: one running 34 um on the second track beside a net that drives clock gates added
# 1.4 fF to it. Blockages on each side of each wire of a trunk (on KEEP_OUT_LAYERS) and of a net that drives
# clock gates (on GATE_KEEP_OUT_LAYERS, above the cells' pins) keep the nearest tracks free, one strip a
# track from the spacing rule's distance to the track's far edge, without touching the clock wire itself.
# Where held metal lies in a strip, the strip leaves that stretch out, widened by the spacing, since the
# router would report each such crossing and spend its rounds on them; a strip of its own for each track keeps
# held metal on a far track from opening the near one. Leaf nets, which reach registers and memories among
# the cells' pins, are left out.
proc keep_clear {layer x1 y1 x2 y2 vertical} {
    global held_metal bin block
    set spacing [$layer getSpacing]
    set free [list [expr {$vertical ? $y1 : $x1}] [expr {$vertical ? $y2 : $x2}]]
    set cuts {}
    for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
        for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
            if {![dict exists $held_metal [$layer getName],$x,$y]} continue
            foreach box [dict get $held_metal [$layer getName],$x,$y] {
                lassign $box bx1 by1 bx2 by2
                if {$bx2 + $spacing <= $x1 || $bx1 - $spacing >= $x2 || $by2 + $spacing <= $y1 || $by1 - $spacing >= $y2} continue
                lappend cuts [expr {$vertical ? $by1 - $spacing : $bx1 - $spacing}] \
                    [expr {$vertical ? $by2 + $spacing : $bx2 + $spacing}]
            }
        }
    }
    set pieces [list $free]
    foreach {c1 c2} $cuts {
        set next {}
        foreach piece $pieces {
            lassign $piece p1 p2
            if {$c2 <= $p1 || $c1 >= $p2} { lappend next $piece; continue }
            if {$c1 > $p1} { lappend next [list $p1 $c1] }
            if {$c2 < $p2} { lappend next [list $c2 $p2] }
        }
        set pieces $next
    }
    set made 0
    foreach piece $pieces {
        lassign $piece p1 p2
        if {$p2 - $p1 < [$layer getPitch]} continue
        if {$vertical} {
            odb::dbObstruction_create $block $layer $x1 $p1 $x2 $p2
        } else {
            odb::dbObstruction_create $block $layer $p1 $y1 $p2 $y2
        }
        incr made
    }
    return $made
}

set keep_out 0
foreach entry $clock_shapes {
    lassign $entry layer tracks x1 y1 x2 y2
    set pitch [$layer getPitch]
    set spacing [$layer getSpacing]
    # one strip a track, so that held metal on a far track leaves the near one blocked
    for {set track 0} {$track < $tracks} {incr track} {
        set inner [expr {$track * $pitch + $spacing}]
        set outer [expr {($track + 1) * $pitch}]
        if {[$layer getDirection] eq "VERTICAL"} {
            if {$y2 - $y1 < 2 * $pitch} break
            incr keep_out [keep_clear $layer [expr {$x1 - $outer}] $y1 [expr {$x1 - $inner}] $y2 1]
            incr keep_out [keep_clear $layer [expr {$x2 + $inner}] $y1 [expr {$x2 + $outer}] $y2 1]
        } else {
            if {$x2 - $x1 < 2 * $pitch} break
            incr keep_out [keep_clear $layer $x1 [expr {$y1 - $outer}] $x2 [expr {$y1 - $inner}] 0]
            incr keep_out [keep_clear $layer $x1 [expr {$y2 + $inner}] $x2 [expr {$y2 + $outer}] 0]
        }
    }
}
utl::report "eco_rev12: $keep_out blockages keep the tracks beside clock trunks and clock-gate nets clear"

set_routing_layers -signal $::env(ROUTE_LAYERS)
global_route
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -droute_end_iter 64 \
    -bottom_routing_layer [lindex [split $::env(ROUTE_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(ROUTE_LAYERS) -] 1] {*}$::env(ECO_ROUTE_ARGS)

# held shapes go before writing, since the DEF writer takes no odd-sized special wire; only the changed
# nets are read from this file
foreach net $held {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
write_def $::env(DEF_OUT)
set routed [open $::env(NETS_OUT) w]
puts $routed [join [lsort [concat [dict keys $changed] [dict keys $released]]] "\n"]
close $routed
