foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(KIT_DEF)

# The LEF gives the vias no resistance, so they take the platform's
# estimates, in ohms.
source $::env(KIT_VIAS)
foreach {layer ohms} $via_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_RULES)
write_spef $::env(KIT_SPEF)
