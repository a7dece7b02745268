foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
write_db $::env(ODB)
