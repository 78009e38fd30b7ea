set failures 0

proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# A check that cannot run fails.
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result 0 $name "could not run: $message"
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc plain {name} {
  string map {\\ ""} $name
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

# INPUTS
# TOP_SETTINGS and LANE_FLOW may name other settings than the flow's own.
set platform [setting PLATFORM_DIR]
set lane_lef [file join [setting LANE_VIEWS] spb_lane.lef]
set top_settings [expr {[info exists ::env(TOP_SETTINGS)] ? $::env(TOP_SETTINGS) : "flow/top/config.tcl"}]
set lane_flow [expr {[info exists ::env(LANE_FLOW)] ? $::env(LANE_FLOW) : "flow/lane"}]
set lefs [list $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x64.lef]

proc open_level {def extra_lefs} {
  global lefs
  set db [odb::dbDatabase_create]
  foreach lef [concat $lefs $extra_lefs] {
    if {![file exists $lef]} { error "missing $lef" }
    odb::read_lef $db $lef
  }
  if {![file exists $def]} { error "missing $def" }
  set chip [odb::read_def [$db getTech] $def]
  if {$chip eq "NULL"} { error "cannot read $def" }
  return [$chip getBlock]
}

# NETLIST TRACING
proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^INV} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return ""
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The input port or register output that drives a pin, through buffers,
# inverters and clock gates: {port NAME}, {flop INST} or {}.
proc source_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set out [driver $net]
    if {$out eq ""} { return {} }
    set inst [$out getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_buffer $inst]} {
      set iterm [input_iterm $inst]
    } elseif {[$master findMTerm CLK] ne "NULL"} {
      return [list flop $inst]
    } else {
      return {}
    }
  }
  return {}
}

proc clock_of {inst} {
  lassign [source_of [$inst findITerm CLK]] kind name
  expr {$kind eq "port" ? $name : ""}
}

# The scan targets that a net reaches through buffers and inverters: SI
# pins of flops, scan inputs of blocks and scan output ports.
proc scan_targets {net} {
  set targets {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend targets [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend targets [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
        lappend targets [list block $inst $chain]
      } elseif {[is_buffer $inst]} {
        set out [output_iterm $inst]
        if {$out ne "" && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  return $targets
}

# A synchronizer's first stage takes its D from an asynchronous port or from
# a flop of another clock.
proc first_stage {inst async_ports} {
  lassign [source_of [$inst findITerm D]] kind what
  if {$kind eq "port"} { return [expr {$what in $async_ports}] }
  if {$kind eq "flop"} { return [expr {[clock_of $what] ne [clock_of $inst]}] }
  return 0
}

# Follows every chain from its scan_in port. CHAIN_CLOCK gives each chain's
# clock, BLOCK_CLOCK each block chain's. Returns the flops that were met.
proc check_chains {level block chain_clock block_clock async_ports blocks_per_chain} {
  set before $::failures
  set met {}
  set block_chains {}
  dict for {chain clock} $chain_clock {
    set name "$level scan chain $chain"
    check $name {
      set bterm [$block findBTerm scan_in\[$chain\]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "scan_in\[$chain\] drives nothing" }
      set net [$bterm getNet]
      set flops 0
      set blocks 0
      set faults {}
      set last ""
      for {set step 0} {1} {incr step} {
        set targets [scan_targets $net]
        if {[llength $targets] != 1} {
          error "after [expr {$last eq "" ? "scan_in" : [plain [$last getName]]}] the chain reaches [llength $targets] scan inputs"
        }
        lassign [lindex $targets 0] kind object chain_index
        if {$kind eq "port"} {
          if {$object ne "scan_out\[$chain\]"} { lappend faults "ends on $object" }
          break
        }
        if {$kind eq "block"} {
          set key "[plain [$object getName]]/$chain_index"
          if {[dict exists $block_chains $key]} { error "passes $key twice" }
          dict set block_chains $key $chain
          if {[dict get $block_clock $chain_index] ne $clock} {
            lappend faults "$key is on [dict get $block_clock $chain_index]"
          }
          incr blocks
          set last ""
          set net [[$object findITerm scan_out\[$chain_index\]] getNet]
        } else {
          if {[dict exists $met $object]} { error "passes [plain [$object getName]] twice" }
          dict set met $object $chain
          set flop_clock [clock_of $object]
          if {$flop_clock ne $clock} { lappend faults "[plain [$object getName]] is on '$flop_clock'" }
          incr flops
          set last $object
          set net [[$object findITerm QN] getNet]
        }
        if {$net eq "NULL"} { error "stops at step $step" }
      }
      if {$last ne "" && [first_stage $last $async_ports]} {
        lappend faults "ends on the synchronizer stage [plain [$last getName]]"
      }
      if {$blocks_per_chain >= 0 && $blocks != $blocks_per_chain} {
        lappend faults "threads $blocks lane chains, not $blocks_per_chain"
      }
      result [expr {[llength $faults] == 0}] $name \
        [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : "$clock, $flops flops, $blocks lane chains"}]
    }
  }
  return [list $met $block_chains [expr {$::failures - $before}]]
}

proc unchained_flops {block met} {
  set missing {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} continue
    if {![dict exists $met $inst]} { lappend missing [plain [$inst getName]] }
  }
  return $missing
}

proc orientation_faults {block allowed} {
  set faults {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] ni $allowed} {
      lappend faults "[plain [$inst getName]] [$inst getOrient]"
    }
  }
  return $faults
}

