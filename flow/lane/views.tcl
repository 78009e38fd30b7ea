source [file join [file dirname [info script]] .. common flow.tcl]

load_stage 9_detail_place
estimate_parasitics -placement

set name $::env(DESIGN_NAME)_$::env(VIEW_CORNER)
write_timing_model -library_name $name -cell_name $::env(DESIGN_NAME) [file join $::env(VIEWS_DIR) $name.lib]
