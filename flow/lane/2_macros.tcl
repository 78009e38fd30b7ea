source [file join [file dirname [info script]] .. common flow.tcl]

load_stage 1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# SPECTRUM SRAMS
# Bank b (cluster address bit 8) holds bins 0 to 3 in one SRAM and bins 4
# to 7 in the other. The low halves form the west column with their pins
# turned east (MY), the high halves the east column with their pins facing
# west, so both pin edges face the 14 um channel that holds the
# accumulator. Bank 0 is the lower SRAM of each column.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend rams [$inst getName]
  }
}
if {[llength $rams] != 4} {
  utl::error FLW 10 "expected four fakeram_256x64 instances, found [llength $rams]"
}

set site_width 0.054
set row_height 0.27
set ram_width 16.72
set channel 14.0
set bank_pitch [expr {156 * $row_height}]
set east_column [expr {ceil(($core_left + $ram_width + $channel) / $site_width) * $site_width}]

foreach name $rams {
  if {![regexp {bank\D*(\d)} $name -> bank] || ![regexp {(?:half|bins|part)\D*(\d)} $name -> half]} {
    utl::error FLW 11 "$name names no bank and half"
  }
  set y [expr {$core_bottom + $bank * $bank_pitch}]
  if {$half == 0} {
    place_macro -macro_name $name -location [list $core_left $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list $east_column $y] -orientation R0
  }
}
check_macros {R0 MY}

# ROWS AND TAPS
# Rows keep 1 um from the SRAMs, so that the M4 pins are reached without
# cells under the first tracks.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 1.0 \
  -halo_width_y 1.0

utilization
save_stage 2_macros
