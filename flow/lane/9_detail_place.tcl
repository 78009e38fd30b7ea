source [file join [file dirname [info script]] .. common flow.tcl]

load_stage 8_repair
set_dont_use $::env(DONT_USE_CELLS)

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros {R0 MY}
global_connect
check_supplies {VDD VSS}
check_constraints

save_stage 9_detail_place def netlist

# REPORTS
estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]
