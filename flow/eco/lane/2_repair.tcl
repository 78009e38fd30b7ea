source [file join [file dirname [info script]] corners.tcl]

load_eco_corners [stage_file 1_swap odb]
estimate_parasitics -global_routing
report_slack "before repair"

# REPAIR
# Cells that the repair does not change keep their places, and the clock
# tree stays.
# The frozen lane's margins: setup 25 ps on the global routes, hold 10 ps
# past the SDC's, because the lane loses 4 to 6 ps of hold when the top is
# timed flat. Hold buffers stay off the delay cells, as in the frozen
# lane's global route stage, because some drive the SRAMs' write data.
global_route -start_incremental
set nets_before [net_snapshot]
set masters_before [inst_masters]
repair_design -slew_margin 20
repair_timing -setup -setup_margin 25 {*}[keep_other_cells]
set_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10 {*}[keep_other_cells]
legalize_only [changed_insts $masters_before]
check_placement -verbose
destroy_changed_wires $nets_before
set congestion [report_file eco_2_repair_congestion.rpt]
start_congestion_report $congestion
global_route -end_incremental -congestion_report_file $congestion
global_connect
check_supplies {VDD VSS}
check_no_overflow $congestion

utl::info ECO 22 "banned instances left: [count_banned]"
save_stage 2_repair

estimate_parasitics -global_routing
report_slack repaired
