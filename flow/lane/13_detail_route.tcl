source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_corners 12_global_route
set_propagated_clock [all_clocks]
read_guides [stage_file 12_global_route guide]

# DETAILED ROUTE
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc [report_file 13_detail_route_drc.rpt] \
  -droute_end_iter 64 \
  -verbose 1

# SETUP ON ROUTED WIRES
# With ROUTED_SETUP_MARGIN_PS set, setup and hold are repaired once more
# on the routed lane, extracted with the rules that sign-off uses, and the
# changed nets are routed again. The repairs before the route aim at 25 ps
# of setup on estimated wires, which left the multiplier array at about
# +43 ps at sign-off (runs/power-02). Hold there takes the margin that
# ROUTED_HOLD_MARGIN_PS gives. The repair keeps to the allowed cells: without
# the list it put 147 banned xp33 cells into the lane.
if {[info exists ::env(ROUTED_SETUP_MARGIN_PS)] && $::env(ROUTED_SETUP_MARGIN_PS) ne ""} {
  source $::env(LAYOUT_HOOKS)
  set_dont_use $::env(DONT_USE_CELLS)
  repair_on_routed_wires $::env(ROUTED_SETUP_MARGIN_PS) $::env(ROUTED_HOLD_MARGIN_PS) $::env(EXTRACTION_RULES)
  report_route_markers [report_file 13_detail_route_drc.rpt]
}

set antennas [check_antennas -report_file [report_file 13_detail_route_antennas.rpt]]
utl::info FLW 43 "antenna violations after the detailed route: $antennas"

save_stage 13_detail_route
