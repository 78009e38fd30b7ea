set top_flow_dir [file dirname [info script]]
source [file join $top_flow_dir .. common flow.tcl]
source [file join $top_flow_dir config.tcl]

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

# scan_en is static while the clocks run, and enables the flops of both
# clocks. The flow times it free of its mode value, so that the shift paths
# get hold repair; there it is given to both clocks, and the paths that it
# would form between them are cut. The sign-off modes hold it by case
# analysis, so none of this reaches them.
proc load_top_stage {stage} {
  load_stage $stage
  estimate_wires
  set_input_delay -clock ring_clk -add_delay 0 [get_ports scan_en]
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
  set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
}

# The top's long wires cross the lanes on M7, the only layer it may use
# there, and run along the channels on M4 and M6. Placement estimates take
# M7 for vertical and M4 for horizontal wires, not the platform's average
# of M2 and M3, which would double their resistance.
proc estimate_wires {} {
  set_wire_rc -signal -layers {M4 M7}
}

# The lanes by index, from the instances of spb_lane.
proc lane_instances {} {
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "spb_lane"} {
      if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
        utl::error FLW 100 "[$inst getName] names no lane index"
      }
      dict set lanes $index $inst
    }
  }
  if {[dict size $lanes] != 8} {
    utl::error FLW 101 "expected eight spb_lane instances, found [dict size $lanes]"
  }
  return $lanes
}

# Every size of the floorplan follows from the lane's outline.
proc load_geometry {} {
  uplevel #0 {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set lane_master [[ord::get_db] findMaster spb_lane]
    set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
    set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
    source [file join $::top_flow_dir geometry.tcl]
  }
}

# Timing repair takes out buffers that cost it time, port buffers too, and
# sign-off wants one between every input port and the logic behind it. With
# KEEP_PORT_BUFFERS set, an input whose net reaches anything but a single
# buffer gets a new one.
proc restore_port_buffers {} {
  if {![info exists ::env(KEEP_PORT_BUFFERS)]} {
    return
  }
  set block [ord::get_db_block]
  set restored 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk ring_clk}} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    insert_buffer -net [get_nets [$net getName]] -buffer_cell HB1xp67_ASAP7_75t_SL -buffer_name input_kept
    incr restored
  }
  utl::info FLW 157 "$restored input ports given their buffer again"
}

