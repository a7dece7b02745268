# Leaf clusters of one clock tree on a placed DEF, before the tree is built. A cluster holds up to
# CLUSTER_SIZE registers, every one within CLUSTER_DIAMETER / 2 of the cluster's centre.

proc fail {message} {
    puts "clock_clusters: FAIL $message"
    exit 1
}

foreach name {DEF LEFS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [concat $::env(DEF) $::env(LEFS)] {
    if {![file readable $file]} { fail "$file can't be read" }
}
set root_pattern [expr {[info exists ::env(CLOCK_ROOT)] ? $::env(CLOCK_ROOT) : "*u_mem_mux.u_cell"}]
set cluster_size [expr {[info exists ::env(CLUSTER_SIZE)] ? $::env(CLUSTER_SIZE) : 40}]
set radius [expr {([info exists ::env(CLUSTER_DIAMETER)] ? $::env(CLUSTER_DIAMETER) : 150.0) / 2.0}]

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# root: the output of the clock mux
set roots {}
foreach inst [$block getInsts] {
    if {[string match $root_pattern [$inst getName]]} { lappend roots $inst }
}
if {[llength $roots] != 1} { fail "[llength $roots] instances match $root_pattern" }
set root_net ""
foreach iterm [[lindex $roots 0] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set root_net [$iterm getNet] }
}
if {$root_net eq ""} { fail "[[lindex $roots 0] getName] drives no net" }

# registers reached through buffers, inverters and clock gates
set buffer_cells {^sky130_fd_sc_hd__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)_}
set gate_cells {^sky130_fd_sc_hd__s?dlclkp_}
set register_cells {^sky130_fd_sc_hd__s?e?df}
set registers {}
set macro_pins 0
set gates 0
set others {}
set nets [list $root_net]
set seen {}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            incr macro_pins
        } elseif {[regexp $register_cells $master] && $pin eq "CLK"} {
            lappend registers $inst
        } elseif {[regexp $buffer_cells $master] || ([regexp $gate_cells $master] && $pin eq "CLK")} {
            if {[regexp $gate_cells $master]} { incr gates }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        } else {
            lappend others "[$inst getName]/$pin"
        }
    }
}
if {[llength $others]} { fail "the clock reaches [llength $others] pins that are no register, gate or buffer, such as [lrange $others 0 2]" }
if {[llength $registers] == 0} { fail "no register on the clock of [[lindex $roots 0] getName]" }

set points {}
foreach inst $registers {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} { fail "[$inst getName] is not placed" }
    lappend points [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc nearest {free x y radius size} {
    set near {}
    foreach point $free {
        lassign $point name px py
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$distance <= $radius} { lappend near [list $distance $point] }
    }
    return [lmap entry [lrange [lsort -real -index 0 $near] 0 [expr {$size - 1}]] { lindex $entry 1 }]
}

# greedy clusters from the north: each takes the registers nearest its first one, then moves to their
# centre and takes them again
set free [lsort -real -decreasing -index 2 [lsort -real -index 1 $points]]
set clusters {}
while {[llength $free]} {
    lassign [lindex $free 0] name x y
    set members [nearest $free $x $y $radius $cluster_size]
    set x [expr {[tcl::mathop::+ {*}[lmap point $members { lindex $point 1 }]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $members { lindex $point 2 }]] / [llength $members]}]
    set again [nearest $free $x $y $radius $cluster_size]
    if {[llength $again] >= [llength $members]} { set members $again }
    set taken {}
    foreach point $members { dict set taken [lindex $point 0] 1 }
    set free [lmap point $free { expr {[dict exists $taken [lindex $point 0]] ? [continue] : $point} }]
    lappend clusters [list [llength $members] [format %.0f $x] [format %.0f $y]]
}

set sizes [lmap cluster $clusters { lindex $cluster 0 }]
set single [llength [lsearch -all -exact $sizes 1]]
puts "clock_clusters: [llength $registers] registers ($gates clock gates, $macro_pins macro pins aside) behind [[lindex $roots 0] getName]"
if {[info exists ::env(VERBOSE)] && $::env(VERBOSE)} {
    foreach cluster [lsort -integer -decreasing -index 2 $clusters] {
        lassign $cluster count x y
        puts "cluster $count at ($x, $y)"
    }
}
puts "clock_clusters: [llength $clusters] clusters of up to $cluster_size within [format %.0f [expr {2 * $radius}]] um, $single of one register"
