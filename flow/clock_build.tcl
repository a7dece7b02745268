# Clock trees built from the sinks up, in two parts. The leaf level gives every sink one cell right above
# it: each clock gate is cloned once for each cluster of its registers, and the registers that no gate
# drives get a clock buffer for each cluster. Above the leaf cells an inverter tree of an even depth joins
# them to the source, so that every sink of a tree lies the same number of cells below it. Gated and free
# branches then match by construction, where the stock builder balanced them by delay buffers.

namespace eval clock_build {
    variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
    variable count 0

    # loads in pF, sizes in sinks
    variable wire_cap 0.00022
    variable leaf_size 24
    variable leaf_load 0.075
    variable gate_load 0.035
    variable tap_reach 400
    variable branch_size 8
    variable branch_load 0.35
    variable top_load 0.80
    variable leaf_inverters {0.045 clkinv_4 0.075 clkinv_8 inf clkinv_16}
    variable inverter_cells {0.06 clkinv_4 0.14 clkinv_8 inf clkinv_16}
    # delay at ss (ns) as intrinsic plus slope times load (pF), for an input slew of 0.3 ns, and the largest
    # load that keeps each cell's output slew short
    variable fits {clkinv_2 {0.164 4.39 0.04} clkinv_4 {0.158 2.27 0.10} clkinv_8 {0.150 1.26 0.20} clkinv_16 {0.146 0.78 inf}
        clkbuf_2 {0.262 5.36 0.02} clkbuf_4 {0.339 2.79 0.035} clkbuf_8 {0.329 1.55 0.06} clkbuf_16 {0.336 0.90 inf}
        clkdlybuf4s18_2 {0.411 5.21 0.04} clkdlybuf4s25_2 {0.564 5.77 0.04}
        sdlclkp_2 {0.385 4.24 0.03} sdlclkp_4 {0.405 2.35 inf}}
    variable families {inverter {clkinv_8 clkinv_16} inverter_strong {clkinv_16}
        buffer {clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16 clkdlybuf4s18_2 clkdlybuf4s25_2} gate {sdlclkp_4}}
    variable input_cap {clkdlybuf4s18_2 0.0021 clkdlybuf4s25_2 0.0022 clkbuf_2 0.0022 sdlclkp_2 0.0034 clkinv_2 0.0050 clkinv_4 0.0103 clkinv_8 0.0204 clkinv_16 0.0383 clkbuf_4 0.0021 clkbuf_8 0.0039
        clkbuf_16 0.0075 sdlclkp_4 0.0040}
    variable sink_cap 0.0020
    variable macro_cap 0.0069

    # per tree: leaf size and load, branch size and load, top load
    variable settings {}
}

proc clock_build::setting {tree name} {
    variable settings
    if {[dict exists $settings $tree $name]} { return [dict get $settings $tree $name] }
    variable $name
    return [set $name]
}

proc clock_build::master {name} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
    if {$master eq "NULL"} { utl::error FLW 950 "no cell sky130_fd_sc_hd__$name" }
    return $master
}

proc clock_build::pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc clock_build::item {iterm cap} {
    lassign [pin_xy $iterm] x y
    return [list $iterm $x $y $cap]
}

proc clock_build::sink_cap {iterm} {
    variable sink_cap
    variable macro_cap
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} { return $macro_cap }
    return $sink_cap
}

# estimated load of a group: pins plus a Steiner length from its span and count
proc clock_build::load {items} {
    variable wire_cap
    variable dbu
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set length [expr {max($width + $height, 0.8 * sqrt([llength $items] * $width * $height))}]
    set pins 0.0
    foreach item $items {
        set pins [expr {$pins + [lindex $item 3]}]
    }
    return [expr {$length * $wire_cap + $pins}]
}

# split by the median of the longer side until each group fits one cell
proc clock_build::split {items size limit} {
    if {([llength $items] <= $size && [load $items] <= $limit) || [llength $items] == 1} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split [lrange $sorted 0 [expr {$half - 1}]] $size $limit] \
        [split [lrange $sorted $half end] $size $limit]]
}

