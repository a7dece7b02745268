# The synthesized cells and the macros fill the core to 45% within half a point, and the core is 3.5 times as
# tall as it is wide within 1%. The final cells are only reported.

proc fail {message} {
    puts "utilization: FAIL $message"
    exit 1
}

foreach name {DEF LEFS NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [concat $::env(DEF) $::env(LEFS) $::env(NETLIST)] {
    if {![file readable $file]} { fail "$file can't be read" }
}
foreach lef $::env(LEFS) { read_lef $lef }
set db [ord::get_db]

# synthesized cells and macros
set netlist [open $::env(NETLIST)]
set synthesized 0.0
foreach line [split [read $netlist] \n] {
    if {[regexp {^\s*(sky130_\w+)\s+\S+\s*\(} $line -> master_name]} {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { fail "$master_name of the netlist has no LEF view" }
        set synthesized [expr {$synthesized + [$master getWidth] * [$master getHeight] / 1e6}]
    }
}
close $netlist
if {$synthesized == 0.0} { fail "no cell found in $::env(NETLIST)" }

# layout
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
set core_area [expr {$width * $height}]
set placed 0.0
set taps 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[string match sky130_fd_sc_hd__tapvpwrvgnd_* [$master getName]]} {
        set taps [expr {$taps + $area}]
    } elseif {![regexp {^sky130_fd_sc_hd__(fill|decap)_} [$master getName]]} {
        set placed [expr {$placed + $area}]
    }
}
if {$placed == 0.0} { fail "no placed cell in $::env(DEF)" }

set floorplan [expr {100.0 * $synthesized / $core_area}]
set ratio [expr {$height / $width}]
set misses 0
set verdict [expr {abs($floorplan - 45.0) <= 0.5 ? "pass" : "FAIL"}]
if {$verdict eq "FAIL"} { incr misses }
puts [format "utilization: core %.1f x %.1f um, synthesized cells and macros %.0f um2, %.2f%% (target 45)  %s" \
    $width $height $synthesized $floorplan $verdict]
set verdict [expr {abs($ratio - 3.5) <= 0.035 ? "pass" : "FAIL"}]
if {$verdict eq "FAIL"} { incr misses }
puts [format "utilization: height / width %.3f (target 3.5)  %s" $ratio $verdict]
puts [format "utilization: final cells and macros %.2f%%, with taps %.2f%%" \
    [expr {100.0 * $placed / $core_area}] [expr {100.0 * ($placed + $taps) / $core_area}]]
if {$misses} { fail "$misses figures off their targets" }
puts "utilization: pass"
