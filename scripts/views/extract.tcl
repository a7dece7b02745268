read_db $::env(ODB)

# cut resistances per via, from the extraction section of the kit's magic technology file; the technology LEF has none
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
