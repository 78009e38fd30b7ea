# SCAN FLOPS
# Replaces each flop whose master is a key of MAP by its scan twin, under
# the same name and on the same nets, with the scan enable on NET.
proc swap_scan_flops {map enable_net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set from [[$inst getMaster] getName]
    if {![dict exists $map $from]} {
      continue
    }
    set master [$db findMaster [dict get $map $from]]
    if {$master eq "NULL"} {
      utl::error FLW 30 "no master [dict get $map $from]"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    incr count
  }
  utl::info FLW 31 "$count flops replaced by scan flops"
  return $count
}

# CLOCK GATES
# Connects the test enable of every clock gate to the scan enable, so that
# shift clocks every flop. Synthesis ties the test enable of the gates
# that it infers, and those ties are removed once nothing reads them.
proc connect_clock_gate_tests {master_pattern pin enable_net} {
  set block [ord::get_db_block]
  set count 0
  set old_nets {}
  foreach inst [$block getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq $enable_net} {
      continue
    }
    if {$net ne "NULL"} {
      $iterm disconnect
      lappend old_nets $net
    }
    $iterm connect $enable_net
    incr count
  }
  foreach net [lsort -unique $old_nets] {
    remove_undriving_net $net
  }
  utl::info FLW 32 "$count clock gates take their test enable from [$enable_net getName]"
}

# Removes a net that no longer reaches any pin or port but its drivers.
proc remove_undriving_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# CLOCK DOMAINS
# The clock port that reaches a register's clock pin, through buffers,
# inverters and clock gates.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set pin [[$input getMTerm] getName]
        if {$pin eq "CLK" || $next eq ""} {
          set next $input
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# The register whose output drives a pin directly or through buffers.
proc driving_register {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      return $inst
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

# SCAN CHAINS
# The scan flops of each clock port that CHAINS ({port {chain ..} ..})
# takes, as a dict of port to instances, and each flop's port in DOMAIN_VAR.
proc scan_flops_by_clock {flop_pattern chains domain_var} {
  upvar $domain_var domain
  set domain {}
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $flop_pattern [[$inst getMaster] getName]]} {
      set clock [clock_source [$inst findITerm CLK]]
      if {![dict exists $chains $clock]} {
        utl::error FLW 33 "[$inst getName] is clocked by '$clock', which no chain takes"
      }
      dict set domain [$inst getName] $clock
      dict lappend flops $clock $inst
    }
  }
  dict for {clock indexes} $chains {
    if {![dict exists $flops $clock]} {
      utl::error FLW 34 "no scan flop on $clock"
    }
  }
  return $flops
}

# Threads one chain from scan_in[INDEX] to scan_out[INDEX], which a new
# buffer drives. No chain ends on a synchronizer's first stage, because a
# first stage may feed nothing but the second, and the end of a chain also
# drives a scan output: such a flop at the end moves to the start.
proc connect_scan_chain {index chain clock domain buffer_master} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set moved {}
  while {[llength $chain] > 1} {
    set source [driving_register [[lindex $chain end] findITerm D]]
    if {$source eq "" || [dict get $domain [$source getName]] eq $clock} {
      break
    }
    lappend moved [lindex $chain end]
    set chain [lrange $chain 0 end-1]
  }
  set chain [concat $moved $chain]

  set previous [scan_port_net $block "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst QN]
  }

  set out_net [scan_port_net $block "scan_out\[$index\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set box [[lindex $chain end] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED

  format "%-2d %-9s %5d  %s .. %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]
}

proc write_chain_report {report lines} {
  set channel [open $report w]
  puts $channel "chain clock  flops  first .. last"
  puts $channel [join $lines "\n"]
  close $channel
  utl::info FLW 35 "scan chains:\n[join $lines "\n"]"
}

