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

# UNROUTED NETS
# A signal net with two or more pins and no wire is unrouted.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set channel [open [report_file 14_finish_routing.txt] w]
puts $channel "unrouted nets $unrouted"
close $channel

# EXTRACTION
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [stage_file 14_finish spef]
write_spef $spef
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}

# REPORTS
set stage 14_finish
source [file join [file dirname [info script]] stage_report.tcl]
