source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

load_corners 9_detail_place
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the four SRAMs a tree of their own, clocked
# well before the registers. Where an SRAM is clocked straight from clk,
# its clock pin is taken off the net and hung on the register tree once
# it stands. Where its own clock gate clocks it, the gate's clock input
# is taken off instead and tapped higher up the register tree.
set rams {}
set ram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set gate ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    [$inst findITerm clk] disconnect
    lappend rams $inst
  } else {
    [$gate findITerm CLK] disconnect
    lappend ram_gates $inst $gate
  }
}

# TREE
# Clock wires are estimated on M5, where the trunks run. The platform's
# clock value has nearly three times the resistance of M5.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_slew 45 \
  -max_skew 25

# Each SRAM takes a BUFx4 of its own on the leaf that clocks its write
# enable register, so that its 25 fF load stays off the registers' leaf.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach ram $rams {
  set name [$ram getName]
  regsub {u_macro$} $name {write_enable$_SDFF_PP0_} register_name
  set register [$block findInst $register_name]
  if {$register eq "NULL"} {
    utl::error FLW 40 "$name has no write enable register $register_name"
  }
  set leaf [[$register findITerm CLK] getNet]
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $net
  [$ram findITerm clk] connect $net
  set pin_box [[$ram findITerm clk] getBBox]
  set offset [expr {int(([$ram getOrient] eq "MY" ? 1.5 : -2.0) * $dbu)}]
  $buffer setLocation [expr {[$pin_box xMin] + $offset}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 41 "$name clocked from [$leaf getName] by [$buffer getName]"
  incr index
}
global_connect

# Each SRAM clock gate takes its clock RAM_GATE_LEVELS buffers above the
# leaf of its SRAM's write enable register. The macro then sees its edge
# before the registers that drive its pins, so their paths meet the SRAM's
# 50 ps of hold without delay cells, and its read data leaves earlier.
set ram_gate_master ICGx8DC_ASAP7_75t_L

proc tree_net_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

foreach {ram gate} $ram_gates {
  regsub {u_macro$} [$ram getName] {write_enable$_SDFF_PP0_} register_name
  set register [$block findInst $register_name]
  if {$register eq "NULL"} {
    utl::error FLW 43 "[$ram getName] has no write enable register $register_name"
  }
  set tap [tree_net_above [[$register findITerm CLK] getNet] $::env(RAM_GATE_LEVELS)]
  [$gate findITerm CLK] connect $tap

  # An ICGx1 away from the macro drives its 26 fF clock pin with 150 ps
  # of slew at FF. A stronger gate stands near the pin instead, 4 um out
  # in the channel, because closer in it blocks the access to the SRAM's
  # neighbouring pins and the global route overflows.
  $gate swapMaster [[ord::get_db] findMaster $ram_gate_master]
  set pin_box [[$ram findITerm clk] getBBox]
  set width [[$gate getMaster] getWidth]
  set offset [expr {[$ram getOrient] eq "MY" ? int(4.0 * $dbu) : -int(4.0 * $dbu) - $width}]
  $gate setLocation [expr {[$pin_box xMin] + $offset}] [$pin_box yMin]
  $gate setPlacementStatus PLACED
  utl::info FLW 44 "[$gate getName] clocked from [$tap getName]"
}
global_connect

# SCAN CHAINS BY LEAF
# The chains of stage 7 follow placement alone. Threaded again along the
# leaves of the tree, most hops stay on one leaf and need no hold repair.
stitch_scan_chains_by_leaf SDFH* {clk {0 1 2 3 4 5 6} ring_clk {7}} BUFx2_ASAP7_75t_L [report_file scan_chains.txt]
global_connect

# LEGALIZATION
detailed_placement
check_placement -verbose
save_stage 10_clock_tree

# REPORTS
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > [report_file clock_skew.txt]
report_clock_min_period >> [report_file clock_skew.txt]
report_worst_slack -max
report_worst_slack -min
