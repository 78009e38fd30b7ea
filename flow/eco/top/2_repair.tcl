source [file join [file dirname [info script]] corners.tcl]

load_eco_top_corners [stage_file 1_swap odb]
close_record_pin_strips
estimate_parasitics -global_routing
report_slack "before repair"

# REPAIR
# Setup is repaired to the frozen top's 15 ps on global routes. Electrical
# limits are not repaired, because a repair of them on global routes
# buffers every net over a lane; the routed top is held to them at sign-off.
# Setup repair changes the cells of failing paths alone: sized all together
# for area, cells on paths that met were made smaller and hold then took
# 1,878 buffers. Hold repair pads only ends that miss, as a margin just
# under zero asks: padded for coupling too, 1,064 ends that met hold took
# 1,343 buffers and overflowed the global route. Cells that the repair does
# not change keep their places, and the tree stays.
global_route -start_incremental
set nets_before [net_snapshot]
set masters_before [inst_masters]
repair_timing -setup {*}[failing_paths_only] -skip_size_down -skip_buffer_removal -setup_margin 15 {*}[keep_other_cells]
repair_timing -hold -hold_margin -0.1 {*}[keep_other_cells]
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
