foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# the nets that the metal-only change routed, highlighted over the cells, framed by their extent
set block [ord::get_db_block]
set box {}
set count 0
foreach net [$block getNets] {
    set matched 0
    foreach pattern $::env(NET_PATTERNS) {
        if {[string match $pattern [$net getName]]} { set matched 1 }
    }
    if {!$matched || [$net getWire] eq "NULL"} continue
    select -type Net -name [$net getName] -highlight 0
    set wire [[$net getWire] getBBox]
    if {$box eq ""} {
        set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    } else {
        set box [list [expr {min([lindex $box 0], [$wire xMin])}] [expr {min([lindex $box 1], [$wire yMin])}] \
            [expr {max([lindex $box 2], [$wire xMax])}] [expr {max([lindex $box 3], [$wire yMax])}]]
    }
    incr count
}
if {!$count} {
    error "no routed net matches $::env(NET_PATTERNS)"
}
set dbu [$block getDbUnitsPerMicron]
set area [lmap value $box { expr {$value / double($dbu)} }]
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Nets/Reset {Nets/Tie off} Nets/Scan Instances/Physical/* Tracks/*} {
    lappend options -display_option [list $control false]
}
puts "rev12_image: $count nets in [format {%.0f %.0f %.0f %.0f} {*}$area] um"
save_image -area $area -width 700 {*}$options $::env(IMAGE)
