source [file join [file dirname [info script]] top.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

load_top_stage 4_grid
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Synthesis maps every flop to DFFHQN, whose scan twin SDFH has the same
# D, CLK and QN, so a swap keeps the logic and the names.
swap_scan_flops $scan_flop_map $enable
connect_clock_gate_tests ICG* SE $enable

foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    utl::error FLW 130 "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}

global_connect
check_supplies {VDD VSS}
save_stage 5_scan_swap
