source [file join [file dirname [info script]] top.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

load_top_stage 6_global_place
set block [ord::get_db_block]

proc centre {rect} {
  list [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ELEMENTS
# An element is {name input output entry exit}: one of the top's scan
# flops, a whole synchronizer with its stages in order (so that no chain
# ends on a first stage), or one chain of a lane.
set domains {clk core ring_clk ring}
set elements {core {} ring {}}
set synchronizers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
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
  dict lappend elements $domain [list [$inst getName] [$inst findITerm SI] [$inst findITerm QN] $place $place]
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
      [centre [$first getBBox]] [centre [$last getBBox]]]
  }
}

# LANE CHAINS
# In lane order round the L, so that each top chain threads lane chains of
# one lane or two neighbours. The RTL ties the lanes' scan inputs off.
set lanes [lane_instances]
set tie_nets {}
set segments {core {} ring {}}
foreach index $scan_lane_order {
  set lane [dict get $lanes $index]
  for {set chain 0} {$chain <= $lane_core_chains} {incr chain} {
    set domain [expr {$chain < $lane_core_chains ? "core" : "ring"}]
    set input [$lane findITerm scan_in\[$chain\]]
    set output [$lane findITerm scan_out\[$chain\]]
    if {[$input getNet] ne "NULL"} {
      lappend tie_nets [$input getNet]
      $input disconnect
    }
    dict lappend segments $domain [list [$lane getName]/$chain $input $output \
      [centre [$input getBBox]] [centre [$output getBBox]]]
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
# The chain grows from both ends at once, each time by the element nearest
# to one of them, so that it leaves and returns near its two pins at the
# foot of the spine; the last element drives scan_out, whose tie-off goes.
proc nearest {elements point end} {
  set best 0
  set best_distance inf
  set index 0
  foreach element $elements {
    set d [distance $point [lindex $element $end]]
    if {$d < $best_distance} {
      set best $index
      set best_distance $d
    }
    incr index
  }
  return $best
}

set lines {}
foreach chain [lsort -integer [dict keys $chains]] {
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set head_point [centre [$scan_in getBBox]]
  set tail_point [centre [$scan_out getBBox]]
  set left [dict get $chains $chain]
  set head {}
  set tail {}
  while {[llength $left] > 0} {
    set best [nearest $left $head_point 3]
    set element [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend head $element
    set head_point [lindex $element 4]
    if {[llength $left] == 0} break
    set best [nearest $left $tail_point 4]
    set element [lindex $left $best]
    set left [lreplace $left $best $best]
    set tail [linsert $tail 0 $element]
    set tail_point [lindex $element 3]
  }
  set order [concat $head $tail]

  set net [scan_port_net $block scan_in\[$chain\]]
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
  if {[$scan_out getNet] ne "NULL"} {
    lappend tie_nets [$scan_out getNet]
    $scan_out disconnect
  }
  $scan_out connect $net
  set clock [expr {$chain < $core_chains ? "clk" : "ring_clk"}]
  lappend lines [format "%-2d %-9s %5d  %s .. %s" $chain $clock [llength $order] \
    [string map {\\ ""} [lindex $order 0 0]] [string map {\\ ""} [lindex $order end 0]]]
}
foreach net [lsort -unique $tie_nets] {
  remove_undriving_net $net
}

set channel [open [report_file scan_chains.txt] w]
puts $channel "chain clock  elements  first .. last"
puts $channel [join $lines "\n"]
close $channel
utl::info FLW 142 "scan chains:\n[join $lines "\n"]"

global_connect
save_stage 7_scan_stitch
