source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] corners.tcl]

# The SDC is read with the tree built, so that the port budgets count from
# the mean clock arrival of the registers.
set ::clock_tree_built 1
load_corners 10_clock_tree
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
check_constraints

# PORT BUFFERS
# Every switching port gets a buffer of its own, so that the port's load
# and drive stay apart from the logic behind it.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# REPAIR
# Hold is repaired 10 ps past the SDC's 8 ps, because the lane loses 4 to
# 6 ps of hold when the top is timed flat. With PLACEMENT_HOLD_REPAIR=0 it
# is left to the global route.
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin 30
if {![info exists ::env(PLACEMENT_HOLD_REPAIR)] || $::env(PLACEMENT_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin 10
}

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect
check_supplies {VDD VSS}
save_stage 11_repair

# REPORTS
estimate_parasitics -placement
set stage 11_repair
source [file join [file dirname [info script]] stage_report.tcl]
