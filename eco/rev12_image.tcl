foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# The nets that the metal-only change routed are shown alone, as the analog nets of this picture, over the
# cells, framed by the cells that they join.
set block [ord::get_db_block]
set box {}
set count 0
foreach net [$block getNets] {
    set matched 0
    foreach pattern $::env(NET_PATTERNS) {
        if {[string match $pattern [$net getName]]} { set matched 1 }
    }
    if {!$matched || [$net getWire] eq "NULL"} continue
    $net setSigType ANALOG
    foreach iterm [$net getITerms] {
        set cell [[$iterm getInst] getBBox]
        if {$box eq ""} {
            set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
        } else {
            set box [list [expr {min([lindex $box 0], [$cell xMin])}] [expr {min([lindex $box 1], [$cell yMin])}] \
                [expr {max([lindex $box 2], [$cell xMax])}] [expr {max([lindex $box 3], [$cell yMax])}]]
        }
    }
    incr count
}
if {!$count} {
    error "no routed net matches $::env(NET_PATTERNS)"
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {20 * $dbu}]
set area [list [expr {([lindex $box 0] - $margin) / double($dbu)}] [expr {([lindex $box 1] - $margin) / double($dbu)}] \
    [expr {([lindex $box 2] + $margin) / double($dbu)}] [expr {([lindex $box 3] + $margin) / double($dbu)}]]
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Nets/Reset {Nets/Tie off} Nets/Scan Instances/Physical/* Tracks/*} {
    lappend options -display_option [list $control false]
}
puts "rev12_image: $count nets in [format {%.0f %.0f %.0f %.0f} {*}$area] um"
save_image -area $area -width 700 {*}$options $::env(IMAGE)
