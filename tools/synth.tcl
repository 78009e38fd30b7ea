proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out $out/reports

set_thread_count [setting SYNTH_THREADS 4]

# LIBRARIES
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
set_dont_use [setting SYNTH_DONT_USE]
set_tie_cells -per_port

# SOURCES
foreach box [setting SYNTH_BLACKBOXES none] {
  if {$box ne "none"} {
    read_rtl -blackbox $box
  }
}
read_rtl -top $top -language 1800-2017 [setting SYNTH_FILES]

# REGISTERS
# Every register of the text keeps its own flop, also constant and equal
# ones, so that the netlist pairs with the RTL register by register and
# the scan chains hold what the RTL holds.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
set_clock_gating -cells [setting SYNTH_CLOCK_GATE]

# CONSTRAINTS
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# BUILD
synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/$top.v
write_register_record $out/reports/registers.tsv

# REPORTS
report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cells.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/checks.txt
report_self_check > $out/reports/self_check.txt
