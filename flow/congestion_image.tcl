foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# the flow's routing capacity, then a global route for the map alone
source [file join $::env(PROJECT_DIR) flow global_route.tcl]
global_route -allow_congestion -congestion_report_file $::env(REPORT)

set options {}
foreach control {Nets/* Instances/Physical/* Tracks/* Shape\ Types/Routing/*} {
    lappend options -display_option [list $control false]
}
lappend options -display_option [list {Heat Maps/Routing Congestion} true]
gui::set_heatmap Routing rebuild
save_image -width 700 {*}$options $::env(IMAGE)
