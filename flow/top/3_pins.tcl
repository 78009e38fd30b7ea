source [file join [file dirname [info script]] top.tcl]

load_top_stage 2_macros
load_geometry
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set lanes [lane_instances]

# The ports of a bus in the order of their bits.
proc bus_bits {bus} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $bus} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {[llength $bits] == 0} {
    utl::error FLW 120 "no port of bus $bus"
  }
  lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}
}

# The track of LAYER nearest to POSITION (um) across its direction.
proc nearest_track {layer position} {
  global block tech dbu
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  expr {(round(($position * $dbu - $origin) / double($step)) * $step + $origin) / double($dbu)}
}

# One pin on an edge at a position along it. The pin reaches PIN_DEPTH into
# the die from EDGE_AT; along a vertical edge it lies on a horizontal layer.
proc place_edge_pin {port side edge_at along} {
  global pin_depth tech dbu
  set layer [expr {$side in {east west} ? "M4" : "M5"}]
  set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
  set along [nearest_track $layer $along]
  switch $side {
    west  { set location [list [expr {$edge_at + $pin_depth / 2}] $along]; set size [list $pin_depth $width] }
    east  { set location [list [expr {$edge_at - $pin_depth / 2}] $along]; set size [list $pin_depth $width] }
    south { set location [list $along [expr {$edge_at + $pin_depth / 2}]]; set size [list $width $pin_depth] }
    north { set location [list $along [expr {$edge_at - $pin_depth / 2}]]; set size [list $width $pin_depth] }
  }
  place_pin -pin_name $port -layer $layer -location $location -pin_size $size
}

# Ports spread evenly over a stretch of an edge, at least two tracks apart.
proc spread_pins {ports side edge_at from to} {
  set spacing [expr {($to - $from) / [llength $ports]}]
  if {$spacing < 0.096} {
    utl::error FLW 121 "[llength $ports] pins do not fit between $from and $to um"
  }
  set index 0
  foreach port $ports {
    place_edge_pin $port $side $edge_at [expr {$from + ($index + 0.5) * $spacing}]
    incr index
  }
}

proc record_ports {lane} {
  concat rec${lane}_valid [bus_bits rec${lane}_data] rec${lane}_ready
}

# Centre of a lane's pin after placement, along y.
proc lane_pin_y {lane pin} {
  global dbu
  set box [[$lane findITerm $pin] getBBox]
  expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}
}

# RECORD INPUTS
# Lanes 0 to 2 take their pins straight across the spine from their own
# record pins, so each bus runs level. Lane 3's bus runs down the spine, and
# its pins take the stretch between the notch corner and lane 2's pins.
set notch_east [expr {$notch_x - $notch_pin_inset}]
foreach index {0 1 2} {
  set lane [dict get $lanes $index]
  foreach port [record_ports $index] {
    regsub "^rec${index}_" $port "rec_" pin
    place_edge_pin $port east $notch_east [lane_pin_y $lane $pin]
  }
}
set lowest_lane2_pin [tcl::mathfunc::min {*}[lmap port [record_ports 2] {
  regsub {^rec2_} $port "rec_" pin
  lane_pin_y [dict get $lanes 2] $pin
}]]
spread_pins [record_ports 3] east $notch_east [expr {$notch_y + 0.5}] [expr {$lowest_lane2_pin - 0.5}]

# Lane 4's bus runs down the spine from the notch corner. Lanes 5 to 7 take
# theirs at the east end of the horizontal edge, above their own record
# pins; the buses to lanes 6 and 7 cross lane 5 on M7.
set notch_south [expr {$notch_y - $notch_pin_inset}]
spread_pins [record_ports 4] north $notch_south [expr {$notch_x + 1.0}] [expr {$notch_x + 31.0}]
set stretch 30.0
set stretch_end [expr {$die_width - $core_margin}]
foreach index {7 6 5} {
  spread_pins [record_ports $index] north $notch_south [expr {$stretch_end - $stretch}] $stretch_end
  set stretch_end [expr {$stretch_end - $stretch}]
}

# SPECTRUM OUTPUT
# The output slice sits on the hub's west side.
set spectrum_ports [concat spec_valid spec_ready [bus_bits spec_data]]
spread_pins $spectrum_ports west 0.0 [expr {[lindex $hub_box 1] + 1.0}] [expr {[lindex $hub_box 3] - 1.0}]

# RING, CLOCKS, RESETS AND SCAN
# They enter at the foot of the spine, which leads up to the hub and between
# the lanes. The clocks take the middle.
set south_ports [concat [bus_bits ring_in] ring_rst_n ring_clk [bus_bits scan_in] clk scan_en rst_n \
  [bus_bits scan_out] [bus_bits ring_out]]
set spine_centre [expr {($west_lane_x + $lane_width + $notch_x) / 2}]
set south_span 40.0
spread_pins $south_ports south 0.0 [expr {$spine_centre - $south_span / 2}] [expr {$spine_centre + $south_span / 2}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 122 "ports without a place: $unplaced"
}

save_stage 3_pins
