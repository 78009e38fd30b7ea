source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

load_stage 4_grid
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Synthesis maps every flop to DFFHQN, whose scan twin SDFH has the same
# D, CLK and QN, so a swap keeps the logic and the names.
swap_scan_flops {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
} $enable
connect_clock_gate_tests ICG* SE $enable

foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    utl::error FLW 37 "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}

global_connect
check_supplies {VDD VSS}
utilization
save_stage 5_scan_swap
