source [file join [file dirname [info script]] .. .. common flow.tcl]

# The view is timed on the ECO'd lane, with the parasitics that the finish
# stage extracted by the updated rules, at the one corner of the session.
set ::clock_tree_built 1
load_stage 4_finish
set_propagated_clock [all_clocks]
read_spef [stage_file 4_finish spef]

set name $::env(DESIGN_NAME)_$::env(VIEW_CORNER)
write_timing_model -library_name $name -cell_name $::env(DESIGN_NAME) [file join $::env(VIEWS_DIR) $name.lib]
