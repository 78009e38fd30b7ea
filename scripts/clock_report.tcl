set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set out $::env(CLOCK_OUT)
file mkdir $out

# DESIGN
# The top as sign-off times it, with each lane by its timing view.
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CLOCK_NETLIST)
link_design spb_top
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# CLOCK LATENCY
# The late rising arrival at each register clock pin, by clock. The lanes'
# clock pins are counted apart from the top's own registers.
proc clock_pin_latencies {clock} {
  set latencies {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    lappend latencies [get_full_name $pin] $arrival
  }
  return $latencies
}

proc spread {latencies} {
  set values [dict values $latencies]
  if {[llength $values] == 0} {
    return {0 0 0 0}
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list [llength $values] $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# PORT REGISTERS
# The registers at the far end of a data port's timed paths.
proc port_registers {port} {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    set end endpoint
  } else {
    set paths [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    set end startpoint
  }
  set registers {}
  foreach path $paths {
    set pin [get_property $path $end]
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin ne ""} {
      lappend registers [get_full_name $clock_pin]
    }
  }
  lsort -unique $registers
}

set clock_report [file join $out clocks_${mode}_$corner.txt]
set channel [open $clock_report w]
puts $channel "Clock latency at $corner in $mode. Lane rows are the lanes' clock pins, without the tree inside the lane."
puts $channel ""
puts $channel "clock     sinks      count   min (ps)   max (ps)  mean (ps)  skew (ps)"
foreach clock {clk ring_clk} {
  set all [clock_pin_latencies $clock]
  set own [dict filter $all script {pin time} {expr {![string match u_lane* $pin]}}]
  set lanes {}
  foreach pin [get_pins u_lane*/$clock] {
    lappend lanes [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  foreach {label group} [list top $own lanes $lanes] {
    lassign [spread $group] count low high mean
    puts $channel [format "%-9s %-9s %6d %10.1f %10.1f %10.1f %10.1f" $clock $label $count $low $high $mean [expr {$high - $low}]]
  }
  set means($clock) [lindex [spread $own] 3]
  set latency($clock) $all
}

# Each port group's registers against the mean arrival at the top's own
# registers, which the port budgets count from, and the limit of 5% of the
# period or 30 ps, whichever is larger.
puts $channel ""
puts $channel "ports      clock     registers   worst offset (ps)   limit (ps)   register"
foreach {group pattern clock} {
  records   {rec*_valid rec*_data[*] rec*_ready}  clk
  spectra   {spec_valid spec_data[*] spec_ready}  clk
  ring      {ring_in[*] ring_out[*]}               ring_clk
} {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max(0.05 * $period, 30.0)}]
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach port [get_ports $pattern] {
    foreach pin [port_registers $port] {
      if {![dict exists $latency($clock) $pin]} continue
      incr count
      set offset [expr {[dict get $latency($clock) $pin] - $means($clock)}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin $pin
      }
    }
  }
  puts $channel [format "%-10s %-9s %9d %18.1f %12.1f   %s" $group $clock $count $worst $limit $worst_pin]
}
close $channel

# With the trees inside the lanes, as their views give them.
report_clock_latency -include_internal_latency -digits 1 >> $clock_report
report_clock_skew -include_internal_latency -digits 1 >> $clock_report
puts "wrote $clock_report"
