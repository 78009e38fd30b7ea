foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_db $::env(HANDOFF_ODB)

# Every layer that the block uses is blocked over its area, since the
# chip routes no signal across it.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
