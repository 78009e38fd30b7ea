source [file join [file dirname [info script]] corners.tcl]

load_eco_top_corners $::env(ECO_START)
utl::info ECO 21 "banned instances in the frozen top: [count_banned]"
remove_fillers
close_record_pin_strips

# SWAP AND REBUILD
# As in the lane: swaps that keep the width and pin shapes keep their
# wires, the rest are legalized with every other cell locked.
global_route -start_incremental
set nets_before [net_snapshot]
lassign [replace_banned_cells] changed
legalize_only $changed
check_placement -verbose
destroy_changed_wires $nets_before
global_route -end_incremental
global_connect

# The incremental route of 11,330 nets left overflow along the notch edge,
# where the record buses come in. A full global route clears it; it gives
# new guides and leaves the detailed wires as they are.
proc wired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}
set wired [wired_nets]
set congestion [report_file eco_1_swap_congestion.rpt]
start_congestion_report $congestion
global_route -congestion_report_file $congestion
check_no_overflow $congestion
if {[wired_nets] != $wired} {
  utl::error ECO 12 "the global route changed the detailed wires: $wired nets wired before, [wired_nets] after"
}

utl::info ECO 22 "banned instances left: [count_banned]"
save_stage 1_swap

estimate_parasitics -global_routing
report_slack swapped
