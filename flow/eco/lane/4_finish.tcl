source [file join [file dirname [info script]] corners.tcl]

load_eco_corners [stage_file 3_detail_route odb]

# FILL
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
global_connect
check_placement -verbose
check_macros {R0 MY}
check_supplies {VDD VSS}
utl::info ECO 22 "banned instances left: [count_banned]"

save_stage 4_finish def netlist
report_unrouted [report_file 4_finish_routing.txt]

# EXTRACTION
# The updated extraction rules, as sign-off of the ECO extracts.
extract_parasitics -ext_model_file $::env(KIT_RULES)
set spef [stage_file 4_finish spef]
write_spef $spef
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}

# REPORTS
set stage 4_finish
source [file join [file dirname [info script]] .. .. lane stage_report.tcl]
