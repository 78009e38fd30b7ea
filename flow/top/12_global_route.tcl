source [file join [file dirname [info script]] top.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_top_corners 11_tree_repair
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
set congestion [report_file congestion.rpt]
global_route -congestion_report_file $congestion -verbose

# REPAIR ON GLOBAL ROUTES
# Electrical limits were repaired on the placement. Repeated here, the
# repair buffers every net that passes over a lane for a sharper edge, which
# no limit asks for, and its 10,000 buffers overflow the channels. Setup
# repair keeps the hold buffers, which it would else take out as area, and
# aims above zero because detailed routing took up to 8 ps of setup.
set route_setup_margin 15
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -skip_buffer_removal -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -skip_buffer_removal -setup_margin $route_setup_margin
detailed_placement
global_route -end_incremental

# The incremental route can take the record buses round the new cells, and
# took 38 ps from the worst of them once, so setup is repaired again on the
# routes as they stand.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -skip_buffer_removal -setup_margin $route_setup_margin
detailed_placement
start_congestion_report $congestion
global_route -end_incremental

# ANTENNAS
repair_antennas
check_antennas -report_file [report_file antenna_global_route.txt]
check_no_overflow $congestion

check_placement -verbose
global_connect
save_stage 12_global_route

# REPORTS
estimate_parasitics -global_routing
report_corners [report_file global_route.txt]
report_tns >> [report_file global_route.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file global_route_electrical.txt]
