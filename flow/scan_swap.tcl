set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    utl::error FLW 911 "scan_en drives no net"
}

# flops that clock the dividers stay plain, since their clock-to-output is part of the matched clock paths
proc drives_clock_mux {inst} {
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} { return 0 }
    foreach sink [[$q getNet] getITerms] {
        set other [$sink getInst]
        if {[string match *_mux.u_cell [$other getName]] && [string match sky130_fd_sc_hd__mux2_* [[$other getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $name -> kind]} continue
    if {[drives_clock_mux $inst]} {
        lappend kept [$inst getName]
        continue
    }
    set scan_name sky130_fd_sc_hd__s$kind
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        utl::error FLW 912 "[$inst getName]: $name has no scan twin $scan_name"
    }

    # the scan twin has two more pins, so a new instance of the same name takes over the connections
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_en
    incr swapped
}
utl::report "scan flops: $swapped swapped, [llength $kept] kept plain ([join $kept {, }])"
