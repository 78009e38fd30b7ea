# SESSION
proc read_libraries {} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_timing_libraries
}

proc read_timing_libraries {} {
  foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
}

proc stage_file {stage suffix} {
  return [file join $::env(RESULTS_DIR) $stage.$suffix]
}

proc load_stage {stage} {
  read_timing_libraries
  read_db [stage_file $stage odb]
  read_constraints
}

proc save_stage {stage args} {
  write_db [stage_file $stage odb]
  if {"def" in $args} {
    write_def [stage_file $stage def]
  }
  if {"netlist" in $args} {
    write_verilog [stage_file $stage v]
  }
}

# The extraction rules: those that EXTRACTION_RULES names where it is set,
# else the installed kit's.
proc extraction_rules {} {
  if {[info exists ::env(EXTRACTION_RULES)] && $::env(EXTRACTION_RULES) ne ""} {
    return $::env(EXTRACTION_RULES)
  }
  return [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
}

proc report_file {name} {
  file mkdir $::env(REPORTS_DIR)
  return [file join $::env(REPORTS_DIR) $name]
}

# CONSTRAINTS
# A query in the SDC that finds nothing is only a warning in the timer,
# so every warning while the file is read stops the flow.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set log [utl::teeStringEnd]
  set warnings [lsearch -all -inline -regexp [split $log "\n"] {WARNING|Warning}]
  if {[llength $warnings] > 0} {
    utl::error FLW 1 "$::env(SDC_FILE) names what does not exist:\n[join $warnings \n]"
  }

  # The flow keeps scan_en free of its mode value, so that the scan paths
  # and the scan_en tree are timed and repaired with the functional paths.
  foreach port $::env(SCAN_ENABLE_PORTS) {
    unset_case_analysis [get_ports $port]
  }

  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::env(LAYER_RC)]} {
    source $::env(LAYER_RC)
  }
}

proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops]} {
    utl::error FLW 2 "the constraints leave endpoints, inputs or outputs untimed"
  }
}

# MACROS
# Each macro lies in the core, on the manufacturing grid, in an allowed
# orientation, and clear of every other macro.
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
      lappend faults "$name is not placed"
    }
    if {[$inst getOrient] ni $orientations} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    foreach other [lrange $macros [expr {$i + 1}] end] {
      set b [$other getBBox]
      if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
        lappend faults "[[lindex $macros $i] getName] overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    utl::error FLW 3 "illegal macros:\n[join $faults \n]"
  }
  utl::info FLW 4 "[llength $macros] macros are legal"
}

# SUPPLIES
# Every supply pin of every instance is on a supply net, and each supply
# net forms one grid.
proc check_supplies {nets} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
          lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {[llength $open] > 0} {
    utl::error FLW 5 "[llength $open] supply pins are not connected, such as:\n[join [lrange $open 0 19] \n]"
  }
  foreach net $nets {
    check_power_grid -net $net
  }
}

# AREA
proc utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "utilization: cells %.1f um2, macros %.1f um2, core %.1f um2, %.1f%%" \
          $cells $macros $core_area [expr {100.0 * ($cells + $macros) / $core_area}]]
  return [expr {($cells + $macros) / $core_area}]
}

# Counts the signal nets with two or more pins and no wire.
proc report_unrouted {file} {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  set channel [open $file w]
  puts $channel "unrouted nets $unrouted"
  close $channel
}

# GLOBAL ROUTE OVERFLOW
# The global router writes its congestion report only when gcell edges
# overflow, and keeps the file's name for the incremental routes that
# follow. The report is removed before the last route, and a report left
# after it stops the stage, because no overflow may reach detailed routing.
proc start_congestion_report {file} {
  file delete -force $file
}

proc check_no_overflow {file} {
  if {[file exists $file] && [file size $file] > 0} {
    set channel [open $file]
    set edges [regexp -all {violation type} [read $channel]]
    close $channel
    utl::error FLW 6 "global route ends with $edges gcell edges over capacity, see $file"
  }
  utl::info FLW 7 "global route ends with no overflow"
}
