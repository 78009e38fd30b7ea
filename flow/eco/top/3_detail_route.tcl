source [file join [file dirname [info script]] corners.tcl]

load_eco_top_corners [stage_file 2_repair odb]

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc [report_file route_drc.rpt] \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Markers left beside changed pins are mended on the routed design.
set markers [mend_route_markers]
utl::info ECO 23 "router markers left after mending: $markers"
save_stage 3_detail_route
