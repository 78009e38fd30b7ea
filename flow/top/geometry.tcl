# LANE SLOTS
set west_lane_x [snap_up $edge_margin $lane_x_grid]
set notch_x [snap_down [expr {$west_lane_x + $lane_width + $spine_width}] $lane_x_grid]
set east_lane_x $notch_x
set die_width [snap_up [expr {$east_lane_x + $lane_width + $edge_margin}] $lane_x_grid]

set slot_step [snap_up [expr {$lane_height + $lane_channel}] $lane_y_grid]
set lane_y(7) [snap_up $edge_margin $lane_y_grid]
set lane_y(6) [expr {$lane_y(7) + $slot_step}]
set lane_y(5) [expr {$lane_y(6) + $slot_step}]
set lane_y(4) $lane_y(7)
set lane_y(3) $lane_y(6)
set notch_y [snap_up [expr {$lane_y(5) + $lane_height + $notch_strip}] $lane_y_grid]
set lane_y(2) [snap_up [expr {$notch_y + $corner_gap}] $lane_y_grid]
set lane_y(1) [expr {$lane_y(2) + $slot_step}]
set lane_y(0) [expr {$lane_y(1) + $slot_step}]
set die_height [snap_up [expr {$lane_y(0) + $lane_height + $edge_margin}] $lane_y_grid]
foreach index {0 1 2 3 4} { set lane_x($index) $west_lane_x }
foreach index {5 6 7} { set lane_x($index) $east_lane_x }

# HUB
# Merge tree, output slice, ring node and reset synchronizers, in the
# southwest quarter's north third next to the notch corner.
set hub_box [list $west_lane_x [expr {$lane_y(3) + $lane_height}] $notch_x $lane_y(2)]

# OUTLINE
set die_polygon [list \
  0 0  $die_width 0  $die_width $notch_y  $notch_x $notch_y  $notch_x $die_height  0 $die_height]
set core_polygon [list \
  $core_margin $core_margin \
  [expr {$die_width - $core_margin}] $core_margin \
  [expr {$die_width - $core_margin}] [expr {$notch_y - $core_margin}] \
  [expr {$notch_x - $core_margin}] [expr {$notch_y - $core_margin}] \
  [expr {$notch_x - $core_margin}] [expr {$die_height - $core_margin}] \
  $core_margin [expr {$die_height - $core_margin}]]
set l_area [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]
