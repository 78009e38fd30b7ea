source [file join [file dirname [info script]] top.tcl]

load_top_stage 8_repair
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros $allowed_orientations
global_connect
check_supplies {VDD VSS}
check_constraints

save_stage 9_detail_place def netlist

# REPORTS
estimate_parasitics -placement
load_geometry
source [file join [file dirname [info script]] report.tcl]
