# TIMING
set timing [report_file timing.txt]
report_worst_slack -max > $timing
report_tns >> $timing
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay max -group_path_count 500 -format end -digits 1 > [report_file endpoints.txt]

# CRITICAL STRUCTURES
# The accumulator loop, the SRAM pins and the operand fan-out need 25 ps
# of setup slack in the frozen design, so each is reported by itself.
set rams [get_cells -filter "ref_name == fakeram_256x64"]
set structures [dict create \
  accumulator_loop [list -to [get_cells {u_acc.capture_* u_acc.update_* u_acc.forward_*}]] \
  sram_inputs [list -to [get_pins -of_objects $rams -filter "direction == input"]] \
  sram_outputs [list -from $rams] \
  operand_fanout [list -from [get_cells {u_coef.operand* u_array.operand*}]]]
set structure_report [report_file structures.txt]
set channel [open $structure_report w]
close $channel
dict for {name options} $structures {
  set channel [open $structure_report a]
  puts $channel "== $name"
  close $channel
  report_checks -path_delay max {*}$options -group_path_count 1 -format full -fields {slew cap fanout} -digits 1 >> $structure_report
}

# AREA AND CELLS
set area [report_file area.txt]
report_design_area > $area
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  regsub {x[0-9p]+(DC|f)?_ASAP7_75t_[A-Z]+$} $master "" kind
  dict incr counts $kind
}
set channel [open $area a]
puts $channel "utilization [format %.1f [expr {100 * [utilization]}]]%"
puts $channel "instances [llength [[ord::get_db_block] getInsts]]"
dict for {kind count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $channel [format "%-24s %6d" $kind $count]
}
close $channel
