proc centre {rect} {
  list [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The element nearest to POINT by its entry (END 3) or exit (END 4). One on
# the leaf net LEAF wins over any other, so that a chain takes the flops of
# a leaf one after another once the clock tree stands.
proc nearest {elements point end leaf} {
  set best 0
  set best_distance inf
  set index 0
  foreach element $elements {
    set d [distance $point [lindex $element $end]]
    if {$leaf eq "" || [lindex $element 5] ne $leaf} {
      set d [expr {$d + 1e9}]
    }
    if {$d < $best_distance} {
      set best $index
      set best_distance $d
    }
    incr index
  }
  return $best
}

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}

# A net that the chains no longer use goes, with the tie cell or the
# buffers that drove only it. Flops and lanes stay.
proc remove_dead_scan_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set tied 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tied 0
    }
  }
  if {$tied} {
    remove_undriving_net $net
  } else {
    remove_unloaded_buffers $net
  }
}

# A single-input buffer or inverter that drives NET, or "".
proc buffer_driving {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      if {[llength $inputs] == 1 && [[lindex $inputs 0] getMTerm] eq [[$inst getMaster] findMTerm A]} {
        return $inst
      }
    }
  }
  return ""
}

proc sink_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Once the ports are buffered, a chain starts on the net behind the scan
# input's buffers and ends at the first of the scan output's buffers, which
# stay where they are.
proc chain_start_net {block chain} {
  set net [scan_port_net $block scan_in\[$chain\]]
  while {[sink_count $net] == 1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} {
        set output [lmap pin [[$iterm getInst] getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
        if {[llength $output] == 1 && [[lindex $output 0] getNet] ne "NULL"} {
          set next [[lindex $output 0] getNet]
        }
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  return $net
}

proc chain_end_buffer {block chain} {
  set net [[$block findBTerm scan_out\[$chain\]] getNet]
  set first ""
  while {$net ne "NULL" && [sink_count $net] == 1} {
    set buffer [buffer_driving $net]
    if {$buffer eq ""} {
      break
    }
    set first $buffer
    set net [[$buffer findITerm A] getNet]
  }
  return $first
}

# TOP CHAINS
# Each element is {name input output entry exit leaf}: one of the top's
# scan flops, a whole synchronizer with its stages in order (so that no
# chain ends on a first stage), or one chain of a lane. Every scan input
# and scan output comes off its net first, so that the chains can be
# threaded again after the clock tree. BY_LEAF keeps the flops of one leaf
# net together, which only means something once the tree stands.
proc stitch_top_chains {by_leaf} {
  global synchronizer_stage scan_lane_order lane_core_chains lane_chains_per_chain core_chains ring_chains
  set block [ord::get_db_block]

  set starts {}
  set end_buffers {}
  for {set chain 0} {$chain < $core_chains + $ring_chains} {incr chain} {
    dict set starts $chain [chain_start_net $block $chain]
    dict set end_buffers $chain [chain_end_buffer $block $chain]
  }

  set old_nets {}
  set domains {clk core ring_clk ring}
  set elements {core {} ring {}}
  set synchronizers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL"} {
      lappend old_nets [$input getNet]
      $input disconnect
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $domains $clock]} {
      utl::error FLW 140 "[$inst getName] is clocked by '$clock'"
    }
    set domain [dict get $domains $clock]
    if {[regexp $synchronizer_stage [$inst getName] -> sync stage]} {
      dict set synchronizers $domain $sync $stage $inst
      continue
    }
    set place [centre [$inst getBBox]]
    dict lappend elements $domain [list [$inst getName] $input [$inst findITerm QN] $place $place [clock_leaf $inst]]
  }
  dict for {domain group} $synchronizers {
    dict for {sync stages} $group {
      set order [lsort -integer [dict keys $stages]]
      foreach earlier [lrange $order 0 end-1] later [lrange $order 1 end] {
        set net [output_net $block [dict get $stages $earlier] QN]
        [[dict get $stages $later] findITerm SI] connect $net
      }
      set first [dict get $stages [lindex $order 0]]
      set last [dict get $stages [lindex $order end]]
      dict lappend elements $domain [list $sync [$first findITerm SI] [$last findITerm QN] \
        [centre [$first getBBox]] [centre [$last getBBox]] [clock_leaf $first]]
    }
  }

  # LANE CHAINS
  # In lane order round the L, so that each top chain threads lane chains
  # of one lane or two neighbours. The RTL ties the lanes' scan inputs off.
  set lanes [lane_instances]
  set segments {core {} ring {}}
  foreach index $scan_lane_order {
    set lane [dict get $lanes $index]
    for {set chain 0} {$chain <= $lane_core_chains} {incr chain} {
      set domain [expr {$chain < $lane_core_chains ? "core" : "ring"}]
      set input [$lane findITerm scan_in\[$chain\]]
      set output [$lane findITerm scan_out\[$chain\]]
      if {[$input getNet] ne "NULL"} {
        lappend old_nets [$input getNet]
        $input disconnect
      }
      dict lappend segments $domain [list [$lane getName]/$chain $input $output \
        [centre [$input getBBox]] [centre [$output getBBox]] ""]
    }
  }

  # ASSIGNMENT
  # Each top chain takes four lane chains, then its share of the top's own
  # elements, nearest to those lane chains first.
  set chains {}
  set first_chain [dict create core 0 ring $core_chains]
  foreach domain {core ring} count [list $core_chains $ring_chains] {
    set lane_chains [dict get $segments $domain]
    if {[llength $lane_chains] != $count * $lane_chains_per_chain} {
      utl::error FLW 141 "$domain: [llength $lane_chains] lane chains for $count top chains"
    }
    set anchors {}
    for {set k 0} {$k < $count} {incr k} {
      set chain [expr {[dict get $first_chain $domain] + $k}]
      set members [lrange $lane_chains [expr {$k * $lane_chains_per_chain}] [expr {($k + 1) * $lane_chains_per_chain - 1}]]
      dict set chains $chain $members
      set x 0
      set y 0
      foreach member $members {
        lassign [lindex $member 3] member_x member_y
        incr x $member_x
        incr y $member_y
      }
      lappend anchors $chain [list [expr {$x / $lane_chains_per_chain}] [expr {$y / $lane_chains_per_chain}]]
    }
    set own [dict get $elements $domain]
    # With SCAN_ENDS_AT_PINS set, each chain first takes the top's own
    # element nearest its scan_in pin and the one nearest its scan_out pin,
    # so that the long wire from the pins at the foot of the spine to the
    # chain's lanes lies between two flops, timed over the whole period,
    # and not between a port and a flop, where the port's budget leaves
    # less than half of it.
    if {[info exists ::env(SCAN_ENDS_AT_PINS)] && $::env(SCAN_ENDS_AT_PINS)} {
      for {set k 0} {$k < $count} {incr k} {
        set chain [expr {[dict get $first_chain $domain] + $k}]
        foreach {port end} {scan_in 3 scan_out 4} {
          if {[llength $own] == 0} {
            utl::error FLW 159 "$domain: no element of the top's own left for ${port}\[$chain\]"
          }
          set point [centre [[$block findBTerm ${port}\[$chain\]] getBBox]]
          set best [nearest $own $point $end ""]
          dict lappend chains $chain [lindex $own $best]
          set own [lreplace $own $best $best]
        }
      }
    }
    set share [expr {int(ceil([llength $own] / double($count)))}]
    set pairs {}
    set index 0
    foreach element $own {
      foreach {chain anchor} $anchors {
        lappend pairs [list [distance [lindex $element 3] $anchor] $index $chain]
      }
      incr index
    }
    set taken {}
    set load {}
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair -> index chain
      if {[dict exists $taken $index]} continue
      if {[dict exists $load $chain] && [dict get $load $chain] >= $share} continue
      dict set taken $index 1
      dict incr load $chain
      dict lappend chains $chain [lindex $own $index]
    }
  }

  # ORDER AND STITCH
  # The chain grows from both ends at once, each time by the element
  # nearest to one of them, on that end's leaf while any is left there, so
  # that it leaves and returns near its two pins at the foot of the spine;
  # the last element drives scan_out.
  set lines {}
  foreach chain [lsort -integer [dict keys $chains]] {
    set scan_in [$block findBTerm scan_in\[$chain\]]
    set scan_out [$block findBTerm scan_out\[$chain\]]
    set head_point [centre [$scan_in getBBox]]
    set tail_point [centre [$scan_out getBBox]]
    set head_leaf ""
    set tail_leaf ""
    set end_leaf [expr {$by_leaf ? 5 : "end+1"}]
    set left [dict get $chains $chain]
    set head {}
    set tail {}
    while {[llength $left] > 0} {
      set best [nearest $left $head_point 3 $head_leaf]
      set element [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend head $element
      set head_point [lindex $element 4]
      set head_leaf [lindex $element $end_leaf]
      if {[llength $left] == 0} break
      set best [nearest $left $tail_point 4 $tail_leaf]
      set element [lindex $left $best]
      set left [lreplace $left $best $best]
      set tail [linsert $tail 0 $element]
      set tail_point [lindex $element 3]
      set tail_leaf [lindex $element $end_leaf]
    }
    set order [concat $head $tail]

    set net [dict get $starts $chain]
    set position 0
    foreach element $order {
      lassign $element name input output
      $input connect $net
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_${chain}_$position]
        $output connect $net
      }
      incr position
    }
    set end_buffer [dict get $end_buffers $chain]
    if {$end_buffer ne ""} {
      set input [$end_buffer findITerm A]
      lappend old_nets [$input getNet]
      $input connect $net
    } else {
      if {[$scan_out getNet] ne "NULL"} {
        lappend old_nets [$scan_out getNet]
        $scan_out disconnect
      }
      $scan_out connect $net
    }
    set clock [expr {$chain < $core_chains ? "clk" : "ring_clk"}]
    lappend lines [format "%-2d %-9s %5d  %s .. %s" $chain $clock [llength $order] \
      [string map {\\ ""} [lindex $order 0 0]] [string map {\\ ""} [lindex $order end 0]]]
  }
  foreach name [lsort -unique [lmap net $old_nets {$net getName}]] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_dead_scan_net $net
    }
  }

  set channel [open [report_file scan_chains.txt] w]
  puts $channel "chain clock  elements  first .. last"
  puts $channel [join $lines "\n"]
  close $channel
  utl::info FLW 142 "scan chains:\n[join $lines "\n"]"
}
