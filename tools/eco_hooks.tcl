# Options and commands of laypnr's own that the kit update's ECO stages
# use, behind neutral names.

# Estimates foretell the extraction by these rules.
proc estimate_by_rules {rules} {
  set_extraction_rules_file $rules
}

# Repair moves cells that it does not change, and the clock tree, unless
# told not to.
proc keep_other_cells {} {
  return -skip_cell_moves
}

# Setup repair that changes the cells of failing paths alone.
proc failing_paths_only {} {
  return -few_cells
}

# Markers that the router leaves on a routed design are mended in place.
proc mend_route_markers {} {
  return [finish_route]
}

proc report_route_markers {file} {
  detailed_route -check_only -output_drc $file
}

# Setup and hold repaired on the routed design: extraction by the given
# rules, repair, routing of what changed, extraction again; a round that
# makes timing worse is taken back.
# With limits 0, slew and load limits are left to the repairs before.
proc repair_on_routed_wires {setup_margin hold_margin rules {limits 1}} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] {*}[expr {$limits ? "" : "-skip_design"}]
}
