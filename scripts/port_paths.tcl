source [file join [file dirname [info script]] .. flow top top.tcl]

set database $::env(PORT_DATABASE)
set corner $::env(PORT_CORNER)
set count $::env(PORT_PATH_COUNT)
set out $::env(PORT_OUT)
if {![file exists $database]} {
  utl::error FLW 400 "no database $database"
}

# ONE CORNER
switch $corner {
  ss { set libs [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  ff { set libs [concat $::env(FAST_LIB_FILES) $::env(FAST_ADDITIONAL_LIBS)] }
  default { utl::error FLW 401 "corner '$corner' is neither ss nor ff" }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# The extracted SPEF beside a routed database, else the global routes, else
# the placement. The SDC is read after them, because the budget reference
# is chosen from the clock arrivals that they give.
set spef [file rootname $database].spef
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} elseif {![catch {estimate_parasitics -global_routing}]} {
  set parasitics "global routes"
} else {
  estimate_wires
  estimate_parasitics -placement
  set parasitics "placement"
}

# The sign-off view of the functional mode: scan_en held at 0, trees
# propagated, budgets counted from the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# BUDGET REFERENCE
# Before the tree the clock pin drives the registers itself, and propagated
# arrivals along that one net would mean nothing.
set clock_loads [llength [[[$block findBTerm clk] getNet] getITerms]]
if {$clock_loads > 8} {
  utl::error FLW 402 "clk drives $clock_loads pins straight from its port, so [file tail $database] has no clock tree"
}
set mean [mean_clock_arrival clk]
set reference_pin [lindex [at_mean_arrival clk] end]

proc clock_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

set reference_arrival [clock_arrival $reference_pin]

# GEOMETRY
proc centre {box} {
  global dbu
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc short_master {name} {
  regsub {_ASAP7_75t_L$} $name "" name
  regsub {_ASAP7_75t_SL$} $name "_SL" name
  return $name
}

# Wire length of a net by layer (um), from its routed wire or else from its
# global route guides, where each guide counts its longer side.
proc net_layers {net} {
  global dbu
  set lengths {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set last {}
      } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        set layer [[$decoder getLayer] getName]
        if {[llength $last] == 2} {
          dict incr lengths $layer [manhattan $point $last]
        }
        set last $point
      }
    }
    return [dict map {layer length} $lengths {expr {$length / double($dbu)}}]
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
  }
  dict map {layer length} $lengths {expr {$length / double($dbu)}}
}

# The database net on a pin of the timer.
proc db_net {pin} {
  global block
  if {[get_property $pin is_port]} {
    set term [$block findBTerm [get_full_name $pin]]
  } else {
    set term [sta::sta_to_db_pin $pin]
  }
  if {$term eq "NULL" || $term eq ""} {
    utl::error FLW 403 "pin [get_full_name $pin] of a port path is not in the database"
  }
  $term getNet
}

