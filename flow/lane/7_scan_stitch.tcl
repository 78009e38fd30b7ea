source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

load_stage 6_global_place

# CHAINS
# Chains 0 to 6 hold the clk flops and chain 7 the ring_clk flops, as the
# lane's scan ports are assigned.
stitch_scan_chains SDFH* {clk {0 1 2 3 4 5 6} ring_clk {7}} BUFx2_ASAP7_75t_L [report_file scan_chains.txt]

global_connect
save_stage 7_scan_stitch
