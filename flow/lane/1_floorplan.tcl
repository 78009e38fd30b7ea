source [file join [file dirname [info script]] .. common flow.tcl]

read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints

# OUTLINE
# The four SRAMs stand in two columns of two that fill the core's height,
# each 156 rows (42.12 um) tall, so the die is 312 rows and two 1.08 um
# margins high (86.4 um). At 32 multiplier columns the cells of synthesis
# cover 4,011 um2 by their LEF outlines (the kit's Liberty areas are about
# twice as large), and the swap to scan flops brings them to 4,480 um2.
# With 2,809 um2 of SRAMs that is 7,289 um2, which takes 63% of a core
# 137.4 um wide. Width is a multiple of 0.432 um (sites and M5 tracks) and
# height of 2.16 um (row pairs and M4 tracks), so that copies at the top
# stay on their grids.
set die_width 139.536
set die_height 86.4
set margin 1.08
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)

utilization
save_stage 1_floorplan
