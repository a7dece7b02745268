# hold misses ahead of a repair, counted by scene, class and launching and capturing clock tree, so that each
# class can be traced to its cause: a crossing between trees, a scan neighbour in shift mode or a port

proc hold_tree {iterm} {
    global hold_trees
    set net [$iterm getNet]
    if {$net eq "NULL"} { return none }
    set name [$net getName]
    if {[info exists hold_trees($name)]} { return $hold_trees($name) }
    set tree ""
    foreach bterm [$net getBTerms] { set tree [$bterm getName] }
    if {$tree eq ""} {
        set tree none
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            if {[regexp {u_(mem|line|mgmt)_mux\.u_cell$} [$inst getName] -> kind]} {
                set tree clk_$kind
                break
            }
            foreach pin {CLK A} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL"} {
                    set tree [hold_tree $input]
                    break
                }
            }
        }
    }
    set hold_trees($name) $tree
    return $tree
}

proc hold_end_tree {pin} {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} { return port }
    set iterm [sta::sta_to_db_pin $pin]
    set clock [[$iterm getInst] findITerm CLK]
    if {$clock eq "NULL"} { set clock [[$iterm getInst] findITerm clk1] }
    if {$clock eq "NULL"} { return none }
    return [hold_tree $clock]
}

foreach {mode scene} {func slow func fast shift shift_slow shift shift_fast} {
    set_mode $mode
    set counts {}
    set total 0
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        set from [hold_end_tree [$path_end startpoint]]
        set to [hold_end_tree [$path_end endpoint]]
        set end_pin [get_full_name [$path_end endpoint]]
        if {$from eq "port" || $to eq "port"} {
            set class port
        } elseif {[string match */SCD $end_pin]} {
            set class [expr {$from eq $to ? "scan" : "scan crossing"}]
        } elseif {$from ne $to} {
            set class crossing
        } else {
            set class "same tree"
        }
        set key [list $class $from $to]
        set slack [expr {[$path_end slack] * 1e9}]
        if {[dict exists $counts $key]} {
            lassign [dict get $counts $key] count worst
            dict set counts $key [list [incr count] [expr {min($worst, $slack)}]]
        } else {
            dict set counts $key [list 1 $slack]
        }
        incr total
    }
    utl::report "hold misses in $scene: $total endpoints"
    foreach key [lsort [dict keys $counts]] {
        lassign $key class from to
        lassign [dict get $counts $key] count worst
        utl::report [format "hold misses in %-10s %-14s %-9s to %-9s %6d endpoints, worst %6.3f ns" $scene $class $from $to $count $worst]
    }
}
set_mode func
