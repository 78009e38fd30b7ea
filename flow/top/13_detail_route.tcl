source [file join [file dirname [info script]] top.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_top_corners 12_global_route
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc [report_file route_drc.rpt] \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
# SETUP ON ROUTED WIRES
# With TOP_ROUTED_SETUP_MARGIN_PS set, setup is repaired once more on the
# routed top, extracted with the rules that sign-off uses, and the changed
# nets are routed again; hold is repaired to TOP_ROUTED_HOLD_MARGIN_PS
# where set (the lane's margin else). The flow's
# estimates read the top's record inputs 7.6 ps better than sign-off did
# (runs/power-03). Slew and load limits are left as the repairs before
# left them: the repair's own reading put 965 pins at or over a limit,
# which sign-off's electrical check had passed, and mending them took 36
# rounds and 27 minutes in a trial.
if {[info exists ::env(TOP_ROUTED_SETUP_MARGIN_PS)] && $::env(TOP_ROUTED_SETUP_MARGIN_PS) ne ""} {
  source $::env(LAYOUT_HOOKS)
  set routed_hold_margin [expr {[info exists ::env(TOP_ROUTED_HOLD_MARGIN_PS)] ? $::env(TOP_ROUTED_HOLD_MARGIN_PS) : $::env(ROUTED_HOLD_MARGIN_PS)}]
  repair_on_routed_wires $::env(TOP_ROUTED_SETUP_MARGIN_PS) $routed_hold_margin $::env(EXTRACTION_RULES) 0
  report_route_markers [report_file route_drc.rpt]
}
save_stage 13_detail_route
