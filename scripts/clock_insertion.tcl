proc fail {message} {
  puts "FAIL clock insertion: $message"
  exit 1
}

foreach name {INSERTION_DESIGN INSERTION_CORNER INSERTION_LIBS INSERTION_NETLIST INSERTION_SPEF INSERTION_SDC INSERTION_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set design $::env(INSERTION_DESIGN)
set corner $::env(INSERTION_CORNER)
foreach file [concat $::env(INSERTION_LIBS) $::env(INSERTION_NETLIST) $::env(INSERTION_SPEF) $::env(INSERTION_SDC)] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}

# DESIGN
# One corner a session. The SRAM's one view and, at the top, the lane's
# view of this corner come with the cell libraries.
foreach lib $::env(INSERTION_LIBS) {
  read_liberty $lib
}
read_verilog $::env(INSERTION_NETLIST)
link_design $design
read_spef $::env(INSERTION_SPEF)
set ::clock_tree_built 1
read_sdc $::env(INSERTION_SDC)
if {[llength [all_clocks]] == 0} {
  fail "$::env(INSERTION_SDC) defines no clock"
}
set_propagated_clock [all_clocks]

# CLOCK PINS
# Registers are standard cells. Macro pins are the clock pins of SRAMs and
# lanes, taken at the pin, so a lane's own tree is not in its figure.
set clock_pins [all_registers -clock_pins -edge_triggered]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {[string match *_ASAP7_75t_* $ref]} continue
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    }
  }
}

# Arrival of the rising edge, early and late, and the point midway, which
# is what sign-off averages into its clock arrival figure.
set arrivals {}
set seen {}
foreach pin $clock_pins {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  set group [expr {[string match *_ASAP7_75t_* $ref] ? "registers" : "macro pins"}]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    fail "$name has no clock arrival ($early, $late)"
  }
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals [list [get_full_name $clock] $group] [list $early $late [expr {($early + $late) / 2.0}]]
  }
}

# REPORT
proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high
}

set channel [open $::env(INSERTION_OUT) w]
puts $channel "clock insertion of $design at $corner, rising edge, ps"
puts $channel ""
puts $channel [format "%-9s %-11s %6s %9s %9s %9s %11s %11s" clock sinks count min mean max "early mean" "late mean"]
set macro_pins 0
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  if {![dict exists $arrivals [list $clock registers]]} {
    fail "no register is clocked by $clock"
  }
  foreach group {registers "macro pins"} {
    if {![dict exists $arrivals [list $clock $group]]} continue
    set records [dict get $arrivals [list $clock $group]]
    if {$group eq "macro pins"} {
      incr macro_pins [llength $records]
    }
    lassign [summary [lmap record $records {lindex $record 2}]] low mean high
    set early [lindex [summary [lmap record $records {lindex $record 0}]] 1]
    set late [lindex [summary [lmap record $records {lindex $record 1}]] 1]
    set line [format "%-9s %-11s %6d %9.1f %9.1f %9.1f %11.1f %11.1f" $clock $group [llength $records] $low $mean $high $early $late]
    puts $channel $line
    puts "insertion $design $corner $line"
  }
}
close $channel
if {$macro_pins == 0} {
  fail "no macro clock pin found in $design"
}
