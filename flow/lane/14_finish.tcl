source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_corners 13_detail_route
set_propagated_clock [all_clocks]

# FILL
# Filler cells close every gap in the rows. The kit's decap cells are left
# out, to keep the fill free of transistors that no netlist holds.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
global_connect
check_placement -verbose
check_macros {R0 MY}
check_supplies {VDD VSS}

# The database, DEF and netlist are written ahead of extraction, which
# drops the router's patches.
save_stage 14_finish def netlist

report_unrouted [report_file 14_finish_routing.txt]

# EXTRACTION
# With the rules that EXTRACTION_RULES names where it is set (the updated
# kit's), else with the installed kit's. The lane's views are timed on this
# SPEF.
extract_parasitics -ext_model_file [extraction_rules]
set spef [stage_file 14_finish spef]
write_spef $spef
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}

# REPORTS
set stage 14_finish
source [file join [file dirname [info script]] stage_report.tcl]
