# The latency at a pin is the mean of its early and late arrival, counted from the clk_core or clk_mgmt pin.
# A tree is named by what its clock pins trace back to: the clk_core pin, a clock mux or the clk_mgmt pin.

set skew_limit 0.6
set insertion_limit 3.5
set crossing_limit 0.6

proc fail {message} {
    puts "clock_report: FAIL $message"
    exit 1
}

foreach name {DEF LEFS MODE CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set libraries {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
if {![dict exists $libraries $::env(CORNER)]} { fail "corner $::env(CORNER) is not one of [dict keys $libraries]" }
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $libraries $::env(CORNER)].lib
set sdc constraints/$::env(MODE).sdc
foreach file [concat $::env(DEF) $::env(LEFS) $::env(SRAM_LIB) $cell_lib $sdc] {
    if {![file readable $file]} { fail "$file can't be read" }
}

# design and timing
foreach lef $::env(LEFS) { read_lef $lef }
read_liberty $cell_lib
read_liberty $::env(SRAM_LIB)
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
    set spef $::env(SPEF_DIR)/[dict get $libraries $::env(CORNER)].spef
    if {![file readable $spef]} { fail "$spef can't be read" }
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

# tree of each net, traced back through buffers, inverters and clock gates
set block [ord::get_db_block]
set trees {}
proc tree_of {net} {
    global trees
    if {[dict exists $trees [$net getName]]} { return [dict get $trees [$net getName]] }
    set tree ""
    foreach bterm [$net getBTerms] {
        switch [$bterm getName] { clk_core { set tree core } clk_mgmt { set tree mgmt } }
    }
    foreach iterm [$net getITerms] {
        if {$tree ne "" || ![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match *u_mem_mux.u_cell [$driver getName]]} {
            set tree mem
        } elseif {[string match *u_line_mux.u_cell [$driver getName]]} {
            set tree line
        } elseif {[string match *u_mgmt_mux.u_cell [$driver getName]]} {
            set tree mgmt
        } else {
            foreach pin {A CLK} {
                set input [$driver findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set tree [tree_of [$input getNet]]
                    break
                }
            }
        }
    }
    dict set trees [$net getName] $tree
    return $tree
}

# sinks: register and macro clock pins, less the dividers, whose output is a clock, and less the spare
# flops of an ECO, whose clock pins are tied low
proc tied_low {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sky130_fd_sc_hd__conb_* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
set latency {}
set tree_pins {}
set tied 0
foreach pin [all_registers -clock_pins] {
    set clock_net [[sta::sta_to_db_pin $pin] getNet]
    if {$clock_net ne "NULL" && [tied_low $clock_net]} {
        incr tied
        continue
    }
    set skip 0
    foreach iterm [[[sta::sta_to_db_pin $pin] getInst] getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[string match *_mux.u_cell [[$load getInst] getName]]} { set skip 1 }
        }
    }
    if {$skip} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { fail "[get_full_name $pin] has no clock arrival" }
    set tree [tree_of [[sta::sta_to_db_pin $pin] getNet]]
    if {$tree eq ""} { fail "the clock of [get_full_name $pin] traces back to no clock source" }
    set name [get_full_name $pin]
    dict set latency $name [expr {($early + $late) / 2.0}]
    dict set tree_pins $name $tree
    dict lappend members $tree [dict get $latency $name]
    dict lappend member_pins $tree $name
}

# stages from the source pin to a sink, walked up the netlist; a select passes its test input in shift
# mode, and inverted stages take the falling arrival
proc clock_stages {sink} {
    set select [expr {$::env(MODE) eq "shift" ? "A1" : "A0"}]
    set iterm [sta::sta_to_db_pin [get_pins $sink]]
    set stages {}
    set limit [get_property [get_pins $sink] arrival_max_rise]
    while {1} {
        set net [$iterm getNet]
        set arrival [arrival_near [get_pins [pin_name $iterm]] $limit]
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} {
            set port [lindex [$net getBTerms] 0]
            lappend stages [list [$port getName] port "" "" $arrival]
            break
        }
        set inst [$driver getInst]
        set output [get_pins [pin_name $driver]]
        set out_arrival [arrival_near $output $arrival]
        set input ""
        foreach pin [list CLK $select A] {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} break
        }
        if {$input eq "NULL"} { fail "no clock input on [$inst getName]" }
        set in_arrival [arrival_near [get_pins [pin_name $input]] $out_arrival]
        set load [expr {[[get_nets -of_objects $output] capacitance [sta::cmd_scene] max] * 1e12}]
        lappend stages [list [$inst getName] [[$inst getMaster] getName] $load \
            [expr {$out_arrival - $in_arrival}] $arrival]
        set iterm $input
        set limit $in_arrival
    }
    return [lreverse $stages]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival_near {pin limit} {
    set best ""
    foreach property {arrival_max_rise arrival_max_fall} {
        set value [get_property $pin $property]
        if {$value eq ""} continue
        if {$value <= $limit + 1e-6 && ($best eq "" || $value > $best)} { set best $value }
    }
    if {$best eq ""} { fail "no clock arrival at [get_full_name $pin]" }
    return $best
}