proc clock_build::center {items} {
    set x 0
    set y 0
    foreach item $items {
        incr x [lindex $item 1]
        incr y [lindex $item 2]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc clock_build::sized {table load} {
    foreach {limit cell} $table {
        if {$load <= $limit} { return $cell }
    }
}

proc clock_build::output {inst} {
    foreach pin {X Y GCLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { return $iterm }
    }
}

proc clock_build::attach {iterm net} {
    set objects [list [$iterm getInst] $net]
    if {[$iterm getNet] ne "NULL"} { lappend objects [$iterm getNet] }
    set kept [lmap object $objects { $object isDoNotTouch }]
    foreach object $objects { $object setDoNotTouch 0 }
    $iterm disconnect
    $iterm connect $net
    foreach object $objects flag $kept { $object setDoNotTouch $flag }
}

# an inverter replaced by a buffer of the same strength, under its own name
proc clock_build::to_buffer {inst cell} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst
    set buffer [odb::dbInst_create $block [master $cell] $name]
    if {$input ne "NULL"} { [$buffer findITerm A] connect $input }
    [$buffer findITerm X] connect $output
    place $buffer $x $y
    return $buffer
}

proc clock_build::place {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc clock_build::new_cell {tree level cell x y} {
    variable count
    set block [ord::get_db_block]
    incr count
    set name clock_${tree}_${level}_$count
    set inst [odb::dbInst_create $block [master $cell] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [output $inst] connect $net
    place $inst $x $y
    return $inst
}

# a copy of a clock gate on the same enables, with a clock net of its own
proc clock_build::clone_gate {gate index cell} {
    set block [ord::get_db_block]
    set clone [odb::dbInst_create $block [master $cell] [$gate getName]_$index]
    foreach pin {GATE SCE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_$index]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    [$clone findITerm CLK] connect [[$gate findITerm CLK] getNet]
    return $clone
}

# leaf level of the net behind a tree's source: returns the clock inputs of the leaf cells, and whether
# they invert, which they do in a tree without clock gates
proc clock_build::leaves {tree net} {
    variable input_cap
    set leaf_size [setting $tree leaf_size]
    set leaf_load [setting $tree leaf_load]
    set gate_load [setting $tree gate_load]

    # clusters of each gate's registers, and of the registers that no gate drives
    set free {}
    set clusters {}
    set gates 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
            lappend free [item $iterm [sink_cap $iterm]]
            continue
        }
        set gated [[$inst findITerm GCLK] getNet]
        set sinks [lmap load [$gated getITerms] {
            if {![$load isInputSignal]} continue
            if {[string match *sdlclkp* [[[$load getInst] getMaster] getName]]} {
                utl::error FLW 951 "clock gate [[$load getInst] getName] behind clock gate [$inst getName]"
            }
            item $load [sink_cap $load]
        }]
        foreach group [split $sinks $leaf_size $gate_load] {
            lappend clusters [list gate $inst $group]
        }
        incr gates
    }
    set inverting [expr {$gates == 0}]
    set kind [expr {$inverting ? "inverter" : "buffer"}]
    foreach group [split $free $leaf_size $leaf_load] {
        lappend clusters [list $kind "" $group]
    }

    # every leaf cell near the median delay of the gates' clusters, or of all clusters without gates, so
    # that gated and free branches match
    set delays {}
    foreach cluster $clusters {
        lassign $cluster family gate group
        if {$family eq "gate" || $gates == 0} {
            lappend delays [delay [dict get {gate sdlclkp_4 buffer clkbuf_16 inverter clkinv_16} $family] [load $group]]
        }
    }
    set target [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]

    # one copy of a gate for each cluster of its registers, the first being the gate itself
    set index {}
    set clones 0
    foreach cluster $clusters {
        lassign $cluster family gate group
        set cell [pick $family [load $group] $target]
        if {$family eq "gate"} {
            set count [expr {[dict exists $index $gate] ? [dict get $index $gate] : 0}]
            dict set index $gate [expr {$count + 1}]
            set kept [$gate isDoNotTouch]
            $gate setDoNotTouch 0
            if {$count == 0} {
                $gate swapMaster [master $cell]
                set leaf $gate
            } else {
                set leaf [clone_gate $gate $count $cell]
                incr clones
            }
            $leaf setDoNotTouch $kept
        } else {
            set leaf [new_cell $tree leaf $cell 0 0]
            [$leaf findITerm A] connect $net
        }
        set out [[output $leaf] getNet]
        foreach sink $group { attach [lindex $sink 0] $out }
        place $leaf {*}[center $group]
    }

    # every leaf cell's clock input, still on the source net
    set inputs {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [string map {sky130_fd_sc_hd__ ""} [[[$iterm getInst] getMaster] getName]]
        lappend inputs [item $iterm [dict get $input_cap $cell]]
    }
    utl::report [format "clock tree %s: %d leaf cells of %.2f ns, %d clock gates with %d copies, %d free sinks" \
        $tree [llength $inputs] $target $gates $clones [llength $free]]
    return [list $inputs $inverting]
}

# estimated delay at ss of a cell driving a load, from a straight-line fit of its Liberty tables
proc clock_build::delay {cell load} {
    lassign [dict get $clock_build::fits $cell] intrinsic slope
    return [expr {$intrinsic + $slope * $load}]
}

# the cell of a family whose delay comes closest to the target, among those that keep their output slew
# short at the load
proc clock_build::pick {family load target} {
    set best ""
    foreach cell [dict get $clock_build::families $family] {
        if {$load > [lindex [dict get $clock_build::fits $cell] 2]} continue
        set miss [expr {abs([delay $cell $load] - $target)}]
        if {$best eq "" || $miss < [lindex $best 1] - 0.005} { set best [list $cell $miss] }
    }
    return [lindex $best 0]
}

# inverter levels from the leaf cells on net up to the source net, whose driver stands at x y; at least
# min_levels, and as many as keep the clock's polarity at the sinks; with branches set, each top branch gets
# a cell of its own at the source
proc clock_build::build {tree net source x y min_levels {branches 0}} {
    variable inverter_cells
    set branch_size [setting $tree branch_size]
    set branch_load [setting $tree branch_load]
    set top_load [setting $tree top_load]
    variable input_cap
    lassign [leaves $tree $net] items inverting
    set level 0
    set made {}
    while {[llength $items] > 1 || $level < $min_levels} {
        set limit $branch_load
        set groups [split $items $branch_size $limit]

        # far apart items near the root still join, on a longer wire, so that each level at least halves
        # the count
        while {[llength $groups] > max(1, [llength $items] / 2) && $limit < $top_load} {
            set limit [expr {min($limit * 1.25, $top_load)}]
            set groups [split $items $branch_size $limit]
        }
        if {[llength $groups] == [llength $items] && [llength $items] > 1} {
            set groups [split $items $branch_size inf]
        }
        set top [expr {[llength $groups] == 1}]
        set next {}
        set target 0
        foreach group $groups {
            set target [expr {max($target, [delay clkinv_16 [load $group]])}]
        }
        foreach group $groups {

            # the top cell stands beside the source and drives the long wire itself
            set at [expr {$top ? [list $x $y] : [center $group]}]
            set cell [pick [expr {$level == 0 ? "inverter" : "inverter_strong"}] [load $group] $target]
            set inst [new_cell $tree $level $cell {*}$at]
            set out [[output $inst] getNet]
            foreach item $group { attach [lindex $item 0] $out }
            lappend next [item [$inst findITerm A] [dict get $input_cap $cell]]
            dict lappend made $level $inst
        }
        set items $next
        incr level
    }

    # At the root the top inverter gives way to one cell for each of its branches, so that each long wire has
    # a driver of its own. The branch cells are buffers, or inverters where that keeps the polarity, behind
    # one buffer that gives the root a small load and the tree the stage that the divided trees spend in
    # their divider and select.
    set inversions $level
    if {$branches && $level > 1} {
        set top [lindex [dict get $made [expr {$level - 1}]] 0]
        set tops [lmap iterm [[[output $top] getNet] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        odb::dbInst_destroy $top
        set inverted [expr {($level + $inverting) % 2 == 0}]
        set items {}
        set feed [new_cell $tree $level clkbuf_16 $x $y]
        lappend items [item [$feed findITerm A] [dict get $input_cap clkbuf_16]]
        if {!$inverted} {
            incr inversions -1
        }
        # a short branch gets a weaker driver, so that every branch arrives with the longest
        set family [expr {$inverted ? "inverter" : "buffer"}]
        set strongest [expr {$inverted ? "clkinv_16" : "clkbuf_16"}]
        set loads {}
        foreach branch $tops {
            set cap [dict get $input_cap [string map {sky130_fd_sc_hd__ ""} [[[$branch getInst] getMaster] getName]]]
            lappend loads [load [list [list "" $x $y 0.0] [item $branch $cap]]]
        }
        set target [tcl::mathfunc::max {*}[lmap load $loads { delay $strongest $load }]]
        foreach branch $tops load $loads {
            set cell [new_cell $tree [expr {$level - 1}] [pick $family $load $target] $x $y]
            attach $branch [[output $cell] getNet]
            [$cell findITerm A] connect [[output $feed] getNet]
        }
    }

    # with the polarity wrong at the sinks, the lowest level becomes buffers of the same strength
    if {($inversions + $inverting) % 2} {
        foreach inst [dict get $made 0] {
            to_buffer $inst [string map {clkinv clkbuf sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
        }
    }
    foreach item $items { attach [lindex $item 0] $source }
    return $level
}

# A tree along the macro column: an inverter at the source drives the wire to the column, where two
# inverters drive the spine north, one to the near and one to the far half, and two the spine south.
# Each macro has a tap beside its east edge, and below the tap one inverter for each cluster of the sinks
# nearest to it. Sinks far from every macro get a branch of their own on the near spine. Four
# inversions in all.
proc clock_build::column_tree {tree net x y} {
    variable dbu
    variable leaf_inverters
    set block [ord::get_db_block]
    set leaf_size [setting $tree leaf_size]
    set leaf_load [setting $tree leaf_load]

    # a tap beside the middle of each macro's east edge
    set taps {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set box [$inst getBBox]
        dict set taps [$inst getName] [list [expr {[$box xMax] + 15 * $dbu}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[dict size $taps] == 0} { utl::error FLW 952 "no macro for the $tree tree" }
    set column_x [tcl::mathfunc::max {*}[lmap {name at} $taps { lindex $at 0 }]]
    set reach [expr {[setting $tree tap_reach] * $dbu}]

    # sinks to their nearest tap, or to the local one
    set groups {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [item $iterm [sink_cap $iterm]]
        set best ""
        foreach {name at} $taps {
            set distance [expr {abs([lindex $at 0] - [lindex $sink 1]) + abs([lindex $at 1] - [lindex $sink 2])}]
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list $name $distance] }
        }
        if {[lindex $best 1] > $reach && [sink_cap $iterm] != [set clock_build::macro_cap]} {
            dict lappend groups local $sink
        } else {
            dict lappend groups [lindex $best 0] $sink
        }
    }

    # spine drivers beside the column at the source's height, near and far for each side
    set top [new_cell $tree 3 clkinv_16 $x $y]
    [$top findITerm A] connect $net
    set top_net [[output $top] getNet]
    set spines {}
    set half [expr {[dict size $taps] / 2}]
    foreach side {north south} offset {10 -10} {
        set ranked [lsort -integer [lmap {name at} $taps {
            if {($side eq "north") != ([lindex $at 1] >= $y)} continue
            expr {abs([lindex $at 1] - $y)}
        }]]
        set split [lindex $ranked [expr {[llength $ranked] / 2}]]
        foreach reach_name {near far} {
            set spine [new_cell $tree 2 clkinv_16 $column_x [expr {$y + $offset * $dbu}]]
            [$spine findITerm A] connect $top_net
            dict set spines $side $reach_name [list $spine $split]
        }
    }

    # taps and leaves
    set leaves 0
    foreach {name sinks} $groups {
        if {$name eq "local"} {
            lassign [center $sinks] tap_x tap_y
            set side [expr {$tap_y >= $y ? "north" : "south"}]
            set feed [lindex [dict get $spines $side near] 0]
        } else {
            lassign [dict get $taps $name] tap_x tap_y
            set side [expr {$tap_y >= $y ? "north" : "south"}]
            lassign [dict get $spines $side near] feed split
            if {abs($tap_y - $y) > $split} { set feed [lindex [dict get $spines $side far] 0] }
        }
        # The few sinks far from the column mostly stand beside the source, so their branches are short. Two
        # delay buffers take the place of a tap and leaf inverter and bring them to the column's arrival. They
        # are split as leaves are, since one of them can stand a millimetre away from the others.
        if {$name eq "local"} {
            foreach group [split $sinks $leaf_size $leaf_load] {
                lassign [center $group] group_x group_y
                set feed [lindex [dict get $spines [expr {$group_y >= $y ? "north" : "south"}] near] 0]
                set tap [new_cell $tree 1 clkdlybuf4s18_2 $group_x $group_y]
                [$tap findITerm A] connect [[output $feed] getNet]
                set leaf [new_cell $tree leaf clkdlybuf4s18_2 $group_x $group_y]
                [$leaf findITerm A] connect [[output $tap] getNet]
                foreach sink $group { attach [lindex $sink 0] [[output $leaf] getNet] }
                incr leaves
            }
            continue
        }
        set tap [new_cell $tree 1 clkinv_16 $tap_x $tap_y]
        [$tap findITerm A] connect [[output $feed] getNet]

        # Each macro clock pin gets a leaf of its own beside it, so that the pin sees a sharp edge; the tap
        # drives the wire to the west face.
        set pins [lsearch -all -inline -exact -real -index 3 $sinks [set clock_build::macro_cap]]
        set flops [lsearch -all -inline -not -exact -real -index 3 $sinks [set clock_build::macro_cap]]
        set clusters [lmap pin $pins { list $pin }]
        if {[llength $flops]} { lappend clusters {*}[split $flops $leaf_size $leaf_load] }
        foreach group $clusters {
            set pin_leaf [expr {[llength $group] == 1 && [lindex $group 0 3] == [set clock_build::macro_cap]}]
            set at [center $group]
            set cell [expr {$pin_leaf ? "clkinv_16" : [sized $leaf_inverters [load $group]]}]
            set leaf [new_cell $tree leaf $cell {*}$at]
            [$leaf findITerm A] connect [[output $tap] getNet]
            foreach sink $group { attach [lindex $sink 0] [[output $leaf] getNet] }
            incr leaves
        }
    }
    utl::report "clock tree $tree: [dict size $groups] taps, $leaves leaf cells"
    return 4
}
