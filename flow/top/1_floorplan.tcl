source [file join [file dirname [info script]] top.tcl]

read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints

# OUTLINE
# The die is the L itself: a polygon whose bounding box loses its northeast
# quarter to the module-link PHY, so no row, strap or wire can enter the notch.
load_geometry
initialize_floorplan -site $::env(PLACE_SITE) -die_area $die_polygon -core_area $core_polygon
source $::env(MAKE_TRACKS)

utl::info FLW 110 [format "lane %.3f x %.3f um; bounding box %.3f x %.3f um; notch corner (%.3f, %.3f); L area %.0f um2" \
  $lane_width $lane_height $die_width $die_height $notch_x $notch_y $l_area]
save_stage 1_floorplan
