source [file join [file dirname [info script]] top.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_top_corners 11_tree_repair
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# LANE RECORD PINS
# A lane's record pins lie on M4 at its east edge, where the lane's
# abstract blocks M2 to M6. Over the lane the global route may still drop a
# bus from M7 onto a pin a gcell inside the edge, over an M4 edge of no
# capacity. M7 is closed to the global route for the last 1.5 um inside
# each lane's east edge along its record pins (RECORD_PIN_STRIP_UM), so
# that the buses come down outside the lane.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set record_pin_strip [expr {[info exists ::env(RECORD_PIN_STRIP_UM)] ? $::env(RECORD_PIN_STRIP_UM) : 1.5}]
dict for {index lane} [lane_instances] {
  set pins [lmap iterm [$lane getITerms] {
    expr {[string match rec_* [[$iterm getMTerm] getName]] ? $iterm : [continue]}
  }]
  set low inf
  set high -inf
  foreach iterm $pins {
    set box [$iterm getBBox]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
  set east [[$lane getBBox] xMax]
  set_global_routing_region_adjustment [list [expr {($east - $record_pin_strip * $dbu) / $dbu}] [expr {$low / $dbu - 0.5}] \
    [expr {$east / double($dbu)}] [expr {$high / $dbu + 0.5}]] -layer M7 -adjustment 1.0
}

# GLOBAL ROUTE
set congestion [report_file congestion.rpt]
global_route -congestion_report_file $congestion -verbose

# REPAIR ON GLOBAL ROUTES
# Electrical limits were repaired on the placement. Repeated here, the
# repair buffers every net that passes over a lane for a sharper edge, which
# no limit asks for, and its 10,000 buffers overflow the channels. Setup
# repair keeps the hold buffers, which it would else take out as area, and
# aims above zero because detailed routing took up to 8 ps of setup.
set route_setup_margin 15
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -skip_buffer_removal -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -skip_buffer_removal -setup_margin $route_setup_margin
detailed_placement
global_route -end_incremental

# The incremental route can take the record buses round the new cells, and
# took 38 ps from the worst of them once, so setup is repaired again on the
# routes as they stand.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -skip_buffer_removal -setup_margin $route_setup_margin
detailed_placement
global_route -end_incremental

# RECORD INPUT HOLD BUFFERS
# The tree stage pads the record inputs for hold on the placement. On the
# long buses to lanes 3, 4, 6 and 7 the setup buffers and detours of the
# global routes then give that delay themselves, and the worst record path
# kept two HB4xp67 (174 ps at SS) with 69 ps of hold left at FF. A hold
# buffer between a record pin and its pin slice is taken out, the slowest
# first, where the path through it is short of record_setup_target and
# keeps twice the hold margin at both corners without it. The estimate
# misses the wire of the joined net, and with one margin FF hold fell to
# 4.2 ps.
set record_setup_target 60
set record_hold_keep [expr {2 * $hold_margin}]

# Hold buffers, which hold repair names hold*, in the cones from PORTS to
# the first registers.
proc hold_buffers_after {ports} {
  set block [ord::get_db_block]
  set found {}
  foreach port $ports {
    set nets [list [[$block findBTerm [get_full_name $port]] getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} continue
        if {[string match hold* [$inst getName]]} {
          dict set found [$inst getName] 1
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  dict keys $found
}

# Hold slack at a corner through a buffer once the buffer is gone.
proc hold_without {input output corner} {
  set paths [find_timing_paths -through $output -path_delay min -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return inf
  }
  set arrivals {}
  foreach point [get_property [lindex $paths 0] points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  set delay [expr {[dict get $arrivals [get_full_name $output]] - [dict get $arrivals [get_full_name $input]]}]
  expr {[get_property [lindex $paths 0] slack] - $delay}
}

estimate_parasitics -global_routing
global_route -start_incremental
set candidates {}
foreach name [hold_buffers_after [get_ports {rec*_valid rec*_data[*]}]] {
  set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  if {[get_property $output slack_max] < $record_setup_target} {
    lappend candidates [list $name $input $output [expr {[get_property $output arrival_max] - [get_property $input arrival_max]}]]
  }
}
set removed 0
foreach candidate [lsort -real -decreasing -index 3 $candidates] {
  lassign $candidate name input output
  if {[hold_without $input $output ss] >= $record_hold_keep && [hold_without $input $output ff] >= $record_hold_keep} {
    remove_buffers [get_cells $name]
    incr removed
  }
}
utl::info FLW 155 "$removed of [llength $candidates] hold buffers on record inputs short of setup taken out"
repair_timing -setup -skip_buffer_removal -setup_margin $route_setup_margin
detailed_placement
start_congestion_report $congestion
global_route -end_incremental

# ANTENNAS
repair_antennas
check_antennas -report_file [report_file antenna_global_route.txt]
check_no_overflow $congestion

check_placement -verbose
global_connect
save_stage 12_global_route

# REPORTS
estimate_parasitics -global_routing
report_corners [report_file global_route.txt]
report_tns >> [report_file global_route.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file global_route_electrical.txt]
