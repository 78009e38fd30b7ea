source [file join [file dirname [info script]] top.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

load_top_stage 6_global_place
stitch_top_chains 0

global_connect
save_stage 7_scan_stitch
