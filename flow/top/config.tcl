# FLOORPLAN
# Lanes sit on a grid of 0.432 um in x (sites and M5 tracks) and 2.16 um in y
# (row pairs and M4 tracks), the grid that the lane's own outline keeps, so
# its pins stay on the top's tracks in every orientation.
set lane_x_grid 0.432
set lane_y_grid 2.16
set core_margin 1.08              ;# die edge to the first row
set edge_margin 5.4               ;# die edge to a lane, at least
set lane_channel 10.0             ;# between lanes stacked in one quarter, at least
set spine_width 12.0              ;# north-south channel along the notch's vertical edge, at most
set notch_strip 10.0              ;# row band under the notch's horizontal edge, at least
set corner_gap 3.0                ;# notch corner to lane 2, room for lane 3's record pins
set channel_limit 12.0            ;# widest channel allowed between two lanes

# MACROS
set lane_halo 1.08
set lane_orientations {0 MX 1 MX 2 MX 3 R0 4 R0 5 R0 6 R0 7 R0}
set allowed_orientations {R0 MX MY}

# PINS
set pin_depth 0.30
# The router marks a pin that touches an inner edge of a polygon die, so pins
# on the notch's edges stand this far inside it.
set notch_pin_inset 0.10

# POWER GRID
# Below M7 the top repeats the lane's rails and straps.
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 2.0}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 2.16 pitch 6.48 offset 1.0}
set m8_strap {width 2.0 spacing 2.0 pitch 8.0 offset 1.0}
set bump_pitch 50.0
set bump_width 16.0
set bump_offset 15.0              ;# first VDD bump centre from the die's lower left corner
# Each bump column gets a group of M9 straps in place of one wide strap:
# the kit's M9 is at most 2 um wide (M9.W.5), and 1.1 um gaps keep its
# 1 um spacing between wide edges (M9.S.8).
set m9_strap_width 1.6
set m9_strap_count 6
set m9_strap_pitch 2.7

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# PLACEMENT
set place_density 0.55
set tap_distance 25

# SCAN
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set core_chains 14                ;# top chains 0 to 13 on clk
set ring_chains 2                 ;# top chains 14 and 15 on ring_clk
set lane_core_chains 7            ;# lane chains 0 to 6 on clk, chain 7 on ring_clk
set lane_chains_per_chain 4
set scan_lane_order {0 1 2 3 4 7 6 5}
# A synchronizer's stages by name: the synchronizer, then the stage index.
set synchronizer_stage {^(.*sync[^.]*)\.stage\\?\[(\d+)\\?\]}

# CLOCK TREE
# The tree is built at SS, and a clock slew of 45 ps there leaves the
# typical corner well inside its 60 ps limit.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_slew 45
set clock_max_skew 25             ;# ps, inside the 30 ps that a port register may stand from the mean

# TREE REPAIR
set hold_margin 5                 ;# ps at FF, for the extraction still to come
