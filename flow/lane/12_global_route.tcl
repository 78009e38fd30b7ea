source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_corners 11_repair
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# LAYERS
# Signals and clocks stay on M2 to M6, the lane's own layers, and M7 is
# left to the top. Clock wires start at M4, above the densest pin access.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 $::env(GLOBAL_ROUTE_ADJUSTMENT)

# GLOBAL ROUTE
set congestion [report_file 12_global_route_congestion.rpt]
global_route -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Wires from the global route move slack by a few ps. Repairs are routed
# again incrementally, so the guides stay whole for the detailed route.
# With the layout hooks, setup repair changes only the cells of paths
# below its margin.
global_route -start_incremental
set setup_scope {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
  set setup_scope [failing_paths_only]
}
repair_timing -setup -setup_margin 25 {*}$setup_scope
repair_timing -hold -hold_margin 10

# Hold buffers are weak delay cells (HB*xp67), and some drive the write
# data of two SRAMs 43 um apart, so slew is repaired after them. That sizes
# some of them up, and the SRAMs' 50 ps of hold then fails. The second hold
# repair may not use the delay cells, or it breaks the slew limit again.
# Where the SRAMs are clocked ahead of their pin registers, no hold cell
# drives their write data, and the flow skips this second round
# (SRAM_HOLD_ROUND=0): its slew repair sizes up cells on hundreds of paths
# that met hold, and the second hold repair then pads each of them.
if {![info exists ::env(SRAM_HOLD_ROUND)] || $::env(SRAM_HOLD_ROUND)} {
  repair_design -slew_margin 20
  set_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  repair_timing -hold -hold_margin 10
}
detailed_placement
check_placement -verbose
start_congestion_report $congestion
global_route -end_incremental -congestion_report_file $congestion
global_connect
check_supplies {VDD VSS}

# ANTENNAS
# The kit's LEF carries no antenna rules, so this only confirms that none
# is found.
set antennas [check_antennas -report_file [report_file 12_global_route_antennas.rpt]]
utl::info FLW 42 "antenna violations after the global route: $antennas"
check_no_overflow $congestion

save_stage 12_global_route
write_guides [stage_file 12_global_route guide]

# REPORTS
estimate_parasitics -global_routing
set stage 12_global_route
source [file join [file dirname [info script]] stage_report.tcl]