# Threads the scan flops of each clock port into the chains that CHAINS
# gives it. The flops of a clock are split by x into strips of equal count,
# one a chain, and each strip is walked in bands of ten rows, in turn east
# and west.
proc stitch_scan_chains {flop_pattern chains buffer_master report} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr {10 * 0.27 * $dbu}]
  set flops [scan_flops_by_clock $flop_pattern $chains domain]

  set lines {}
  dict for {clock indexes} $chains {
    set by_x [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $flops $clock]]
    set per_chain [expr {int(ceil(double([llength $by_x]) / [llength $indexes]))}]
    set start 0
    foreach index $indexes {
      set strip [lrange $by_x $start [expr {$start + $per_chain - 1}]]
      incr start $per_chain
      set keyed {}
      foreach inst $strip {
        set box [$inst getBBox]
        set row [expr {int([$box yMin] / $band)}]
        set x [expr {$row % 2 == 0 ? [$box xMin] : -[$box xMin]}]
        lappend keyed [list $row $x $inst]
      }
      set chain [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {lindex $item 2}]
      lappend lines [connect_scan_chain $index $chain $clock $domain $buffer_master]
    }
  }
  write_chain_report $report $lines
}

# Threads the chains again once the clock tree stands. A hop between two
# flops on one leaf net of the tree meets hold without repair, while a hop
# between leaves sees their skew under the derates and mostly needs hold
# buffers. So the flops of one leaf follow each other, nearest first, and
# the leaves are walked in strips of x, in turn north and south, one strip
# a chain; the walk is then cut into chains of equal count.
proc stitch_scan_chains_by_leaf {flop_pattern chains buffer_master report} {
  set block [ord::get_db_block]
  set width [[$block getDieArea] dx]
  set flops [scan_flops_by_clock $flop_pattern $chains domain]

  # Every scan input comes off its net first, so that buffers which served
  # only the old hops can be removed.
  set old_nets {}
  dict for {clock members} $flops {
    foreach inst $members {
      set iterm [$inst findITerm SI]
      if {[$iterm getNet] ne "NULL"} {
        lappend old_nets [$iterm getNet]
        $iterm disconnect
      }
    }
  }

  set lines {}
  dict for {clock indexes} $chains {
    set leaves {}
    foreach inst [dict get $flops $clock] {
      dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }

    set strips [llength $indexes]
    set keyed {}
    dict for {leaf members} $leaves {
      set x 0
      set y 0
      foreach inst $members {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
      }
      set x [expr {$x / [llength $members]}]
      set y [expr {$y / [llength $members]}]
      set strip [expr {min($strips - 1, int(double($x) * $strips / $width))}]
      lappend keyed [list $strip [expr {$strip % 2 == 0 ? $y : -$y}] $members]
    }

    set walk {}
    set point {0 0}
    foreach item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
      set left [lindex $item 2]
      while {[llength $left] > 0} {
        set best 0
        set best_distance inf
        set position 0
        foreach inst $left {
          lassign [$inst getLocation] inst_x inst_y
          set distance [expr {abs($inst_x - [lindex $point 0]) + abs($inst_y - [lindex $point 1])}]
          if {$distance < $best_distance} {
            set best $position
            set best_distance $distance
          }
          incr position
        }
        set inst [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend walk $inst
        set point [$inst getLocation]
      }
    }

    set per_chain [expr {int(ceil(double([llength $walk]) / [llength $indexes]))}]
    set start 0
    foreach index $indexes {
      set chain [lrange $walk $start [expr {$start + $per_chain - 1}]]
      incr start $per_chain
      lappend lines [connect_scan_chain $index $chain $clock $domain $buffer_master]
    }
  }

  foreach name [lsort -unique [lmap net $old_nets {$net getName}]] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_unloaded_buffers $net
    }
  }
  write_chain_report $report $lines
}

# Removes a net that no longer reaches any pin or port, and any buffer that
# drove only that net, back to a net that still has a load.
proc remove_unloaded_buffers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    set input [$inst findITerm A]
    set signal_inputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        incr signal_inputs
      }
    }
    if {$input eq "NULL" || $signal_inputs != 1} {
      return
    }
    lappend inputs [$input getNet]
  }
  foreach inst $drivers {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded_buffers $input
  }
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 36 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}
