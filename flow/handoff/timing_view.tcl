source [file join [file dirname [info script]] .. top top.tcl]
source [file join [file dirname [info script]] .. top corners.tcl]

# The top's view, timed with its propagated tree and its extraction at the
# one corner of the session's Liberty files, the lanes by their view of
# that corner.
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
set ::clock_tree_built 1
read_tree_constraints
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name $::env(HANDOFF_NAME) -cell_name spb_top $::env(HANDOFF_LIB)
