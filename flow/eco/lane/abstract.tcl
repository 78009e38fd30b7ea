source [file join [file dirname [info script]] .. .. common flow.tcl]

read_db [stage_file 4_finish odb]

# As the frozen lane's abstract: every lane layer blocked over its area.
file mkdir $::env(VIEWS_DIR)
write_abstract_lef -bloat_occupied_layers [file join $::env(VIEWS_DIR) $::env(DESIGN_NAME).lef]
