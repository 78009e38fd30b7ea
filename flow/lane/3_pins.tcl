source [file join [file dirname [info script]] .. common flow.tcl]

load_stage 2_macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# The ports of a bus in the order of their bits.
proc bus_bits {bus} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $bus} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {[llength $bits] == 0} {
    utl::error FLW 20 "no port of bus $bus"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Places ports side by side along one edge, from START at PITCH microns.
# Each pin is then moved onto the nearest track.
utl::suppress_message PPL 70
proc place_row {ports edge start pitch} {
  global die_width die_height
  set layer [expr {$edge in {east west} ? "M4" : "M5"}]
  set position $start
  foreach port $ports {
    switch $edge {
      east  { set location [list $die_width $position] }
      west  { set location [list 0 $position] }
      north { set location [list $position $die_height] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# RECORDS
# Records enter at the east end, centred on the edge, ten M4 tracks apart.
set record_ports [concat rec_ready rec_valid [bus_bits rec_data]]
set pitch 0.48
place_row $record_ports east [expr {($die_height - $pitch * ([llength $record_ports] - 1)) / 2}] $pitch

# SPECTRA
# Spectra leave on the north edge near the west end, over the SRAM columns
# and their channel, seven M5 tracks apart.
set spectrum_ports [concat [bus_bits spec_data] spec_valid spec_ready]
place_row $spectrum_ports north 8.0 0.336

# CLOCKS, RESETS AND SCAN
# Clocks enter in the middle of the south edge, where the clock trees are
# shortest, with the resets and scan ports east of them.
set middle [expr {$die_width / 2}]
place_row {clk ring_clk} south $middle 1.92
place_row {rst_n ring_rst_n scan_en} south [expr {$middle + 4.8}] 0.96
place_row [concat [bus_bits scan_in] [bus_bits scan_out]] south [expr {$middle + 8.16}] 0.48

# RING
# The ring passes lane after lane in a column of lanes, so ring_out on the
# south edge lies under ring_in on the north edge: the next lane's ring_in
# then faces it across the channel.
set ring_start [expr {$middle + 19.2}]
place_row [bus_bits ring_in] north $ring_start 0.48
place_row [bus_bits ring_out] south $ring_start 0.48

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 21 "ports without a place: $unplaced"
}

save_stage 3_pins
