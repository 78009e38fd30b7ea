source [file join [file dirname [info script]] corners.tcl]

load_eco_corners [stage_file 2_repair odb]

# DETAILED ROUTE
# Nets that kept their wires stay as they are, and the router completes
# the nets whose wires were removed.
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc [report_file 3_detail_route_drc.rpt] \
  -droute_end_iter 64 \
  -verbose 1

# A marker that the router leaves beside a changed pin is mended on the
# routed design, and the report is written again from a check.
set markers [mend_route_markers]
utl::info ECO 23 "router markers left after mending: $markers"
report_route_markers [report_file 3_detail_route_drc.rpt]

set antennas [check_antennas -report_file [report_file 3_detail_route_antennas.rpt]]
utl::info FLW 43 "antenna violations after the detailed route: $antennas"

save_stage 3_detail_route
