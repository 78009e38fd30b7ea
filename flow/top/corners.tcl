# SLOW AND FAST CORNERS
# From the clock tree on, the top is timed and repaired at SS and FF
# together, because hold binds at FF. Each lane has a view for each corner.
# The SDC is read with the tree built, so port budgets count from the
# registers' mean clock arrival.
proc load_top_corners {stage} {
  define_corners ss ff
  foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_ADDITIONAL_LIBS)] {
    read_liberty -corner ff $lib
  }
  read_db [stage_file $stage odb]
  set ::clock_tree_built 1
  if {[info exists ::env(TOP_BUDGETS_ON_WIRES)] && $::env(TOP_BUDGETS_ON_WIRES)} {
    estimate_clock_wires
  }
  read_tree_constraints
  set_propagated_clock [all_clocks]
  estimate_wires
  time_scan_enable
}

# BUDGETS ON WIRES
# The SDC's budget reference is the register nearest the mean clock arrival
# at the time the SDC is read. Sign-off reads it with the layout's
# parasitics; read on a database without them, the flow chose a register
# 15 ps earlier than the mean at SS on the routed top of release 1.1's first
# build, and padded record inputs for hold that sign-off did not ask for.
# With TOP_BUDGETS_ON_WIRES set, the clocks alone are created first, the
# placement's wires are estimated with the clock nets known, and the whole
# SDC is then read on those wires. The clocks are removed before it, so
# that it creates them as before.
proc estimate_clock_wires {} {
  set channel [open $::env(SDC_FILE)]
  set lines [split [read $channel] "\n"]
  close $channel
  set clocks [lsearch -all -inline -regexp $lines {^\s*create_clock\s}]
  if {[llength $clocks] == 0} {
    utl::error FLW 158 "$::env(SDC_FILE) creates no clock"
  }
  foreach line $clocks {
    eval $line
  }
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::env(LAYER_RC)]} {
    source $::env(LAYER_RC)
  }
  estimate_wires
  estimate_parasitics -placement
  delete_clock [all_clocks]
}

# With the tree built, the budget reference times the design while the SDC
# is read, and the timer then warns of tied pins at the lanes' models
# (STA-3792, STA-3793). Those two are let through; any other warning still
# stops the flow, as a query that finds nothing would.
proc read_tree_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set log [utl::teeStringEnd]
  set warnings [lsearch -all -inline -regexp [split $log "\n"] {WARNING|Warning}]
  set warnings [lsearch -all -inline -not -regexp $warnings {STA-379[23]}]
  if {[llength $warnings] > 0} {
    utl::error FLW 150 "$::env(SDC_FILE) names what does not exist:\n[join $warnings \n]"
  }
  foreach port $::env(SCAN_ENABLE_PORTS) {
    unset_case_analysis [get_ports $port]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::env(LAYER_RC)]} {
    source $::env(LAYER_RC)
  }
}

# scan_en stays free, so that the shift paths into the scan inputs are
# timed and repaired with the functional ones. It takes each clock's mean
# arrival, like the other ports, and the paths that it would form between
# the clocks are cut. Its setup is cut too: it is static while the clocks
# run, and both sign-off modes hold it by case analysis, but timed from the
# port it would ask for the lanes' 290 ps of setup at their scan_en pins
# within one clk cycle.
proc time_scan_enable {} {
  set_input_delay {*}[at_mean_arrival ring_clk] -add_delay 0 [get_ports scan_en]
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
  set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
  set_false_path -setup -from [get_ports scan_en]
}

# Worst setup and hold slack at each corner.
proc report_corners {file} {
  set channel [open $file w]
  foreach corner {ss ff} {
    foreach {side label} {max setup min hold} {
      set path [find_timing_paths -path_delay $side -corner $corner -sort_by_slack -group_path_count 1]
      set slack [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "none"}]
      puts $channel [format "%-3s %-6s worst slack %s" $corner $label $slack]
    }
  }
  close $channel
}
