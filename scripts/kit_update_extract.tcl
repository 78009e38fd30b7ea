read_db $::env(KIT_ODB)

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_RULES)
write_spef $::env(KIT_SPEF)
