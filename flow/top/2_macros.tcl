source [file join [file dirname [info script]] top.tcl]

load_top_stage 1_floorplan
load_geometry

# LANES
# Northwest arm: lanes 0 to 2 from north to south, east ends toward the
# notch's vertical edge, mirrored north to south so that their spectra
# leave on the south edge toward the hub. Southwest quarter: the hub, then
# lanes 3 and 4. Southeast arm: lanes 5 to 7 from north to south. Every
# lane has its SRAM end west, so spectra leave toward the hub.
#
# A lane is a whole number of M4 tracks high and its pins lie on its own
# tracks, so mirrored north to south its M4 pins would fall half a track
# off the top's. Mirrored lanes therefore stand half an M4 pitch lower.
set m4_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_pitch [expr {[lindex [$m4_grid getGridPatternY 0] 2] / double($dbu)}]
dict for {index inst} [lane_instances] {
  set orientation [dict get $lane_orientations $index]
  set y $lane_y($index)
  if {$orientation eq "MX"} {
    set y [expr {$y - $m4_pitch / 2}]
  }
  place_macro -macro_name [$inst getName] -location [list $lane_x($index) $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
check_macros $allowed_orientations

# CHANNELS
# Facing lanes stand no further apart than the channel limit.
set lanes [lane_instances]
proc report_channel {first second gap} {
  global channel_limit
  if {$gap <= 0 || $gap > $channel_limit} {
    utl::error FLW 112 [format "lanes %d and %d stand %.3f um apart" $first $second $gap]
  }
  utl::info FLW 111 [format "channel between lanes %d and %d: %.3f um" $first $second $gap]
}
foreach {upper lower} {0 1 1 2 3 4 5 6 6 7} {
  report_channel $upper $lower [expr {([[[dict get $lanes $upper] getBBox] yMin] - [[[dict get $lanes $lower] getBBox] yMax]) / double($dbu)}]
}
foreach {west east} {3 6 4 7} {
  report_channel $west $east [expr {([[[dict get $lanes $east] getBBox] xMin] - [[[dict get $lanes $west] getBBox] xMax]) / double($dbu)}]
}

# ROWS AND TAPS
tapcell -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $lane_halo \
  -halo_width_y $lane_halo

save_stage 2_macros
