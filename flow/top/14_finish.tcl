source [file join [file dirname [info script]] top.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_top_corners 13_detail_route
set_routing_layers -signal $signal_layers -clock $clock_layers

# FILL
# Plain fillers only: decap cells placed after the route can break the
# spacing to wires beside them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

# CHECKS
check_placement -verbose
check_macros $allowed_orientations
check_supplies {VDD VSS}
check_antennas -report_file [report_file antenna.txt]
detailed_route -check_only -output_drc [report_file final_drc.rpt]

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage 14_finish def netlist
report_unrouted [report_file final_routing.txt]

# PARASITICS
# The SPEF serves flat timing across the levels. The rules are those that
# EXTRACTION_RULES names where it is set (the updated kit's), else the
# installed kit's.
extract_parasitics -ext_model_file [extraction_rules]
write_spef [stage_file 14_finish spef]
read_spef [stage_file 14_finish spef]

# REPORTS
report_corners [report_file final.txt]
report_tns >> [report_file final.txt]
report_clock_skew >> [report_file final.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file final_electrical.txt]
