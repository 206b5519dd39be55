# Parasitics of one corner

read_db $::env(EXTRACT_ODB)

# Give each cut sky130's resistance, which the kit's LEF leaves out
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the kit's rules of the corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
utl::info FLW 707 "$::env(EXTRACT_SPEF) written"
