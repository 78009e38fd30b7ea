source [file join [file dirname [info script]] top.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_top_corners 10_clock_tree
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
check_constraints

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
restore_port_buffers
repair_timing -hold -hold_margin $hold_margin

# Hold buffers on the scan inputs of the lanes can leave their long wires
# over the lanes' slew limit, so those nets are repaired once more.
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies {VDD VSS}
save_stage 11_tree_repair

# REPORTS
estimate_parasitics -placement
report_corners [report_file tree_repair.txt]
report_tns >> [report_file tree_repair.txt]
report_clock_skew >> [report_file tree_repair.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file tree_repair_electrical.txt]
