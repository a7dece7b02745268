# release 1.2 on the final database of release 1.1, in metal only: the spares' new connections

read_db $::env(ODB_IN)
source $::env(PLAN_TCL)

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc net_of {name} {
    set net [[ord::get_db_block] findNet [escaped $name]]
    if {$net eq "NULL"} {
        utl::error ECO 911 "no net $name in the layout"
    }
    return $net
}

# start state, for the check that no cell moves, changes or goes
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
set touched {}

# cells and nets that release 1.1 marked dont_touch are released while their pins change, and marked again
set released {}
proc release {object} {
    global released
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend released $object
    }
    return $object
}

# the old logic's driver at each point of change moves to a net of its own, and the patch drives the old net
foreach {name base_name} $rev12_base {
    set net [net_of $name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
        utl::error ECO 912 "$name has no driver"
    }
    set base [odb::dbNet_create $block $base_name]
    release $net
    release [$driver getInst]
    $driver disconnect
    $driver connect $base
    dict set touched [$net getName] 1
    dict set touched $base_name 1
    utl::report "eco_rev12: [[$driver getInst] getName]/[[$driver getMTerm] getName] moves from $name to $base_name"
}

# pins that read the patch in place of their old net
foreach {name pin net_name} $rev12_pins {
    set inst [$block findInst [escaped $name]]
    if {$inst eq "NULL"} {
        utl::error ECO 917 "no cell $name"
    }
    release $inst
    set iterm [$inst findITerm $pin]
    set old [release [$iterm getNet]]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
    $iterm disconnect
    $iterm connect $net
    dict set touched [$old getName] 1
    dict set touched $net_name 1
    utl::report "eco_rev12: $name/$pin moves from [$old getName] to $net_name"
}

# spares take their pins' nets; HIGH and LOW are the outputs of the group's tie cell
foreach entry $rev12_spares {
    lassign $entry name group pins
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error ECO 913 "no spare cell $name"
    }
    release $inst
    foreach {pin net_name} $pins {
        if {$net_name eq "LOW"} {
            set net [net_of ${group}_low]
        } elseif {$net_name eq "HIGH"} {
            set net [$block findNet ${group}_high]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block ${group}_high]
                [[release [$block findInst ${group}_tie]] findITerm HI] connect $net
            }
        } else {
            set net [$block findNet [escaped $net_name]]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
        }
        release $net
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            if {[$old getName] eq [$net getName]} continue
            release $old
            dict set touched [$old getName] 1
            $iterm disconnect
        }
        $iterm connect $net
        dict set touched [$net getName] 1
    }
}
utl::report "eco_rev12: [llength $rev12_spares] spare cells rewired, [dict size $touched] nets touched"

# the touched nets lose their wires; a session of their own routes them
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach object $released { $object setDoNotTouch 1 }

# nothing placed may differ
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        incr changed
        utl::warn ECO 914 "$name is new"
        continue
    }
    if {[list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]] ne [dict get $start $name]} {
        incr changed
        utl::warn ECO 915 "$name moved or changed"
    }
}
if {$changed || [llength [$block getInsts]] != [dict size $start]} {
    utl::error ECO 916 "$changed cells added, moved or changed, [expr {[dict size $start] - [llength [$block getInsts]]}] removed"
}

set nets [open $::env(NETS_OUT) w]
puts $nets [join [lsort [dict keys $touched]] "\n"]
close $nets
set places [open $::env(PLACES_OUT) w]
foreach name [lsort [dict keys $start]] { puts $places "$name [join [dict get $start $name]]" }
close $places
write_def $::env(DEF_OUT)
