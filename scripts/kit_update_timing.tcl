set level $::env(KIT_LEVEL)
set mode $::env(KIT_MODE)
set corner $::env(KIT_CORNER)
set rules $::env(KIT_RULES_NAME)
set extraction $::env(KIT_EXTRACTION)
set out $::env(KIT_OUT)
set name "$level $mode $corner, $rules rules, $extraction extraction"
file mkdir [file dirname $out]

# DESIGN
# One corner a session: with two corners loaded, the generated clocks and
# the budget reference of the SDC mix their latencies.
foreach lib $::env(KIT_LIBS) {
  read_liberty $lib
}
if {$level eq "flat"} {
  read_verilog $::env(KIT_LANE_NETLIST)
}
read_verilog $::env(KIT_NETLIST)
link_design $::env(KIT_TOP)

# PARASITICS
read_spef $::env(KIT_SPEF)
if {$level eq "flat"} {
  set lanes [get_cells -filter "ref_name == spb_lane" *]
  if {[llength $lanes] != 8} {
    puts "FAIL kit $name: [llength $lanes] lanes linked, not 8"
    exit 1
  }
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(KIT_LANE_SPEF)
  }
}

# CONSTRAINTS
# Read flat, the top's SDC lacks two settings of the lane's own: the bound
# on the crossings between clk and ring_clk inside each lane, and the
# SRAM's wider derate. The SDC's port budgets count from the tree's mean
# arrival only when the tree is declared built.
set ::clock_tree_built 1
read_sdc $::env(KIT_SDC)
set_propagated_clock [all_clocks]
if {$level eq "flat"} {
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
}

# BANNED CELLS
set banned [dict create]
set channel [open $::env(KIT_BANNED)]
foreach cell [split [read $channel] "\n"] {
  if {$cell ne ""} {
    dict set banned $cell 1
  }
}
close $channel
if {[dict size $banned] == 0} {
  puts "FAIL kit $name: no banned cell in $::env(KIT_BANNED)"
  exit 1
}

# PATH CLASSES
# Scan paths end on a scan input or start or end at a scan port. Record
# port paths touch the top's record ports. SRAM paths start or end on a
# spectrum SRAM, merge paths on the merge tree or the spectrum slice, and
# lane boundary paths on a lane's pin (top alone) or cross between a lane
# and the top (flat).
proc scope {pin_name} {
  if {[regexp {^(u_lane\d+)/} $pin_name -> lane]} {
    return $lane
  }
  return top
}

proc path_class {level start end start_port end_port} {
  set end_pin [lindex [split $end /] end]
  if {$end_pin in {SI SE} || [regexp {^scan_(in|out|en)} $start] || [regexp {^scan_(in|out)} $end]} {
    return scan
  }
  if {$level eq "top" && ([regexp {^rec\d+_(valid|data)} $start] || [regexp {^rec\d+_ready} $end])} {
    return record_port
  }
  if {$start_port || $end_port} {
    return port
  }
  if {[regexp {u_ram\.u_macro/} $start] || [regexp {u_ram\.u_macro/} $end]} {
    return sram
  }
  if {[regexp {^(u_spec_merge|u_spec_slice)[./]} $start] || [regexp {^(u_spec_merge|u_spec_slice)[./]} $end]} {
    return merge_tree
  }
  if {$level eq "top"} {
    foreach pin [list $start $end] {
      if {[regexp {^u_lane\d+/} $pin]} {
        return lane_boundary
      }
    }
  }
  if {$level eq "flat" && [scope $start] ne [scope $end]} {
    return lane_boundary
  }
  return register
}

# Each failing path as {slack class ports startpoint endpoint banned_instances},
# where ports is 1 for a path that starts or ends at a port.
# The worst path to each endpoint is kept, and the timer's path objects
# are read out before its next search.
proc failing_paths {level side banned} {
  set paths [find_timing_paths -path_delay $side -slack_max 0 -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1]
  set kept {}
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[dict exists $banned [get_property $cell ref_name]]} {
        lappend cells [get_full_name $cell]
      }
    }
    set ports [expr {[$start is_top_level_port] || [$end is_top_level_port]}]
    set class [path_class $level [get_full_name $start] [get_full_name $end] [$start is_top_level_port] [$end is_top_level_port]]
    lappend kept [list [get_property $path slack] $class $ports [get_full_name $start] [get_full_name $end] [lsort -unique $cells]]
  }
  return $kept
}

# WORST SLACK
# Alone, a level is judged on all its paths, as sign-off judges it. Read
# flat, only paths between registers count, because the port budgets'
# reference then takes in the lanes' registers as well.
proc register_slack {side} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 5000 -endpoint_path_count 1]
  foreach path $paths {
    if {![[get_property $path startpoint] is_top_level_port] && ![[get_property $path endpoint] is_top_level_port]} {
      return [get_property $path slack]
    }
  }
  puts "FAIL kit: no path between registers among the [llength $paths] worst"
  exit 1
}

# TIMING
set setup_all [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_all [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$level eq "flat"} {
  set setup [register_slack max]
  set hold [register_slack min]
} else {
  set setup $setup_all
  set hold $hold_all
}
set failing_setup [failing_paths $level max $banned]
set failing_hold [failing_paths $level min $banned]

# ELECTRICAL LIMITS
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
set fanout_violations [sta::max_fanout_violation_count]
set slew_margin [sta::max_slew_check_slack]
set capacitance_margin [sta::max_capacitance_check_slack]

set tns 0.0
foreach path $failing_setup {
  set tns [expr {$tns + [lindex $path 0]}]
}

set channel [open $out.paths.tsv w]
puts $channel "check\tslack_ps\tclass\tports\tstartpoint\tendpoint\tbanned_instances"
foreach {check paths} [list setup $failing_setup hold $failing_hold] {
  foreach path $paths {
    lassign $path slack class ports start end cells
    puts $channel [format "%s\t%.1f\t%s\t%d\t%s\t%s\t%s" $check $slack $class $ports $start $end [join $cells " "]]
  }
}
close $channel

set channel [open $out.summary.tsv w]
puts $channel [join {level mode corner rules extraction setup_ps hold_ps setup_all_ps hold_all_ps tns_ps failing_setup failing_hold
  slew_violations capacitance_violations fanout_violations slew_margin_ps capacitance_margin_ff} "\t"]
puts $channel [format "%s\t%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%d\t%d\t%d\t%d\t%d\t%.1f\t%.2f" $level $mode $corner $rules $extraction \
  $setup $hold $setup_all $hold_all $tns [llength $failing_setup] [llength $failing_hold] \
  $slew_violations $capacitance_violations $fanout_violations $slew_margin $capacitance_margin]
close $channel

set summary [format "kit %s: setup %.1f ps, hold %.1f ps; all paths: setup %.1f ps, TNS %.1f ps, %d failing endpoints, hold %.1f ps, %d failing endpoints" \
  $name $setup $hold $setup_all $tns [llength $failing_setup] $hold_all [llength $failing_hold]]
set channel [open $out.txt w]
puts $channel $summary
close $channel
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $out.txt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $out.txt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $out.txt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $out.txt
puts $summary
