foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# routed wires without the grid and fill; with IMAGE_NETS=clock, the clock nets alone
set options {}
foreach control {Nets/Power Nets/Ground Instances/Physical/* Tracks/*} {
    lappend options -display_option [list $control false]
}
if {$::env(IMAGE_NETS) eq "clock"} {
    foreach control {Nets/Signal Nets/Reset {Nets/Tie off} Nets/Scan Nets/Analog} {
        lappend options -display_option [list $control false]
    }
}
save_image -width 700 {*}$options $::env(IMAGE)
