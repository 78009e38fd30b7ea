source [file join [file dirname [info script]] top.tcl]

load_top_stage 3_pins
load_geometry

# NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# TOP GRID
# The top's own rows get the lane's M1 and M2 rails and M5 and M6 straps,
# which the lanes' obstructions cut. M7, M8 and M9 straps run over the
# whole L.
define_pdn_grid -name top -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8} {
  set strap [set [string tolower $layer]_strap]
  add_pdn_stripe -grid top -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_boundary
}

# M9 straps lie under the bump columns in groups of one net, VDD and VSS
# groups by turns, so each bump feeds the group under it. One stripe command
# a net lays a whole group (pdngen kept only every other strap when each
# strap of a group had a command of its own). The offset counts from the
# core's corner to the group's first strap's centre.
set m9_group_offsets {}
for {set index 0} {$index < $m9_strap_count} {incr index} {
  lappend m9_group_offsets [expr {($index - ($m9_strap_count - 1) / 2.0) * $m9_strap_pitch}]
}
foreach net {VDD VSS} shift {0.0 0.5} {
  add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -nets [lrepeat $m9_strap_count $net] \
    -spacing [expr {$m9_strap_pitch - $m9_strap_width}] -pitch $bump_pitch \
    -offset [expr {$bump_offset + $shift * $bump_pitch + [lindex $m9_group_offsets 0] - $core_margin}] \
    -extend_to_boundary
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default cut arrays break the kit's V6 spacing (45 nm) and its
# wide-metal rule on V8, so both connections get an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# LANE GRID
# Each lane's M6 supply straps take vias from the top's M7 straps above.
define_pdn_grid -name lane -macro -cells spb_lane -halo $lane_halo
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
check_supplies {VDD VSS}

# BUMPS
# One VDD and one VSS bump every 50 um each way, VSS shifted half a pitch on
# both axes. Each bump that lies wholly in the L feeds the M9 strap under it
# at four points along each strap of its group; the list is the sign-off's
# power sources.
#
# The M9 straps stop short of the notch's edge, so a bump beside it can
# overhang its strap's end, and a point off the strap is dropped.
proc strap_boxes {net} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc on_strap {boxes x y} {
  global dbu
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      return 1
    }
  }
  return 0
}

set half [expr {$bump_width / 2}]
set sources {}
foreach net {VDD VSS} shift {0.0 0.5} {
  set boxes [strap_boxes $net]
  set points {}
  for {set x [expr {$bump_offset + $shift * $bump_pitch}]} {$x + $half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$bump_offset + $shift * $bump_pitch}]} {$y + $half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      if {$x + $half > $notch_x && $y + $half > $notch_y} continue
      foreach along {-6 -2 2 6} {
        foreach across $m9_group_offsets {
          set point_x [expr {$x + $across}]
          set point_y [expr {$y + $along}]
          if {[on_strap $boxes $point_x $point_y]} {
            lappend points [format {["M9", %.3f, %.3f]} $point_x $point_y]
          }
        }
      }
    }
  }
  lappend sources "sources.$net = \[[join $points {, }]\]"
}
set channel [open [report_file power_sources.toml] w]
puts $channel "# Written by flow/top/4_grid.tcl from the bump pattern; do not edit."
puts $channel "\[power\]"
puts $channel [join $sources "\n"]
close $channel

save_stage 4_grid
