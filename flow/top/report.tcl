# TIMING
set timing [report_file timing.txt]
report_worst_slack -max > $timing
report_tns >> $timing
report_worst_slack -min >> $timing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay max -group_path_count 300 -format end -digits 1 > [report_file endpoints.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file electrical.txt]

# AREA
# Utilization counts the L's own area, not its bounding box.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0.0
set macros 0.0
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
    continue
  }
  set cells [expr {$cells + $area}]
  regsub {x[0-9p]+(DC)?_ASAP7_75t_[A-Z]+$} [$master getName] "" kind
  dict incr counts $kind
}
set channel [open [report_file area.txt] w]
puts $channel [format "bounding box %.3f x %.3f um, L area %.0f um2" $die_width $die_height $l_area]
puts $channel [format "lanes %.0f um2, own cells %.0f um2, utilization of the L %.1f%%, of the area beside the lanes %.1f%%" \
  $macros $cells [expr {100 * ($macros + $cells) / $l_area}] [expr {100 * $cells / ($l_area - $macros)}]]
puts $channel "instances [llength [$block getInsts]]"
dict for {kind count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $channel [format "%-24s %6d" $kind $count]
}
close $channel
