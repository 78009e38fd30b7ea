# SLOW AND FAST CORNERS
# From the clock tree on, the lane is timed and repaired at SS and FF
# together, because hold binds at FF. The SRAM has one view, which serves
# both corners.
proc load_corners {stage} {
  define_corners ss ff
  foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner ff $lib
  }
  read_db [stage_file $stage odb]
  read_constraints
}
