# The trees are built from a delay model that assumes one input slew and a wire length from each cluster's
# span, so real arrivals drift apart where a branch drives more wire or a slower edge than the model saw,
# and a clock gate is sized for the median cluster whatever its own load. This pass times a tree and
# resizes its cells so that the branches below each cell arrive together. Cells that grow are legalized
# by the caller.

namespace eval clock_balance {
    variable ladders {
        clkinv {clkinv_1 clkinv_2 clkinv_4 clkinv_8 clkinv_16}
        clkbuf {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16}
        sdlclkp {sdlclkp_1 sdlclkp_2 sdlclkp_4}
    }
    # slew at ss on a cell's output, and at a leaf's, which drives register clock pins
    variable slew_limit 0.6
    variable leaf_slew_limit 0.21
    variable step_min 0.02
    variable children
}

proc clock_balance::cell_name {inst} {
    return [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
}

proc clock_balance::cell_kind {inst} {
    set name [cell_name $inst]
    foreach {kind ladder} $clock_balance::ladders {
        if {[lsearch -exact $ladder $name] >= 0} { return $kind }
    }
    if {[string match clkdlybuf* $name]} { return fixed }
    return ""
}

proc clock_balance::output {inst} {
    foreach pin {X Y GCLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { return $iterm }
    }
}

proc clock_balance::pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# a register whose output is a clock, as at the dividers
proc clock_balance::divider {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[string match *_mux.u_cell [[$load getInst] getName]]} { return 1 }
        }
    }
    return 0
}

# cells of a tree with their depth, and the clock pins of the registers and macros below each
proc clock_balance::walk {net depth {parent root}} {
    variable children
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [cell_kind $inst]
        if {$kind ne "" && [[$iterm getMTerm] getName] in {A CLK}} {
            set out [[output $inst] getNet]
            if {$out eq "NULL"} continue
            set below [walk $out [expr {$depth + 1}] $inst]
            if {[llength $below] == 0} continue
            dict set children $inst [list $depth $below [leaf $out] $parent]
            lappend found {*}$below
        } elseif {[$inst isBlock] || [[$inst getMaster] isSequential]} {
            if {[divider $inst]} continue
            lappend found [pin_name $iterm]
        }
    }
    return $found
}

proc clock_balance::leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [cell_kind [$iterm getInst]] eq ""} { return 1 }
    }
    return 0
}

proc clock_balance::arrival {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {$value eq ""} { utl::error FLW 960 "$pin has no clock arrival" }
    return $value
}

proc clock_balance::slew {iterm} {
    set pin [get_pins [pin_name $iterm]]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc clock_balance::swap {inst cell} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
    $inst setDoNotTouch $kept
}

proc clock_balance::mean {values} {
    return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

# One tree from the net behind its root cell, from the leaves up. The branches below each cell are brought
# together by a smaller or larger cell of their kind: to the latency that leaves the widest miss smallest,
# and of those within 10 ps of it the earliest, so that the tree's insertion delay grows as little as it can. The shift of a branch is read at its sink nearest the branch's mean, since
# a resize moves the whole branch alike. Returns the resized cells.
proc clock_balance::balance {tree net} {
    variable children
    variable ladders
    variable slew_limit
    variable leaf_slew_limit
    variable step_min
    set children {}
    set all [walk $net 0]
    if {[llength $all] == 0} { utl::error FLW 961 "clock tree $tree has no sinks below [$net getName]" }
    set before [lmap pin $all { arrival $pin }]
    set changed {}

    set depths [lsort -integer -decreasing -unique [lmap {inst entry} $children { lindex $entry 0 }]]
    foreach depth $depths {
        set arrivals {}
        foreach pin $all { dict set arrivals $pin [arrival $pin] }
        set families {}
        foreach {inst entry} $children {
            lassign $entry level below leaf parent
            if {$level == $depth} { dict lappend families $parent $inst }
        }
        set widest 0.0
        foreach {parent siblings} $families {
            if {[llength $siblings] < 2} continue

            # the mean latency that each branch reaches with each cell of its kind
            set choices {}
            foreach inst $siblings {
                lassign [dict get $children $inst] level below leaf
                set latency [mean [lmap pin $below { dict get $arrivals $pin }]]
                set original [cell_name $inst]
                set options [list [list $original $latency]]
                if {[cell_kind $inst] ne "fixed"} {
                    set probe [lindex [lsort -real -index 1 [lmap pin $below {
                        list $pin [expr {abs([dict get $arrivals $pin] - $latency)}]
                    }]] 0 0]
                    set start [arrival $probe]
                    set limit [expr {$leaf ? $leaf_slew_limit : $slew_limit}]
                    foreach cell [dict get $ladders [cell_kind $inst]] {
                        if {$cell eq $original} continue
                        swap $inst $cell
                        if {[slew [output $inst]] > $limit} continue
                        lappend options [list $cell [expr {$latency + [arrival $probe] - $start}]]
                    }
                    swap $inst $original
                }
                lappend choices $inst $options
            }
            set present [mean [lmap {inst options} $choices { lindex $options 0 1 }]]

            # Widest miss of each reachable latency as the target. A target later than the latest branch is not
            # taken, because slowing a whole family for a closer match adds insertion delay and opens a gap to its
            # cousins that the levels above cannot close.
            set latest [tcl::mathfunc::max {*}[lmap {inst options} $choices { lindex $options 0 1 }]]
            set targets {}
            foreach target [lsort -real -unique [concat {*}[lmap {inst options} $choices { lmap option $options { lindex $option 1 } }]]] {
                if {$target > $latest} continue
                set worst 0.0
                foreach {inst options} $choices {
                    set nearest inf
                    foreach option $options {
                        set nearest [expr {min($nearest, abs([lindex $option 1] - $target))}]
                    }
                    set worst [expr {max($worst, $nearest)}]
                }
                lappend targets [list $target $worst]
            }
            set least [tcl::mathfunc::min {*}[lmap item $targets { lindex $item 1 }]]
            set best ""
            foreach item $targets {
                lassign $item target worst
                if {$worst > $least + 0.01} continue
                if {$best eq "" || $target < [lindex $best 0]} { set best $item }
            }
            lassign $best target worst
            set widest [expr {max($widest, $worst)}]

            foreach {inst options} $choices {
                set pick [lindex [lsort -real -index 1 [lmap option $options {
                    list [lindex $option 0] [expr {abs([lindex $option 1] - $target)}]
                }]] 0]
                if {[lindex $pick 0] ne [lindex $options 0 0] && [lindex $pick 1] < abs([lindex $options 0 1] - $target) - $step_min} {
                    swap $inst [lindex $pick 0]
                    lappend changed $inst
                }
            }
        }
        utl::report [format "clock balance %s: depth %d, %d groups, widest miss %.3f ns" $tree $depth [dict size $families] $widest]
    }
    set after [lmap pin $all { arrival $pin }]
    utl::report [format "clock balance %s: %d sinks, %d cells resized, latency %.2f to %.2f ns before, %.2f to %.2f after" \
        $tree [llength $all] [llength $changed] [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
        [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
    return $changed
}
