set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out

# DESIGN
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design spb_top

set lanes [get_cells -filter "ref_name == spb_lane" *]
if {[llength $lanes] != 8} {
  puts "FAIL flat $mode $corner: [llength $lanes] lanes linked, not 8"
  exit 1
}

# PARASITICS
# The kit has one RC set, so each level's extraction serves both corners.
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(FLAT_LANE_SPEF)
}

# CONSTRAINTS
# The top's SDC names the ports and the lanes' clocks come from them. The
# lane's own SDC adds two things that reach inside it: the bound on its
# crossings between clk and ring_clk, and the SRAM's wider derate.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# TIMING
# Paths between registers decide, since they are what flat timing adds to
# each level's own sign-off. Port paths are reported but not judged: their
# budgets count from the mean clock arrival at the top's own registers,
# which sign-off at the top keeps, while read flat the SDC's reference
# takes in every lane register as well and moves some 200 ps earlier.

# Each path as {slack startpoint endpoint}. The timer's path objects last
# only until its next search, so they are read out at once.
proc register_paths {side count args} {
  set paths [find_timing_paths -path_delay $side -from [all_registers -clock_pins] \
    -sort_by_slack -group_path_count $count -endpoint_path_count 1 {*}$args]
  set kept {}
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} continue
    lappend kept [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name $endpoint]]
  }
  lsort -real -index 0 $kept
}

proc worst_slack {paths} {
  expr {[llength $paths] ? [lindex $paths 0 0] : "inf"}
}

set setup [worst_slack [register_paths max 1000]]
set hold [worst_slack [register_paths min 1000]]
set failing_setup [register_paths max 20000 -slack_max 0]
set failing [concat $failing_setup [register_paths min 20000 -slack_max 0]]
set tns 0.0
foreach path $failing_setup {
  set tns [expr {$tns + [lindex $path 0]}]
}
set summary [format "flat %s %s, between registers: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup $tns $hold]

set report [file join $out timing_${mode}_$corner.txt]
set channel [open $report w]
puts $channel $summary
puts $channel [format "all paths, ports included: setup WNS %.1f ps, hold WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $channel "\nfailing register paths: [llength $failing]"
foreach path $failing {
  puts $channel [format "%8.1f  %s -> %s" {*}$path]
}
close $channel
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report

if {$setup < 0 || $hold < 0} {
  puts "FAIL $summary (see $report)"
  exit 1
}
puts "PASS $summary"
