source [file join [file dirname [info script]] top.tcl]

load_top_stage 7_scan_stitch
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
check_constraints

# PORT BUFFERS
# Every port that switches gets a buffer of its own beside the pin.
buffer_ports -inputs -outputs

# REPAIR
# Placed timing is read with ideal clocks, the SDC's uncertainty and
# derates. repair_design also builds the scan_en tree.
estimate_parasitics -placement
repair_design
repair_timing -setup
restore_port_buffers

report_worst_slack -max
report_tns
save_stage 8_repair
