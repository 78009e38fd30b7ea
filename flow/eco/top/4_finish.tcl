source [file join [file dirname [info script]] corners.tcl]

load_eco_top_corners [stage_file 3_detail_route odb]

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

# CHECKS
check_placement -verbose
check_macros $allowed_orientations
check_supplies {VDD VSS}
check_antennas -report_file [report_file antenna.txt]
report_route_markers [report_file final_drc.rpt]
utl::info ECO 22 "banned instances left: [count_banned]"

save_stage 4_finish def netlist
report_unrouted [report_file final_routing.txt]

# PARASITICS
# The updated extraction rules, as sign-off of the ECO extracts.
extract_parasitics -ext_model_file $::env(KIT_RULES)
write_spef [stage_file 4_finish spef]
read_spef [stage_file 4_finish spef]

# REPORTS
report_corners [report_file final.txt]
report_tns >> [report_file final.txt]
report_clock_skew >> [report_file final.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file final_electrical.txt]