# Layers by number, M1 = 1.
proc metal {layer} {
  if {![regexp {^M(\d+)$} $layer -> number]} { error "no metal layer $layer" }
  return $number
}

proc routing_range {text} {
  if {![regexp {^(M\d+)-(M\d+)$} $text -> low high]} { error "layer range $text" }
  list [metal $low] [metal $high]
}

proc boxes_overlap {a b} {
  expr {min([lindex $a 2], [lindex $b 2]) > max([lindex $a 0], [lindex $b 0]) &&
        min([lindex $a 3], [lindex $b 3]) > max([lindex $a 1], [lindex $b 1])}
}

proc box_of {object} {
  set box [$object getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set lane_orientations {R0 MX MY}
set lane_chains {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 ring_clk}
set lane_start_utilization 63.0
set lane_utilization_tolerance 1.0

# ================================================================ LANE
set lane ""
check "lane read" {
  set lane [open_level [setting LANE_DEF] {}]
  set dbu [[[$lane getDb] getTech] getDbUnitsPerMicron]
  result 1 "lane read" "[llength [$lane getInsts]] instances"
}

if {$lane ne ""} {
  set die [$lane getDieArea]
  set lane_width [$die dx]
  set lane_height [$die dy]

  # UTILIZATION
  # The lane starts at 63% of its core: the synthesized cells, each flop
  # counted as the scan flop that replaces it after the floorplan, and the
  # SRAMs over the rows' area, before taps and repair.
  check "lane utilization" {
    read_lef [lindex $lefs 0]
    foreach lef [lrange $lefs 1 end] { read_lef $lef }
    read_verilog [setting LANE_NETLIST]
    link_design spb_lane
    set cells 0.0
    set macros 0.0
    set db [ord::get_db]
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_L$} [$master getName] -> drive]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
      }
      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
      } else {
        set cells [expr {$cells + $area}]
      }
    }
    # The rows are cut round the SRAMs, so the core spans rows and SRAMs.
    set core_box {}
    foreach row [$lane getRows] { lappend core_box [box_of $row] }
    foreach inst [$lane getInsts] {
      if {[[$inst getMaster] isBlock]} { lappend core_box [box_of $inst] }
    }
    set core_area [expr {double([tcl::mathfunc::max {*}[lmap b $core_box {lindex $b 2}]] - [tcl::mathfunc::min {*}[lmap b $core_box {lindex $b 0}]]) *
                         ([tcl::mathfunc::max {*}[lmap b $core_box {lindex $b 3}]] - [tcl::mathfunc::min {*}[lmap b $core_box {lindex $b 1}]]) / $dbu / $dbu}]
    set share [expr {100.0 * ($cells + $macros) / $core_area}]
    result [expr {abs($share - $lane_start_utilization) <= $lane_utilization_tolerance}] "lane utilization" \
      [format "synthesized cells as scan flops (%.0f um2) and SRAMs (%.0f um2) take %.1f%% of the %.0f um2 core (target %.0f%%)" \
        $cells $macros $share $core_area $lane_start_utilization]
  }

  # KEEP-OUTS
  check "lane keep-outs" {
    if {![regexp -- {-halo_width_x\s+([0-9.]+)} [exec cat $lane_flow/2_macros.tcl] -> halo]} {
      error "no SRAM halo in $lane_flow/2_macros.tcl"
    }
    set halo [expr {round($halo * $dbu)}]
    set rams {}
    foreach inst [$lane getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lassign [box_of $inst] x0 y0 x1 y1
        lappend rams [list [expr {$x0 - $halo + 1}] [expr {$y0 - $halo + 1}] [expr {$x1 + $halo - 1}] [expr {$y1 + $halo - 1}]]
      }
    }
    set faults {}
    foreach inst [$lane getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      foreach ram $rams {
        if {[boxes_overlap [box_of $inst] $ram]} { lappend faults [plain [$inst getName]] }
      }
    }
    result [expr {[llength $rams] == 4 && [llength $faults] == 0}] "lane keep-outs" \
      "[llength $rams] SRAMs; [llength $faults] cells within [microns $halo] um of one [lrange $faults 0 3]"
  }

  check "lane SRAM orientation" {
    set faults [orientation_faults $lane $lane_orientations]
    result [expr {[llength $faults] == 0}] "lane SRAM orientation" [expr {[llength $faults] ? $faults : "N or mirrored"}]
  }

  # PINS
  # Records enter at the east end; spectra leave on the north edge, in the
  # west half.
  check "lane pin sides" {
    set faults {}
    set counts {}
    foreach bterm [$lane getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} continue
      lassign [box_of $bterm] x0 y0 x1 y1
      if {[string match rec_* $name]} {
        dict incr counts records
        if {$x1 != $lane_width} { lappend faults "$name off the east edge" }
      } elseif {[string match spec_* $name]} {
        dict incr counts spectra
        if {$y1 != $lane_height || $x1 > $lane_width / 2} { lappend faults "$name off the north edge's west half" }
      }
    }
    result [expr {[llength $faults] == 0 && [dict get $counts records] == 130 && [dict get $counts spectra] == 140}] \
      "lane pin sides" [expr {[llength $faults] ? [lrange $faults 0 4] : "130 record pins east, 140 spectrum pins north"}]
  }

  # ROUTING LAYERS
  # The lane routes on M1 to M6 in its flow, and its abstract shows nothing
  # above M6 and blocks M1 to M6 over the lane, so the top crosses on M7.
  check "lane routing layers" {
    set faults {}
    foreach script [glob $lane_flow/*.tcl] {
      foreach {line range} [regexp -all -inline -- {-signal\s+(M\d+-M\d+)} [exec cat $script]] {
        if {[lindex [routing_range $range] 1] > 6} { lappend faults "[file tail $script]: $range" }
      }
      foreach {line range} [regexp -all -inline -- {-clock\s+(M\d+-M\d+)} [exec cat $script]] {
        if {[lindex [routing_range $range] 1] > 6} { lappend faults "[file tail $script]: $range" }
      }
    }
    set db [odb::dbDatabase_create]
    odb::read_lef $db [lindex $lefs 0]
    odb::read_lef $db $lane_lef
    set master [$db findMaster spb_lane]
    if {$master eq "NULL"} { error "no spb_lane in $lane_lef" }
    set covered {}
    foreach obstruction [$master getObstructions] {
      set layer [[$obstruction getTechLayer] getName]
      if {[regexp {^M(\d+)$} $layer -> number] && $number > 6} { lappend faults "obstruction on $layer" }
      dict set covered $layer [expr {[dict exists $covered $layer] ? [dict get $covered $layer] : 0.0} + \
        double([$obstruction getDX]) * [$obstruction getDY]]
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [[$shape getTechLayer] getName]
          if {[regexp {^M(\d+)$} $layer -> number] && $number > 6} { lappend faults "[$mterm getName] on $layer" }
        }
      }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    foreach layer {M1 M2 M3 M4 M5 M6} {
      set share [expr {[dict exists $covered $layer] ? [dict get $covered $layer] / $area : 0.0}]
      if {$share < 0.9} { lappend faults [format "%s blocked over %.0f%% of the lane" $layer [expr {100 * $share}]] }
    }
    result [expr {[llength $faults] == 0}] "lane routing layers" [expr {[llength $faults] ? [lrange $faults 0 5] : "M1 to M6, blocked for the top"}]
  }

  # SCAN
  check "lane scan" {
    lassign [check_chains lane $lane $lane_chains {} {} -1] met block_chains faulty
    set missing [unchained_flops $lane $met]
    result [expr {[llength $missing] == 0 && $faulty == 0}] "lane scan" \
      "[dict size $met] flops in 8 chains, $faulty faulty chains, [llength $missing] flops outside [lrange $missing 0 3]"
  }
}

# ================================================================ TOP
set top ""
check "top read" {
  source $top_settings
  set top [open_level [setting TOP_DEF] [list $lane_lef]]
  set dbu [[[$top getDb] getTech] getDbUnitsPerMicron]
  result 1 "top read" "[llength [$top getInsts]] instances"
}

if {$top ne ""} {
  set lanes {}
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq "spb_lane" && [regexp {(\d+)\D*$} [$inst getName] -> index]} {
      dict set lanes $index $inst
    }
  }

  # OUTLINE
  # The die is an L: its bounding box less the northeast quarter.
  set notch_x ""
  check "top outline" {
    set points [[$top getDieAreaPolygon] getPoints]
    set xs {}
    set ys {}
    set corners {}
    for {set k 0} {$k < [$points size]} {incr k} {
      set corner [list [[$points get $k] getX] [[$points get $k] getY]]
      if {$corner in $corners} continue
      lappend corners $corner
      lappend xs [lindex $corner 0]
      lappend ys [lindex $corner 1]
    }
    set width [tcl::mathfunc::max {*}$xs]
    set height [tcl::mathfunc::max {*}$ys]
    set inner_x [lsort -unique -integer [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $xs 0] $width]]
    set inner_y [lsort -unique -integer [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $ys 0] $height]]
    set ok [expr {[llength $corners] == 6 && [llength $inner_x] == 1 && [llength $inner_y] == 1 &&
                  [list $width $height] ni $corners}]
    if {$ok} {
      set notch_x [lindex $inner_x 0]
      set notch_y [lindex $inner_y 0]
    }
    if {!$ok} { set notch_x "" }
    set l_area [expr {$ok ? ([microns $width] * [microns $height] - [microns [expr {$width - $notch_x}]] * [microns [expr {$height - $notch_y}]]) : 0}]
    result $ok "top outline" [format "%d-corner die, bounding box %.3f x %.3f um, L area %.0f um2" \
      [llength $corners] [microns $width] [microns $height] $l_area]
  }

  if {$notch_x ne ""} {
    # LANE SLOTS
    # Northwest arm lanes 0 to 2 from north to south, southwest quarter
    # lanes 3 and 4 under the hub, southeast arm lanes 5 to 7. The hub's
    # merge tree, output slice and synchronizers lie between lane 3 and the
    # notch's level, west of the notch; the reset pipelines and ring
    # registers stand beside the lanes that they serve.
    check "top lane slots" {
      set faults {}
      if {[dict size $lanes] != 8} { error "[dict size $lanes] lanes" }
      dict for {index inst} $lanes {
        lassign [box_of $inst] x0 y0 x1 y1
        set quarter [expr {$x0 >= $notch_x ? "southeast" : ($y0 >= $notch_y ? "northwest" : "southwest")}]
        set want [expr {$index <= 2 ? "northwest" : ($index <= 4 ? "southwest" : "southeast")}]
        if {$quarter ne $want} { lappend faults "lane $index in the $quarter quarter" }
        if {$x1 > $width || $y1 > $height || ($x1 > $notch_x && $y1 > $notch_y)} { lappend faults "lane $index leaves the L" }
      }
      foreach {upper lower} {0 1 1 2 3 4 5 6 6 7} {
        if {[[[dict get $lanes $upper] getBBox] yMin] <= [[[dict get $lanes $lower] getBBox] yMin]} {
          lappend faults "lane $upper not north of lane $lower"
        }
      }
      set lane3_top [[[dict get $lanes 3] getBBox] yMax]
      set lane2_bottom [[[dict get $lanes 2] getBBox] yMin]
      set hub_cells 0
      set outside 0
      foreach inst [$top getInsts] {
        if {![regexp {^(u_spec_merge|u_spec_slice|u_reset_sync[.]u_[a-z_]*sync)[.]} [plain [$inst getName]]]} continue
        incr hub_cells
        lassign [box_of $inst] x0 y0 x1 y1
        if {$x0 >= $notch_x || $y0 < $lane3_top || $y1 > $lane2_bottom} { incr outside }
      }
      if {$hub_cells == 0 || $outside > 0.1 * $hub_cells} { lappend faults "$outside of $hub_cells hub cells outside the hub" }
      result [expr {[llength $faults] == 0}] "top lane slots" [expr {[llength $faults] ? $faults : "lanes in their slots, $outside of $hub_cells hub cells outside the hub"}]
    }

    check "top lane orientation" {
      set faults [orientation_faults $top $lane_orientations]
      result [expr {[llength $faults] == 0}] "top lane orientation" [expr {[llength $faults] ? $faults : "N or mirrored"}]
    }

    # CHANNELS
    # Lanes whose outlines face each other with less than a lane's height or
    # width between them stand across a channel, at most the limit wide.
    check "top channels" {
      set faults {}
      set widths {}
      set limit [expr {round($channel_limit * $dbu)}]
      set indexes [dict keys $lanes]
      foreach a $indexes {
        foreach b $indexes {
          if {$a >= $b} continue
          lassign [box_of [dict get $lanes $a]] ax0 ay0 ax1 ay1
          lassign [box_of [dict get $lanes $b]] bx0 by0 bx1 by1
          if {min($ax1, $bx1) > max($ax0, $bx0)} {
            set gap [expr {max($ay0, $by0) - min($ay1, $by1)}]
            set span [expr {$ay1 - $ay0}]
          } elseif {min($ay1, $by1) > max($ay0, $by0)} {
            set gap [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
            set span [expr {$ax1 - $ax0}]
          } else {
            continue
          }
          if {$gap >= $span} continue
          lappend widths [format "%d-%d %.3f" $a $b [microns $gap]]
          if {$gap <= 0 || $gap > $limit} { lappend faults [format "lanes %d and %d %.3f um apart" $a $b [microns $gap]] }
        }
      }
      result [expr {[llength $faults] == 0 && [llength $widths] >= 7}] "top channels" \
        [expr {[llength $faults] ? $faults : "[llength $widths] channels (um): [join $widths {, }]"}]
    }

    # KEEP-OUTS
    # No cell in the notch or within the halo of a lane.
    check "top keep-outs" {
      set halo [expr {round($lane_halo * $dbu)}]
      set keep_outs {}
      dict for {index inst} $lanes {
        lassign [box_of $inst] x0 y0 x1 y1
        lappend keep_outs [list [expr {$x0 - $halo + 1}] [expr {$y0 - $halo + 1}] [expr {$x1 + $halo - 1}] [expr {$y1 + $halo - 1}]]
      }
      set notch [list $notch_x $notch_y $width $height]
      set faults {}
      foreach inst [$top getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [box_of $inst]
        if {[boxes_overlap $box $notch]} { lappend faults "[plain [$inst getName]] in the notch" }
        foreach keep_out $keep_outs {
          if {[boxes_overlap $box $keep_out]} { lappend faults "[plain [$inst getName]] on a lane's halo" }
        }
      }
      result [expr {[llength $faults] == 0}] "top keep-outs" [expr {[llength $faults] ? "[llength $faults]: [lrange $faults 0 3]" : "notch and lane halos clear"}]
    }

    # PINS
    # Records of lanes 0 to 3 on the notch's vertical edge, those of lanes 0
    # to 2 level with their lane; lanes 4 to 7 on its horizontal edge;
    # spectra on the west edge; ring, clocks, resets and scan on the south.
    check "top pin sides" {
      set reach [expr {round(($notch_pin_inset + 2 * $pin_depth) * $dbu)}]
      set faults {}
      set count 0
      foreach bterm [$top getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        lassign [box_of $bterm] x0 y0 x1 y1
        set side ""
        if {$x0 == 0} {
          set side west
        } elseif {$y0 == 0} {
          set side south
        } elseif {$x1 <= $notch_x && $x1 >= $notch_x - $reach && $y0 >= $notch_y} {
          set side notch_vertical
        } elseif {$y1 <= $notch_y && $y1 >= $notch_y - $reach && $x0 >= $notch_x} {
          set side notch_horizontal
        }
        if {[regexp {^rec(\d)_} $name -> index]} {
          set want [expr {$index <= 3 ? "notch_vertical" : "notch_horizontal"}]
          if {$index <= 2 && [dict exists $lanes $index]} {
            lassign [box_of [dict get $lanes $index]] lx0 ly0 lx1 ly1
            if {$y0 < $ly0 || $y1 > $ly1} { lappend faults "$name not level with lane $index" }
          }
        } elseif {[string match spec_* $name]} {
          set want west
        } else {
          set want south
        }
        if {$side ne $want} { lappend faults "$name on '$side', not $want" }
        incr count
      }
      result [expr {[llength $faults] == 0 && $count == 1399}] "top pin sides" \
        [expr {[llength $faults] ? "[llength $faults]: [lrange $faults 0 4]" : "$count ports on their edges"}]
    }

    # ROUTING LAYERS
    # The top's signals use M1 to M7 and its pins lie no higher; M8 and M9
    # carry only the supplies.
    check "top routing layers" {
      set faults {}
      foreach range [list $signal_layers $clock_layers] {
        lassign [routing_range $range] low high
        if {$high > 7} { lappend faults "flow routes on $range" }
      }
      foreach bterm [$top getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            if {[metal [[$box getTechLayer] getName]] > 7 && [$bterm getSigType] ni {POWER GROUND}} {
              lappend faults "[$bterm getName] on [[$box getTechLayer] getName]"
            }
          }
        }
      }
      foreach net [$top getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net isSpecial] || [$net getWire] ne "NULL"} {
          set wire [$net getWire]
          if {$wire ne "NULL"} {
            set decoder [odb::dbWireDecoder]
            $decoder begin $wire
            while {[set op [$decoder next]] != 0} {
              set layer [$decoder getLayer]
              if {$layer ne "NULL" && [regexp {^M(\d+)$} [$layer getName] -> number] && $number > 7} {
                lappend faults "[$net getName] on [$layer getName]"
                break
              }
            }
          }
        }
      }
      result [expr {[llength $faults] == 0}] "top routing layers" [expr {[llength $faults] ? [lrange $faults 0 4] : "signals $signal_layers, M8 and M9 for power"}]
    }

    # SCAN
    # Chains 0 to 13 on clk and 14 and 15 on ring_clk, each threading four
    # lane chains of its clock and a share of the top's own flops.
    check "top scan" {
      set chain_clock {}
      for {set chain 0} {$chain < 16} {incr chain} {
        dict set chain_clock $chain [expr {$chain < 14 ? "clk" : "ring_clk"}]
      }
      lassign [check_chains top $top $chain_clock $lane_chains {rst_n ring_rst_n} 4] met block_chains faulty
      set missing [unchained_flops $top $met]
      set expected [expr {8 * [dict size $lane_chains]}]
      result [expr {[llength $missing] == 0 && [dict size $block_chains] == $expected && $faulty == 0}] "top scan" \
        "[dict size $met] flops and [dict size $block_chains] of $expected lane chains in 16 chains, $faulty faulty chains, [llength $missing] flops outside [lrange $missing 0 3]"
    }
  }
}

puts [expr {$failures ? "check_floorplan: $failures checks failed" : "check_floorplan: all checks passed"}]
exit [expr {$failures ? 1 : 0}]
