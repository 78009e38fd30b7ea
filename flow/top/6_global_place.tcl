source [file join [file dirname [info script]] top.tcl]

load_top_stage 5_scan_swap
set_routing_layers -signal $signal_layers -clock $clock_layers

# The top's own cells fill only a small part of its rows, so the placer
# keeps each group beside the lane pins or ports that it serves, rather
# than spreading it over the L.
# Timing-driven placement also sizes cells, and without the list of cells
# that it may not use it takes any, the kit update's banned cells too.
# Release 1.0 was placed so (PLACEMENT_DONT_USE unset).
if {[info exists ::env(PLACEMENT_DONT_USE)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
global_placement -timing_driven -density $place_density

save_stage 6_global_place
