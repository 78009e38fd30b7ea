source [file join [file dirname [info script]] top.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

load_top_stage 9_detail_place
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# LANE RESETS
# Each lane takes its reset from a register of its own behind the core
# synchronizer. The tree clocks a lane's pins some 270 ps before the top's
# registers, to balance the tree inside the lane, and the lane asks about
# 220 ps of setup at rst_n, so the wire from that register to the lane must
# be short. The register and the buffers behind it move beside the lane's
# rst_n pin before the tree is built. The long wire then lies ahead of the
# register, between two of the top's own registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
dict for {index lane} [lane_instances] {
  set pin [$lane findITerm rst_n]
  set pin_box [$pin getBBox]
  set lane_box [$lane getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$pin_box yMin] - [$lane_box yMin] < [$lane_box yMax] - [$pin_box yMax]} {
    set y [expr {[$lane_box yMin] - 2 * $dbu}]
  } else {
    set y [expr {[$lane_box yMax] + $dbu}]
  }
  set chain {}
  set net [$pin getNet]
  while {[llength $chain] < 8} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 151 "[$lane getName]/rst_n has no register behind it"
    }
    lappend chain $driver
    if {[$driver findITerm CLK] ne "NULL"} {
      break
    }
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set net [[lindex $inputs 0] getNet]
  }
  set register [lindex $chain end]
  if {![string match "u_reset_sync.lane_rst_n*" [$register getName]]} {
    utl::error FLW 152 "[$lane getName]/rst_n comes from [$register getName], not a lane reset register"
  }
  foreach inst $chain {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 153 "[$register getName] and [expr {[llength $chain] - 1}] cells moved beside [$lane getName]/rst_n"
}
detailed_placement

# TREES
# clk and ring_clk each get a tree. The lanes' clock pins are sinks whose
# insertion delay comes from the lane's timing view, so the tree reaches
# them that much earlier than the top's own flops. Clock wires are
# estimated on M4 and M7 like the signals, because the trunks cross lanes
# on M7 alone.
set_wire_rc -clock -layers {M4 M7}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_slew $clock_max_slew -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# SKID BUFFER GATES
# A skid buffer group has two clock gates, one for its output register and
# one for its skid register, and the path between those registers is
# short. Where the tree put the two gates on leaves that part near its
# root, the derates on the long unshared clock paths fail that path's hold.
# The output register's gate moves onto the skid register's gate's leaf.
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.u_(skid|out)_gate\.u_cell$} [$inst getName] -> group kind]} {
    dict set gates $group $kind $inst
  }
}
set moved 0
dict for {group pair} $gates {
  set skid_leaf [[[dict get $pair skid] findITerm CLK] getNet]
  set out_pin [[dict get $pair out] findITerm CLK]
  set out_leaf [$out_pin getNet]
  if {$out_leaf ne $skid_leaf} {
    $out_pin connect $skid_leaf
    remove_unloaded_buffers $out_leaf
    incr moved
  }
}
utl::info FLW 154 "$moved of [dict size $gates] output register gates moved onto their skid gate's leaf"

# PORT SLICE GATES
# The record and spectrum slices' registers are the port registers, whose
# budgets count from their mean clock arrival, and sign-off holds each of
# them within 5% of the period of it. With PORT_SLICE_SKEW_PS set, a slice
# group whose registers stand later than that many ps after the mean on
# the placement has its clock gates moved one buffer up the tree.
if {[info exists ::env(PORT_SLICE_SKEW_PS)]} {
  estimate_parasitics -placement
  set port_pins {}
  foreach pin [get_pins -quiet {gen_record*.u_pin_slice.*/CLK u_spec_slice.*/CLK}] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_sequential] && ![string match *u_cell [get_full_name $cell]]} {
      lappend port_pins $pin
    }
  }
  set total 0.0
  foreach pin $port_pins {
    set total [expr {$total + [get_property $pin arrival_max]}]
  }
  set mean [expr {$total / [llength $port_pins]}]
  set late_groups {}
  foreach pin $port_pins {
    if {[get_property $pin arrival_max] > $mean + $::env(PORT_SLICE_SKEW_PS)} {
      regsub {\.[^.]*$} [get_full_name [get_cells -of_objects $pin]] {} group
      dict set late_groups $group 1
    }
  }
  foreach group [dict keys $late_groups] {
    foreach kind {out skid} {
      set gate [$block findInst "$group.u_${kind}_gate.u_cell"]
      if {$gate eq "NULL"} {
        continue
      }
      set pin [$gate findITerm CLK]
      set leaf [$pin getNet]
      set driver ""
      foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      $pin connect [[$driver findITerm A] getNet]
      remove_unloaded_buffers $leaf
      utl::info FLW 156 "[$gate getName] moved from [$leaf getName] one buffer up the tree"
    }
  }
}

# SCAN CHAINS BY LEAF
# The chains of stage 7 follow the placement. Threaded again now, each
# chain takes the flops of one leaf of the tree in a row, because a hop
# between two leaves sees their skew under the derates and mostly needs
# hold buffers, while a hop on one leaf does not.
stitch_top_chains 1

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect
save_stage 10_clock_tree

# REPORTS
estimate_parasitics -placement
report_clock_skew > [report_file clock_tree.txt]
report_clock_latency >> [report_file clock_tree.txt]
report_clock_skew -include_internal_latency >> [report_file clock_tree.txt]
report_clock_latency -include_internal_latency >> [report_file clock_tree.txt]
