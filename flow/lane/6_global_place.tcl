source [file join [file dirname [info script]] .. common flow.tcl]

load_stage 5_scan_swap
set_routing_layers -signal M2-M6 -clock M2-M6

# The target density stands a little above the cells' share of the free
# rows, so that the placer keeps logic close rather than spreading it
# evenly over the lane.
# Timing-driven placement also sizes cells, and without the list of cells
# that it may not use it takes any, the kit update's banned cells too.
# Release 1.0 was placed so (PLACEMENT_DONT_USE unset).
if {[info exists ::env(PLACEMENT_DONT_USE)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
global_placement -timing_driven -routability_driven -density 0.65

save_stage 6_global_place
