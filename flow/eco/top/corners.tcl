source [file join [file dirname [info script]] .. .. top top.tcl]
source [file join [file dirname [info script]] .. .. top corners.tcl]
source [file join [file dirname [info script]] .. eco.tcl]

# The ECO's stages load a database as the frozen top's stages do, with the
# ECO'd lane's views, and then take the updated layer RC and the allowed
# cells.
proc load_eco_top_corners {odb} {
  define_corners ss ff
  foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_ADDITIONAL_LIBS)] {
    read_liberty -corner ff $lib
  }
  read_db $odb
  set ::clock_tree_built 1
  read_tree_constraints
  set_propagated_clock [all_clocks]
  use_updated_rc
  estimate_wires
  time_scan_enable
  use_allowed_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# As in the frozen top's global route: M7 is closed to the global route for
# the last 1.5 um inside each lane's east edge along its record pins.
proc close_record_pin_strips {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  dict for {index lane} [lane_instances] {
    set low inf
    set high -inf
    foreach iterm [$lane getITerms] {
      if {[string match rec_* [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        set low [expr {min($low, [$box yMin])}]
        set high [expr {max($high, [$box yMax])}]
      }
    }
    set east [[$lane getBBox] xMax]
    set_global_routing_region_adjustment [list [expr {($east - 1.5 * $dbu) / $dbu}] [expr {$low / $dbu - 0.5}] \
      [expr {$east / double($dbu)}] [expr {$high / $dbu + 0.5}]] -layer M7 -adjustment 1.0
  }
}

proc report_slack {label} {
  foreach corner {ss ff} {
    foreach side {max min} {
      utl::info ECO 20 "$label: worst $side slack at $corner [format %.1f [worst_slack -$side -corner $corner]] ps"
    }
  }
}
