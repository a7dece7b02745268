read_db $::env(ODB)
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# cell pins on each signal pin's net, for the antenna figures
set loads [open $::env(PIN_LOADS) w]
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    puts $loads "pin [$bterm getName] [$bterm getIoType]"
    foreach iterm [$net getITerms] {
        puts $loads "load [$bterm getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]"
    }
}
close $loads