# PATH
# One path between a record port and a register of the lane's record
# slices, as a dict. The clock cost is what the two clock arrivals take from
# the slack: the late one against the early one, as the check reads them.
proc describe_path {path side} {
  global block reference_pin reference_arrival
  set points [get_property $path points]
  set start [get_property [lindex $points 0] pin]
  set end [get_property [lindex $points end] pin]
  set data_delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  if {[get_property $start is_port]} {
    set port $start
    set register_pin [get_property $path endpoint_clock_pin]
    set late_pin [expr {$side eq "max" ? $reference_pin : $register_pin}]
  } else {
    set port $end
    set register_pin $start
    set late_pin [expr {$side eq "max" ? $register_pin : $reference_pin}]
  }
  set early_pin [expr {$late_pin eq $reference_pin ? $register_pin : $reference_pin}]
  set clock_cost [expr {[get_property $late_pin arrival_max_rise] - [get_property $early_pin arrival_min_rise]}]
  set register [get_property $register_pin instance]
  set register_name [get_full_name $register]
  set port_name [get_full_name $port]

  set port_point [centre [[$block findBTerm $port_name] getBBox]]
  set register_point [centre [[sta::sta_to_db_inst $register] getBBox]]

  # Cells between the port and the register, with the hold buffers that
  # hold repair put in (named hold*) and their delay on this path.
  set nets {}
  set cells {}
  set hold_buffers 0
  set hold_delay 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin is_register_clock]} {
      set previous $point
      continue
    }
    set net [db_net $pin]
    if {$net ne "NULL"} {
      lappend nets $net
    }
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set inst [get_property $pin instance]
      if {[get_full_name $inst] ne $register_name} {
        set db_inst [sta::sta_to_db_inst $inst]
        lappend cells [short_master [[$db_inst getMaster] getName]]
        if {[string match hold* [$db_inst getName]]} {
          incr hold_buffers
          set hold_delay [expr {$hold_delay + [get_property $point arrival] - [get_property $previous arrival]}]
        }
      }
    }
    set previous $point
  }
  set layers {}
  foreach net [lsort -unique $nets] {
    dict for {layer length} [net_layers $net] {
      dict set layers $layer [expr {[dict exists $layers $layer] ? [dict get $layers $layer] + $length : $length}]
    }
  }

  dict create \
    slack [get_property $path slack] \
    port $port_name \
    register $register_name \
    distance [manhattan $port_point $register_point] \
    layers [lsort -stride 2 -index 0 $layers] \
    cells $cells \
    buffers [llength [lsearch -all -regexp $cells {^(BUF|HB)}]] \
    hold_buffers $hold_buffers \
    hold_delay $hold_delay \
    clock [expr {[clock_arrival $register_pin] - $reference_arrival}] \
    clock_cost $clock_cost \
    data_delay $data_delay
}

proc format_layers {layers} {
  set words {}
  dict for {layer length} $layers {
    lappend words [format "%s %.0f" $layer $length]
  }
  join $words ", "
}

proc format_cells {cells} {
  set counts {}
  foreach cell $cells {
    dict incr counts $cell
  }
  set words {}
  dict for {cell number} $counts {
    lappend words [expr {$number > 1 ? "$number $cell" : $cell}]
  }
  join $words ", "
}

proc short_register {name} {
  regsub {^gen_record\[(\d)\]\.} $name "" name
  regsub {\$_DFF.*$} $name "" name
  regsub {u_buffer\.(gen_group\[0\]\.)?} $name "" name
  return $name
}

# PIN SLICE SPREAD
# Bounding box and centroid of a slice's flops, and the centroid's
# distance from that of the lane's record pins.
proc slice_spread {lane slice} {
  global block
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match "gen_record?$lane?.$slice.*" [string map {\\ {}} [$inst getName]]]} continue
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    lassign [centre [$inst getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    utl::error FLW 404 "no flop of gen_record\[$lane\].$slice"
  }
  set pin_xs {}
  set pin_ys {}
  foreach bterm [$block getBTerms] {
    if {![string match "rec${lane}_*" [$bterm getName]]} continue
    lassign [centre [$bterm getBBox]] x y
    lappend pin_xs $x
    lappend pin_ys $y
  }
  set centroid [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set pins [list [expr {[tcl::mathop::+ {*}$pin_xs] / [llength $pin_xs]}] [expr {[tcl::mathop::+ {*}$pin_ys] / [llength $pin_ys]}]]
  list [llength $xs] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] \
    {*}$centroid {*}$pins [manhattan $centroid $pins]
}

# REPORT
file mkdir [file dirname $out]
set channel [open $out w]
puts $channel "Record port paths of [file tail $database] at [string toupper $corner], parasitics from $parasitics."
puts $channel [format "Budget reference: mean clk arrival %.1f ps, reference register %s at %.1f ps (early %.1f, late %.1f)." \
  $mean [get_full_name $reference_pin] $reference_arrival \
  [get_property $reference_pin arrival_min_rise] [get_property $reference_pin arrival_max_rise]]