set misses 0
puts "clock_report: $::env(MODE) at $::env(CORNER), parasitics $parasitics"
if {$tied} {
    puts "clock_report: $tied register clock pins tied low (spare cells) are left out"
}
foreach tree {core mem line mgmt} {
    if {![dict exists $members $tree]} continue
    set values [dict get $members $tree]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set earliest [lindex [dict get $member_pins $tree] [lsearch -exact $values $low]]
    set latest [lindex [dict get $member_pins $tree] [lsearch -exact $values $high]]
    set skew [expr {$high - $low}]
    set verdict [expr {$skew <= $skew_limit && $high <= $insertion_limit ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr misses }
    puts [format "tree %-5s %6d sinks  latency %5.2f to %5.2f ns  skew %5.2f (limit %.1f)  insertion %5.2f (limit %.1f)  %s" \
        $tree [llength $values] $low $high $skew $skew_limit $high $insertion_limit $verdict]
    puts "    earliest $earliest, latest $latest"
    foreach end {latest earliest} {
    puts "    stages to the $end sink"
    set previous 0.0
    foreach stage [clock_stages [set $end]] {
        lassign $stage name cell load delay arrival
        if {$cell eq "port"} {
            puts [format "    %-58s %-18s %20s at %5.2f" $name port "" $arrival]
        } else {
            puts [format "    %-58s %-18s %5.3f pF  cell %4.2f  wire %4.2f  at %5.2f" $name \
                [string map {sky130_fd_sc_hd__ ""} $cell] $load $delay [expr {$arrival - $previous - $delay}] $arrival]
        }
        set previous $arrival
    }
    }
}

# crossings between the clk_core tree and the divided trees
# Every register input is traced back through the logic, under the mode's case analysis, to the register
# clock pins that launch into it, so every corner of a mode counts the same pairs. A scan input counts only
# where its enable is not held at 0, which is in shift mode.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict lappend clock_pins [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
}
set pairs {}
set inputs 0
foreach pin [all_registers -data_pins] {
    if {[sta::pin_sim_logic_value $pin] ne "X"} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin lib_pin_name] eq "SCD"} {
        set enable [get_pins -of_objects $cell -filter "lib_pin_name == SCE"]
        if {$enable ne "" && [sta::pin_sim_logic_value $enable] eq "0"} continue
    }
    incr inputs

    # a macro input belongs to the port clock that its checks refer to
    set captures [dict get $clock_pins [get_full_name $cell]]
    if {[llength $captures] > 1} {
        set related {}
        foreach edge [get_timing_edges -to $pin] {
            set from [get_full_name [get_property $edge from_pin]]
            if {$from in $captures && $from ni $related} { lappend related $from }
        }
        if {$related eq ""} { fail "no clock pin checks [get_full_name $pin]" }
        set captures $related
    }

    set launches {}
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
        set launch [get_full_name $start]
        if {[dict exists $tree_pins $launch]} { lappend launches $launch }
    }
    foreach capture $captures {
        if {![dict exists $tree_pins $capture]} continue
        foreach launch $launches {
            set key [lsort [list [dict get $tree_pins $capture] [dict get $tree_pins $launch]]]
            if {"core" ni $key || "mgmt" in $key || [lindex $key 0] eq [lindex $key 1]} continue
            dict set pairs [join $key -] [list $launch $capture] 1
        }
    }
}
if {$inputs == 0} { fail "no register inputs to trace" }

foreach key {core-mem core-line} {
    if {![dict exists $pairs $key]} {
        puts "crossing $key: no register pair found"
        incr misses
        continue
    }
    set divided [lindex [split $key -] 1]
    set worst -1.0
    set registers {}
    set directions [dict create core 0 $divided 0]
    foreach pair [dict keys [dict get $pairs $key]] {
        lassign $pair launch capture
        set skew [expr {abs([dict get $latency $capture] - [dict get $latency $launch])}]
        if {$skew > $worst} {
            set worst $skew
            set worst_pair $pair
        }
        dict set registers $launch 1
        dict set registers $capture 1
        dict incr directions [dict get $tree_pins $launch]
    }
    lassign $worst_pair launch capture
    set verdict [expr {$worst <= $crossing_limit ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr misses }
    puts [format "crossing %-9s %6d pairs (%d core to %s, %d %s to core), %d registers  skew %6.4f ns (limit %.1f)  %s at %.4f to %s at %.4f  %s" \
        $key [dict size [dict get $pairs $key]] [dict get $directions core] $divided [dict get $directions $divided] $divided \
        [dict size $registers] $worst $crossing_limit $launch [dict get $latency $launch] $capture [dict get $latency $capture] \
        $verdict]
}

if {$misses} { fail "$misses figures over their limits" }
puts "clock_report: pass"
