source [file join [file dirname [info script]] .. .. common flow.tcl]
source [file join [file dirname [info script]] .. eco.tcl]

# The ECO's stages load a database as the frozen lane's stages do, and then
# take the updated layer RC and the allowed cells.
proc load_eco_corners {odb} {
  define_corners ss ff
  foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner ff $lib
  }
  read_db $odb
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  use_updated_rc
  use_allowed_cells
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_global_routing_layer_adjustment M2-M6 0.25
}

proc report_slack {label} {
  foreach corner {ss ff} {
    foreach side {max min} {
      utl::info ECO 20 "$label: worst $side slack at $corner [format %.1f [worst_slack -$side -corner $corner]] ps"
    }
  }
}
