source [file join [file dirname [info script]] .. common flow.tcl]

read_db [stage_file 14_finish odb]

# Every layer that the lane uses is blocked over its whole area, since the
# top crosses lanes on M7 alone.
file mkdir $::env(VIEWS_DIR)
write_abstract_lef -bloat_occupied_layers [file join $::env(VIEWS_DIR) $::env(DESIGN_NAME).lef]
