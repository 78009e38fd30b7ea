source [file join [file dirname [info script]] corners.tcl]

load_eco_corners $::env(ECO_START)
utl::info ECO 21 "banned instances in the frozen lane: [count_banned]"
remove_fillers

# SWAP AND REBUILD
# Swaps that keep the width and the pin shapes keep their wires. The rest
# are legalized with every other cell locked, and their nets go back to the
# router.
global_route -start_incremental
set nets_before [net_snapshot]
lassign [replace_banned_cells] changed
legalize_only $changed
check_placement -verbose
destroy_changed_wires $nets_before
global_route -end_incremental
global_connect

utl::info ECO 22 "banned instances left: [count_banned]"
save_stage 1_swap

# Slack on the global routes of the changed nets and the detailed routes of
# the others, with the updated layer RC.
estimate_parasitics -global_routing
report_slack swapped
