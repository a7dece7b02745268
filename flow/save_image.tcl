foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set options {}
foreach control {Nets/Power Nets/Ground} {
    lappend options -display_option [list $control [expr {$::env(IMAGE_GRID) ? "true" : "false"}]]
}
foreach control {Instances/Physical/* Tracks/* Shape\ Types/Routing/*} {
    lappend options -display_option [list $control false]
}
save_image -width 700 {*}$options $::env(IMAGE)
