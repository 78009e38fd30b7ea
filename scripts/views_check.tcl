set side $::env(VIEWS_SIDE)
set out $::env(VIEWS_OUT)

# DESIGN
# The flat side is the routed top with every lane read from its routed
# netlist and parasitics. The view side is one instance of the top's timing
# view in a harness with the same ports.
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
if {$side eq "flat"} {
  read_verilog $::env(VIEWS_LANE_NETLIST)
  read_verilog $::env(VIEWS_TOP_NETLIST)
  link_design spb_top
  set lanes [get_cells -filter "ref_name == spb_lane" *]
  if {[llength $lanes] != 8} {
    puts "FAIL views $side: [llength $lanes] lanes linked, not 8"
    exit 1
  }
  read_spef $::env(VIEWS_TOP_SPEF)
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(VIEWS_LANE_SPEF)
  }
} else {
  read_verilog $::env(VIEWS_HARNESS)
  link_design spb_top_view
}

# CONSTRAINTS
# The view was written from the functional SDC without its driving cell,
# with the scan enable free and propagated clocks, so both sides are read
# the same way. The budget reference is read before the clocks propagate,
# so that every port delay counts from the clock edge and can be replaced.
read_sdc $::env(VIEWS_SDC)
foreach port $::env(VIEWS_FREE_PORTS) {
  unset_case_analysis [get_ports $port]
}
set_propagated_clock [all_clocks]

# The lane's SDC widens the SRAM's derate, which its view took in.
if {$side eq "flat"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
}

# A view carries no uncertainty, which the chip adds once for the whole
# path, and cannot hold the reset ports' path bound, so both are dropped
# and each port is timed against its registers' own checks.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
unset_path_exceptions -setup -from [all_inputs]

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach clock $clocks {
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
}

set channel [open $out.part w]
puts $channel "side $side"
foreach port [get_ports *] {
  puts $channel "port [get_full_name $port] [get_property $port direction]"
}

# Slacks beyond this stand for no path.
proc timed {value} {
  expr {abs($value) < 1e20}
}

proc arrival {path} {
  get_property [lindex [get_property $path points] end] arrival
}

# EACH CLOCK
# Port delays of zero against one clock at a time, and its crossings cut,
# so that a port's worst slack is its requirement against that clock. A
# setup requirement is the period less the slack, a hold requirement the
# slack's negative; an output's delay is its arrival from the edge.
foreach clock $clocks {
  set others [lsearch -all -inline -not -exact $clocks $clock]
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs
  foreach other $others {
    set_false_path -from [get_clocks $clock] -to [get_clocks $other]
    set_false_path -from [get_clocks $other] -to [get_clocks $clock]
  }
  set period [get_property [get_clocks $clock] period]

  foreach port $inputs {
    set name [get_full_name $port]
    foreach {check analysis edge} {setup max rise setup max fall hold min rise hold min fall} {
      set slack [get_property $port slack_${analysis}_$edge]
      if {![timed $slack]} continue
      set requirement [expr {$check eq "setup" ? $period - $slack : -$slack}]
      puts $channel [format "arc %s %s %s %s %.2f" $name $clock $check $edge $requirement]
    }
  }

  foreach port $outputs {
    set name [get_full_name $port]
    foreach {check analysis edge} {max max rise max max fall min min rise min min fall} {
      set path [find_timing_paths -${edge}_to $port -path_delay $analysis]
      if {![llength $path] || ![timed [get_property $path slack]]} continue
      if {[get_property [get_property $path startpoint] is_port]} continue
      if {[get_name [get_property $path startpoint_clock]] ne $clock} continue
      puts $channel [format "arc %s %s %s %s %.2f" $name $clock $check $edge [arrival $path]]
    }
  }

  # Port to port, which this design is not expected to have.
  foreach analysis {max min} {
    set paths [find_timing_paths -from $inputs -to $outputs -path_delay $analysis \
      -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
      if {![timed [get_property $path slack]]} continue
      puts $channel [format "through %s>%s %s %s any %.2f" [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] $clock $analysis [arrival $path]]
    }
  }

  foreach other $others {
    unset_path_exceptions -from [get_clocks $clock] -to [get_clocks $other]
    unset_path_exceptions -from [get_clocks $other] -to [get_clocks $clock]
  }
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
}

puts $channel "end"
close $channel
file rename -force $out.part $out
puts "views $side: [llength $inputs] inputs and [llength $outputs] outputs timed against $clocks"
