# Clock trees built level by level from the sinks up. Sinks are split by location into groups that one
# clock cell can drive, a cell goes to the middle of each group, and the cells are grouped again until one
# is left, which the tree's source drives. Every sink of a tree then sits the same number of cells below
# the source. Levels above the clock gates are inverters, which take half the time of a buffer at ss.

namespace eval clock_build {
    variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
    variable count 0

    # loads in pF, sizes in sinks
    variable wire_cap 0.00022
    variable leaf_size 40
    variable leaf_load 0.15
    variable branch_size 16
    variable branch_load 0.18
    variable inverter_load 0.40
    variable top_load 0.60
    variable gate_load {0 0.05 1 0.15 2 0.30 3 0.30}
    variable gate_cell sdlclkp_4
    variable cells {buffer clkbuf_16 inverter clkinv_16}
    variable input_cap {buffer 0.0075 inverter 0.0384 sink 0.0025}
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

# estimated load of a group: pins plus a Steiner length from its span and count
proc clock_build::load {items} {
    variable wire_cap
    variable input_cap
    variable dbu
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set length [expr {max($width + $height, 0.8 * sqrt([llength $items] * $width * $height))}]
    set pins 0.0
    foreach item $items {
        set pins [expr {$pins + [dict get $input_cap [lindex $item 4]]}]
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

proc clock_build::new_cell {tree level kind x y} {
    variable count
    variable cells
    set block [ord::get_db_block]
    incr count
    set name clock_${tree}_${level}_$count
    set inst [odb::dbInst_create $block [master [dict get $cells $kind]] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [output $inst] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_build::output {inst} {
    set iterm [$inst findITerm X]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm Y] }
    return $iterm
}

proc clock_build::attach {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
}

# clock pins on a net, each with its depth: 0 for a register or macro, the levels below it for a clock
# gate, whose own net gets its tree first
proc clock_build::sinks {tree net} {
    variable gate_cell
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set depth 0
        if {[string match *sdlclkp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster [master $gate_cell]
            $inst setDoNotTouch $kept
            set gated [[$inst findITerm GCLK] getNet]
            set depth [expr {[build $tree $gated [$inst findITerm GCLK] 0] + 1}]
        }
        lassign [pin_xy $iterm] x y
        lappend items [list $iterm $x $y $depth sink]
    }
    return $items
}

# builds the tree of a net behind its driver pin and returns the levels of cells between the driver and
# the deepest sink; with inverters allowed, the levels above the deepest gate are inverters, in pairs
proc clock_build::build {tree net driver inverters} {
    variable leaf_size
    variable leaf_load
    variable branch_size
    variable branch_load
    variable inverter_load
    variable top_load
    variable gate_load
    variable cells
    set items [sinks $tree $net]
    if {[llength $items] == 0} { return 0 }
    set gate_depth [tcl::mathfunc::max 1 {*}[lmap item $items { lindex $item 3 }]]
    set gated [string match *sdlclkp* [[[$driver getInst] getMaster] getName]]

    set level 0
    set inverted 0
    set made {}
    while {1} {
        set ready [lsearch -all -inline -exact -integer -index 3 $items $level]
        set later [lsearch -all -inline -not -exact -integer -index 3 $items $level]

        # a clock gate drives what it can itself
        if {[llength $later] == 0 && [llength $ready] == 1} break
        if {[llength $later] == 0 && $gated && [dict exists $gate_load $level] && [load $ready] <= [dict get $gate_load $level]} break
        if {[llength $ready] == 0} {
            incr level
            continue
        }
        set kind [expr {$inverters && $level >= $gate_depth ? "inverter" : "buffer"}]
        set size [expr {$level == 0 ? $leaf_size : $branch_size}]
        set limit [expr {$level == 0 ? $leaf_load : ($kind eq "inverter" ? $inverter_load : $branch_load)}]
        set groups [split $ready $size $limit]

        # far apart items near the root still join, on a longer wire, so that each level at least halves
        # the count
        while {$level > 0 && [llength $groups] > max(1, [llength $ready] / 2) && $limit < $top_load} {
            set limit [expr {min($limit * 1.25, $top_load)}]
            set groups [split $ready $size $limit]
        }
        if {[llength $groups] == [llength $ready] && [llength $ready] > 1} {
            set groups [split $ready $size inf]
        }
        if {$kind eq "inverter"} { set inverted [expr {!$inverted}] }
        set items $later
        set top [expr {[llength $later] == 0 && [llength $groups] == 1 && !$gated}]
        foreach group $groups {
            lassign [center $group] x y

            # the top cell of a tree stands beside its source and drives the long wire itself
            if {$top} { lassign [pin_xy $driver] x y }
            set inst [new_cell $tree $level $kind $x $y]
            dict lappend made $level $inst
            set out [[output $inst] getNet]
            foreach item $group { attach [lindex $item 0] $out }
            lappend items [list [$inst findITerm A] $x $y [expr {$level + 1}] $kind]
        }
        incr level
    }

    # with an odd count of inverter levels the lowest becomes buffers
    set top [lmap item $items { [[lindex $item 0] getInst] getName }]
    if {$inverted} {
        foreach inst [dict get $made $gate_depth] {
            set input [[$inst findITerm A] getNet]
            set output [[output $inst] getNet]
            lassign [$inst getLocation] x y
            set name [$inst getName]
            odb::dbInst_destroy $inst
            set cell [odb::dbInst_create [ord::get_db_block] [master [dict get $cells buffer]] $name]
            if {$input ne "NULL"} { [$cell findITerm A] connect $input }
            [$cell findITerm X] connect $output
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
        }
        set items [lmap name $top { list [[[ord::get_db_block] findInst $name] findITerm A] }]
    }
    foreach item $items {
        attach [lindex $item 0] $net
    }
    return $level
}