puts $channel "Distance is from the port's pin to the register, in um."
puts $channel "Buffers counts every buffer on the path, hold those that hold repair put in, with their delay on the path."
puts $channel "Clock is the register's clock arrival less the reference's, each midway between early and late."
puts $channel "Clock cost is the late arrival less the early one, as the check takes them (reference and register)."
puts $channel "Data is the delay from the port to the register's D pin, or from the register's clock pin to the port."

set header [format "%-6s %7s %-14s %-28s %6s %4s %4s %6s %7s %6s %6s  %-28s %s" \
  "" "slack" "port" "register" "dist" "buf" "hold" "(ps)" "clock" "cost" "data" "wire by layer (um)" "cells"]
proc format_row {label row} {
  format "%-6s %7.1f %-14s %-28s %6.1f %4d %4d %6.1f %7.1f %6.1f %6.1f  %-28s %s" \
    $label [dict get $row slack] [dict get $row port] [short_register [dict get $row register]] \
    [dict get $row distance] [dict get $row buffers] [dict get $row hold_buffers] [dict get $row hold_delay] \
    [dict get $row clock] [dict get $row clock_cost] [dict get $row data_delay] \
    [format_layers [dict get $row layers]] [format_cells [dict get $row cells]]
}

set summary {}
dict for {lane inst} [lane_instances] {
  set inputs [get_ports [list rec${lane}_valid rec${lane}_data\[*\]]]
  set ready [get_ports rec${lane}_ready]
  puts $channel ""
  puts $channel "LANE $lane"
  puts $channel ""
  puts $channel $header
  foreach {side label} {max setup min hold} {
    set paths [concat \
      [find_timing_paths -from $inputs -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] \
      [find_timing_paths -to $ready -path_delay $side -group_path_count 1 -sort_by_slack]]
    if {[llength $paths] < 2} {
      utl::error FLW 405 "lane $lane has no timed $label path on its record ports"
    }
    foreach path $paths {
      set row [describe_path $path $side]
      puts $channel [format_row $label $row]
      set label ""
      if {![dict exists $summary $lane $side] || [dict get $row slack] < [dict get $summary $lane $side slack]} {
        dict set summary $lane $side $row
      }
    }
  }
  puts $channel ""
  puts $channel [format "%-11s %5s %31s %17s %17s %9s" "slice" "flops" "bounding box (um)" "centroid (um)" "record pins (um)" "gap (um)"]
  foreach slice {u_pin_slice u_lane_slice} {
    lassign [slice_spread $lane $slice] flops x0 y0 x1 y1 cx cy px py gap
    puts $channel [format "%-11s %5d %7.1f %7.1f %7.1f %7.1f %8.1f %8.1f %8.1f %8.1f %9.1f" \
      [string range $slice 2 end] $flops $x0 $y0 $x1 $y1 $cx $cy $px $py $gap]
  }
}

# SUMMARY
puts $channel ""
puts $channel "SUMMARY, worst path of each lane and check"
puts $channel [format "%-5s %-6s %7s %-14s %6s %4s %4s %6s %7s %6s %6s" \
  "lane" "check" "slack" "port" "dist" "buf" "hold" "(ps)" "clock" "cost" "data"]
dict for {lane checks} $summary {
  foreach {side label} {max setup min hold} {
    set row [dict get $checks $side]
    puts $channel [format "%-5s %-6s %7.1f %-14s %6.1f %4d %4d %6.1f %7.1f %6.1f %6.1f" $lane $label \
      [dict get $row slack] [dict get $row port] [dict get $row distance] [dict get $row buffers] \
      [dict get $row hold_buffers] [dict get $row hold_delay] [dict get $row clock] [dict get $row clock_cost] \
      [dict get $row data_delay]]
  }
}
close $channel
puts "wrote $out"
