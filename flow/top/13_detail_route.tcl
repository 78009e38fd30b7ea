source [file join [file dirname [info script]] top.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_top_corners 12_global_route
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc [report_file route_drc.rpt] \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
save_stage 13_detail_route
