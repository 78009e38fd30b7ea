set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]

# SESSION
# The database is read as its own stage reads it, from its own folder, with
# SS and FF timed together. Nothing is written beside it.
set database [file normalize $::env(HOLD_DB)]
if {![file exists $database]} {
  utl::error FLW 200 "no database $database"
}
set out_dir $::env(HOLD_OUT)
file mkdir $out_dir
set target $::env(HOLD_TARGET)
set ::env(RESULTS_DIR) [file dirname $database]
set stage [file rootname [file tail $database]]

if {$::env(DESIGN_NAME) eq "spb_top"} {
  source [file join $flow_dir top top.tcl]
  source [file join $flow_dir top corners.tcl]
  load_top_corners $stage
} else {
  source [file join $flow_dir common flow.tcl]
  source [file join $flow_dir lane corners.tcl]
  set ::clock_tree_built 1
  load_corners $stage
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
}

# PARASITICS
# Extracted where the stage wrote a SPEF, else from the global routes, else
# from the placement.
set spef [file rootname $database].spef
if {[file exists $spef]} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted, [file tail $spef]"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated on the global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated on the placement"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corners {ff ss}
set classes {"scan hop" functional port}

# NETLIST
proc value_of {dictionary key {default 0}} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

# Kind of each master
set master_kinds {}
proc master_kind {master} {
  global master_kinds
  set name [$master getName]
  if {[dict exists $master_kinds $name]} {
    return [dict get $master_kinds $name]
  }
  set kind logic
  if {[$master isBlock]} {
    set kind register
  } else {
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]
    if {[llength $signals] == 0} {
      set kind physical
    } elseif {$lib_cell eq ""} {
      utl::error FLW 201 "no timing view of $name"
    } elseif {[get_property $lib_cell is_clock_gate]} {
      set kind clock_gate
    } elseif {[get_property $lib_cell is_sequential]} {
      set kind register
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set kind buffer
    }
  }
  dict set master_kinds $name $kind
  return $kind
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc first_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc split_pin {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return [list $name ""]
  }
  list [string range $name 0 [expr {$slash - 1}]] [string range $name [expr {$slash + 1}] end]
}

# The timer prints names without the escapes that the database keeps.
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 202 "no instance $name"
  }
  return $inst
}

proc timer_name {name} {
  string map {\\ ""} $name
}

proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  switch [master_kind $master] {
    clock_gate {
      return "clock gate enable"
    }
    register {
      if {[$master getName] eq "spb_lane"} {
        return [expr {[string match scan_in* $pin] ? "lane scan input" : "lane input"}]
      }
      if {[$master isBlock]} {
        return "SRAM input"
      }
      return [expr {$pin in {SI D SE} ? $pin : "register $pin"}]
    }
  }
  return "logic input"
}

# Source behind buffers
proc net_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[input_port $net] ne ""} {
      return [list port [[input_port $net] getName]]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list none [$net getName]]
    }
    set inst [$driver getInst]
    set kind [master_kind [$inst getMaster]]
    if {$kind ne "buffer"} {
      return [list $kind [$inst getName]/[[$driver getMTerm] getName]]
    }
    set net [[first_input $inst] getNet]
  }
  utl::error FLW 203 "no source found behind [$net getName]"
}

# Receivers past buffers
proc net_receivers {net} {
  set receivers {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend receivers [list "output port" [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[master_kind [$inst getMaster]] eq "buffer"} {
        set output [first_output $inst]
        if {$output ne ""} {
          lappend nets [$output getNet]
        }
        continue
      }
      lappend receivers [list [pin_kind $iterm] [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $receivers
}

proc path_class {source_kind receiver_kinds} {
  if {$source_kind eq "port" || "output port" in $receiver_kinds} {
    return port
  }
  if {$source_kind ne "register"} {
    return functional
  }
  foreach kind $receiver_kinds {
    if {$kind ni {SI "lane scan input"}} {
      return functional
    }
  }
  return "scan hop"
}

# CLOCK TREE
# Tree cells, root first
set tree_paths {}
proc tree_path {iterm} {
  global tree_paths
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set key [$net getName]
  if {[dict exists $tree_paths $key]} {
    return [dict get $tree_paths $key]
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    set path {}
  } else {
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [first_input $inst]
    }
    set path [concat [tree_path $next] [list [$inst getName]]]
  }
  dict set tree_paths $key $path
  return $path
}

# Last clock gate
proc gate_of {cells} {
  set gate ""
  foreach name $cells {
    if {[master_kind [[find_inst $name] getMaster]] eq "clock_gate"} {
      set gate $name
    }
  }
  return $gate
}

proc hop_length {from to} {
  global dbu
  set a [$from getBBox]
  set b [$to getBBox]
  expr {(abs([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) + abs([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax])) / 2.0 / $dbu}
}

# TIMING REPORT
# Reads report_checks -format full_clock_expanded into one dict a path.
# Every line must be known, so that a change of format stops the script
# rather than dropping paths.
proc read_paths {file} {
  set channel [open $file r]
  set lines [split [read $channel] "\n"]
  close $channel
  set paths {}
  set path {}
  set pending ""
  set section ""
  set number {-?[0-9]+\.[0-9]+}
  foreach line $lines {
    set text [string trim $line]
    if {$pending ne ""} {
      if {![regexp {^\((.*)\)$} $text -> kind]} {
        utl::error FLW 210 "$file: no kind after $pending: $line"
      }
      dict set path ${pending}_kind $kind
      set pending ""
      continue
    }
    if {[regexp {^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$} $text -> side name kind]} {
      set side [string tolower $side]
      if {$side eq "startpoint"} {
        if {[dict size $path] > 0} {
          utl::error FLW 211 "$file: path to [dict get $path endpoint] has no slack"
        }
        set path [dict create launch {} capture {} data {}]
        set section launch
      }
      dict set path $side $name
      if {$kind eq ""} {
        set pending $side
      } else {
        dict set path ${side}_kind $kind
      }
      continue
    }
    if {$text eq "" || [regexp {^(Path Group|Path Type|Corner):|^-+$|^Delay +Time +Description$} $text]} {
      continue
    }
    if {[regexp "^($number) +slack \\((VIOLATED|MET)\\)$" $text -> slack]} {
      dict set path slack $slack
      lappend paths $path
      set path {}
      continue
    }
    if {[regexp "^($number) +data arrival time$" $text -> value]} {
      if {$section eq "data"} {
        dict set path arrival $value
        set section capture
      }
      continue
    }
    if {[regexp "^($number) +data required time$" $text -> value]} {
      set section done
      continue
    }
    if {![regexp "^($number) +($number) +(?:(\\^|v) +)?(.*)$" $text -> delay time edge description]} {
      utl::error FLW 212 "$file: unread line: $line"
    }
    switch -regexp -matchvar match -- $description {
      {^clock \S+ \((rise|fall) edge\)$} - {^clock source latency$} {
      }
      {^clock uncertainty$} {
        dict set path uncertainty $delay
      }
      {^clock reconvergence pessimism$} {
        dict set path crpr $delay
      }
      {^library hold time$} {
        dict set path hold $delay
      }
      {^input external delay$} {
        dict set path launch_time $time
        set section data
      }
      {^output external delay$} {
        if {![dict exists $path capture_time] && [llength [dict get $path capture]] > 0} {
          dict set path capture_time [lindex [dict get $path capture] end 1]
        }
      }
      {^(\S+) \((\S+)\)$} {
        set pin [lindex $match 1]
        set inst [lindex [split_pin $pin] 0]
        switch $section {
          launch {
            dict lappend path launch [list $pin $time]
            if {$inst eq [dict get $path startpoint]} {
              dict set path launch_time $time
              set section data
            }
          }
          data {
            dict lappend path data [list $pin $time]
          }
          capture {
            dict lappend path capture [list $pin $time]
            if {$inst eq [dict get $path endpoint]} {
              dict set path capture_time $time
            }
          }
          default {
            utl::error FLW 213 "$file: pin after the required time: $line"
          }
        }
      }
      default {
        utl::error FLW 214 "$file: unread line: $line"
      }
    }
  }
  if {[dict size $path] > 0} {
    utl::error FLW 215 "$file: last path has no slack"
  }
  return $paths
}

# CHECK DECOMPOSITION
# The launch and capture clock paths part at the last tree cell that both
# pass. What the check sees of the common part is the pessimism that the
# timer leaves there (none between registers, all of it where an input
# delay counts from a register's clock pin). The derates are taken back out
# of each divergent part to give its nominal delay and the penalty.
set early_derate 0.95                  ;# the SDC's, on cells and nets
set late_derate 1.05

proc cells_of {points} {
  lmap point $points {
    lassign [split_pin [lindex $point 0]] inst pin
    expr {$pin eq "" ? [continue] : $inst}
  }
}

proc decompose {path} {
  global early_derate late_derate
  set end_pin [lindex [dict get $path data] end 0]
  lassign [split_pin $end_pin] end_name end_pin_name
  set start_name [dict get $path startpoint]
  set start_port [string match "input port*" [dict get $path startpoint_kind]]
  if {$end_pin_name eq ""} {
    set receiver "output port"
  } else {
    set receiver [pin_kind [[find_inst $end_name] findITerm $end_pin_name]]
  }
  set record [dict create end_pin $end_pin start $start_name receiver $receiver \
    class [path_class [expr {$start_port ? "port" : "register"}] [list $receiver]] \
    slack [dict get $path slack] hold [value_of $path hold 0] uncertainty [value_of $path uncertainty 0]]
  set launch [dict get $path launch]
  set capture [dict get $path capture]
  if {[llength $launch] == 0 || [llength $capture] == 0 || ![dict exists $path launch_time] || ![dict exists $path capture_time]} {
    return $record
  }

  set common -1
  while {$common + 1 < min([llength $launch], [llength $capture])
         && [lindex $launch $common+1 0] eq [lindex $capture $common+1 0]} {
    incr common
  }
  set launch_common [expr {$common < 0 ? 0.0 : [lindex $launch $common 1]}]
  set capture_common [expr {$common < 0 ? 0.0 : [lindex $capture $common 1]}]
  set launch_time [dict get $path launch_time]
  set capture_time [dict get $path capture_time]
  set launch_divergent [expr {$launch_time - $launch_common}]
  set capture_divergent [expr {$capture_time - $capture_common}]
  set launch_nominal [expr {$launch_divergent / $early_derate}]
  set capture_nominal [expr {$capture_divergent / $late_derate}]
  set launch_cells [cells_of [lrange $launch 0 end-1]]
  set capture_cells [cells_of [lrange $capture 0 end-1]]

  dict set record launch $launch_time
  dict set record capture $capture_time
  dict set record crpr [value_of $path crpr 0]
  dict set record common_pessimism [expr {$capture_common - $launch_common + [value_of $path crpr 0]}]
  dict set record launch_divergent $launch_divergent
  dict set record capture_divergent $capture_divergent
  dict set record effective_skew [expr {$capture_divergent - $launch_divergent}]
  dict set record nominal_skew [expr {$capture_nominal - $launch_nominal}]
  dict set record derate_penalty [expr {$capture_divergent - $capture_nominal + $launch_nominal - $launch_divergent}]
  dict set record launch_levels [llength [cells_of [lrange $launch $common+1 end-1]]]
  dict set record capture_levels [llength [cells_of [lrange $capture $common+1 end-1]]]
  dict set record launch_leaf [lindex $launch_cells end]
  dict set record capture_leaf [lindex $capture_cells end]
  dict set record launch_gate [gate_of $launch_cells]
  dict set record capture_gate [gate_of $capture_cells]
  set arrival [dict get $path arrival]
  dict set record data_delay [expr {$arrival - $launch_time}]
  if {$start_port || $receiver eq "output port"} {
    return $record
  }
  set first_output [lindex [dict get $path data] 0 1]
  dict set record clock_to_output [expr {$first_output - $launch_time}]
  dict set record wire_delay [expr {$arrival - $first_output}]
  dict set record hop [hop_length [find_inst $start_name] [find_inst $end_name]]
  return $record
}

# CAUSES
# A failing check is put down to the first of these that alone would lift
# it to the target: pessimism left on the common clock path, the derate on
# the divergent clock paths, their whole skew, the capture pin's hold time,
# skew and hold time together. What none of them lifts is a data path
# faster than the uncertainty and the target.
set causes {"common path pessimism" "derate on divergent clock" "divergent clock skew" \
  "capture hold time" "skew and hold time" "fast data path"}

proc cause {record} {
  global target
  set deficit [expr {$target - [dict get $record slack]}]
  set pessimism [dict get $record common_pessimism]
  set skew [dict get $record effective_skew]
  set hold [dict get $record hold]
  if {$pessimism >= $deficit} {
    return "common path pessimism"
  }
  if {[dict get $record derate_penalty] >= $deficit} {
    return "derate on divergent clock"
  }
  if {$skew >= $deficit} {
    return "divergent clock skew"
  }
  if {$hold >= $deficit} {
    return "capture hold time"
  }
  if {max($pessimism, 0) + max($skew, 0) + max($hold, 0) >= $deficit} {
    return "skew and hold time"
  }
  return "fast data path"
}

# REPORT FORMAT
proc ps {value} {
  format %.1f $value
}

proc percent {part whole} {
  expr {$whole > 0 ? [format %.1f [expr {100.0 * $part / $whole}]] : "n/a"}
}

proc median {values} {
  if {[llength $values] == 0} {
    return "n/a"
  }
  set sorted [lsort -real $values]
  set middle [expr {[llength $sorted] / 2}]
  if {[llength $sorted] % 2} {
    return [ps [lindex $sorted $middle]]
  }
  ps [expr {([lindex $sorted $middle] + [lindex $sorted $middle-1]) / 2.0}]
}

proc table_row {widths values} {
  set line ""
  foreach width $widths value $values {
    append line [format "%-${width}s " $value]
  }
  string trimright $line
}

proc read_file {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_csv {file fields records} {
  set channel [open $file w]
  puts $channel [join $fields ,]
  foreach record $records {
    puts $channel [join [lmap field $fields {
      set value [value_of $record $field ""]
      expr {[string is double -strict $value] ? [format %.3f $value] : "\"$value\""}
    }] ,]
  }
  close $channel
}

set report [open [file join $out_dir hold_split.txt] w]
puts $report "database   $database"
puts $report "level      $::env(DESIGN_NAME)"
puts $report "parasitics $parasitics"
puts $report "target     hold slack of $target ps at each corner, the SDC's uncertainty included"
puts $report ""

# HOLD CELLS
# The hold repair names each cell that it inserts hold<N>. Delay cells
# (HB*) that other repairs chose as plain buffers are counted apart.
set hold_cells {}
set other_delay_cells 0
set level_cells 0
set level_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [master_kind $master] ne "physical"} {
    incr level_cells
    set level_area [expr {$level_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
    lappend hold_cells $inst
  } elseif {[string match HB* [[$inst getMaster] getName]]} {
    incr other_delay_cells
  }
}

set cell_class {}
set class_cells {}
set class_area {}
set class_endpoints {}
set pair_counts {}
set untimed 0
foreach inst $hold_cells {
  set input [first_input $inst]
  set output [first_output $inst]
  if {$input eq "" || $output eq ""} {
    utl::error FLW 204 "[$inst getName] is not connected on both sides"
  }

  # The worst hold path through the cell at FF gives its two ends. A cell
  # on no timed path is followed through the netlist instead.
  set pin [get_pins [get_full_name [get_cells [$inst getName]]]/[[$output getMTerm] getName]]
  set path [lindex [find_timing_paths -path_delay min -scenes ff -through $pin -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path ne ""} {
    set start [get_full_name [get_property $path startpoint]]
    set source_kind [expr {[string first / $start] < 0 ? "port" : "register"}]
    set end [get_full_name [get_property $path endpoint]]
    lassign [split_pin $end] end_name end_pin
    if {$end_pin eq ""} {
      set receivers [list [list "output port" $end]]
    } else {
      set receivers [list [list [pin_kind [[find_inst $end_name] findITerm $end_pin]] $end]]
    }
  } else {
    incr untimed
    lassign [net_source [$input getNet]] source_kind source
    set receivers [net_receivers [$output getNet]]
    if {[llength $receivers] == 0} {
      utl::error FLW 205 "[$inst getName] reaches no receiving pin"
    }
  }
  set kinds [lsort -unique [lmap item $receivers {lindex $item 0}]]
  set class [path_class $source_kind $kinds]
  set master [$inst getMaster]
  dict set cell_class [$inst getName] $class
  dict incr class_cells $class
  dict set class_area $class [expr {[value_of $class_area $class 0.0] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  foreach item $receivers {
    dict set class_endpoints $class [lindex $item 1] 1
  }
  dict incr pair_counts "$source_kind -> [join $kinds {, }]"
}

# POWER
# Per instance at each corner, with no activity file: the timer's default
# input activity, propagated through the logic.
set power_file [file join $out_dir hold_power.json]
set class_power {}
set level_power {}
foreach corner $corners {
  if {[llength $hold_cells] > 0} {
    report_power -scene $corner -instances [get_cells [lmap inst $hold_cells {$inst getName}]] -format json > $power_file
    set counted 0
    foreach {- name total} [regexp -all -inline {"name": "([^"]+)",[^\}]*"total": ([-0-9.e+]+)} [read_file $power_file]] {
      set class [dict get $cell_class $name]
      dict set class_power $corner $class [expr {[value_of [value_of $class_power $corner {}] $class 0.0] + $total}]
      incr counted
    }
    if {$counted != [llength $hold_cells]} {
      utl::error FLW 206 "power read for $counted of [llength $hold_cells] hold cells at $corner"
    }
  }
  report_power -scene $corner -format json > $power_file
  if {![regexp {"Total": \{[^\}]*"total": ([-0-9.e+]+)} [read_file $power_file] -> total]} {
    utl::error FLW 207 "no total power at $corner"
  }
  dict set level_power $corner $total
}

puts $report "HOLD CELLS"
puts $report "[llength $hold_cells] cells named hold<N>. $other_delay_cells other delay cells (HB*) are not counted."
puts $report "Each cell is classed by the worst hold path through it at FF, $untimed on no timed path by the netlist."
puts $report "Power in uW per instance, default activity. The share is of the power reported for the level at FF."
puts $report ""
set widths {12 7 10 10 10 10 9}
puts $report [table_row $widths {class cells "area um2" endpoints "SS uW" "FF uW" "FF share"}]
set totals {cells 0 area 0.0 endpoints 0 ss 0.0 ff 0.0}
foreach class $classes {
  set row [list $class [value_of $class_cells $class] [format %.2f [value_of $class_area $class 0.0]] \
    [dict size [value_of $class_endpoints $class {}]]]
  dict incr totals cells [value_of $class_cells $class]
  dict set totals area [expr {[dict get $totals area] + [value_of $class_area $class 0.0]}]
  dict incr totals endpoints [dict size [value_of $class_endpoints $class {}]]
  foreach corner {ss ff} {
    set power [value_of [value_of $class_power $corner {}] $class 0.0]
    dict set totals $corner [expr {[dict get $totals $corner] + $power}]
    lappend row [format %.1f [expr {$power * 1e6}]]
  }
  lappend row "[percent [value_of [value_of $class_power ff {}] $class 0.0] [dict get $level_power ff]]%"
  puts $report [table_row $widths $row]
}
puts $report [table_row $widths [list total [dict get $totals cells] [format %.2f [dict get $totals area]] \
  [dict get $totals endpoints] [format %.1f [expr {[dict get $totals ss] * 1e6}]] \
  [format %.1f [expr {[dict get $totals ff] * 1e6}]] "[percent [dict get $totals ff] [dict get $level_power ff]]%"]]
puts $report [format "level: %d cells of %.1f um2 beside macros, taps and fillers; power SS %.1f uW, FF %.1f uW" \
  $level_cells $level_area [expr {[dict get $level_power ss] * 1e6}] [expr {[dict get $level_power ff] * 1e6}]]
puts $report ""
puts $report [table_row {36 6} {"start -> receiving pin" cells}]
dict for {pair count} [lsort -stride 2 -index 1 -integer -decreasing $pair_counts] {
  puts $report [table_row {36 6} [list $pair $count]]
}
puts $report ""

# FAILING ENDPOINTS
set fields {end_pin start class receiver slack hold uncertainty launch capture crpr common_pessimism
  launch_divergent capture_divergent effective_skew nominal_skew derate_penalty launch_levels capture_levels
  launch_leaf capture_leaf launch_gate capture_gate data_delay clock_to_output wire_delay hop}
set quantities {
  slack slack
  hold "library hold time"
  common_pessimism "common path pessimism"
  effective_skew "effective skew"
  nominal_skew "nominal skew"
  derate_penalty "derate penalty"
  launch_divergent "launch divergent delay"
  capture_divergent "capture divergent delay"
  launch_levels "launch divergent levels"
  capture_levels "capture divergent levels"
  data_delay "data path"
  clock_to_output "clock to output"
  wire_delay "wires and logic"
  hop "hop length (um)"
}
set skew_bounds {-1e9 0 5 10 20 40 80 1e9}

puts $report "FAILING ENDPOINTS"
puts $report "The worst hold path to each endpoint with slack below $target ps. Times in ps."
set records {}
foreach corner $corners {
  set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max $target]
  set paths_file [file join $out_dir hold_paths_$corner.txt]
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 3 \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max $target > $paths_file
  set paths [expr {[llength $ends] > 0 ? [read_paths $paths_file] : {}}]
  if {[llength $paths] != [llength $ends]} {
    utl::error FLW 208 "$paths_file holds [llength $paths] paths, the timer found [llength $ends]"
  }
  set corner_records [lmap path $paths {decompose $path}]
  write_csv [file join $out_dir hold_endpoints_$corner.csv] $fields $corner_records
  dict set records $corner $corner_records

  puts $report ""
  puts $report "== [string toupper $corner]: [llength $corner_records] endpoints"
  if {[llength $corner_records] == 0} {
    continue
  }
  set groups {}
  set holds {}
  foreach record $corner_records {
    set key [list [dict get $record class] [dict get $record receiver]]
    dict lappend groups $key [dict get $record slack]
    dict lappend holds $key [dict get $record hold]
  }
  set widths {12 18 10 8 12 13 12}
  puts $report [table_row $widths {class "receiving pin" endpoints "below 0" "worst slack" "median slack" "median hold"}]
  foreach key [lsort [dict keys $groups]] {
    set slacks [dict get $groups $key]
    set negative [llength [lmap slack $slacks {expr {$slack < 0 ? 1 : [continue]}}]]
    puts $report [table_row $widths [list {*}$key [llength $slacks] $negative [ps [tcl::mathfunc::min {*}$slacks]] \
      [median $slacks] [median [dict get $holds $key]]]]
  }

  # Medians by class
  puts $report ""
  puts $report [table_row {26 10 10 10} [list median {*}$classes]]
  dict for {field label} $quantities {
    set row [list $label]
    foreach class $classes {
      lappend row [median [lmap record $corner_records {
        expr {[dict get $record class] eq $class && [dict exists $record $field] ? [dict get $record $field] : [continue]}
      }]]
    }
    puts $report [table_row {26 10 10 10} $row]
  }

  # Cause split, and how many launch and capture flops share a leaf or a
  # gate. A port path's launch is the clock pin that its delay counts from.
  puts $report ""
  set widths [list 12 7 {*}[lmap item $causes {expr {[string length $item] + 1}}] 10 10]
  puts $report [table_row $widths [list class checks {*}$causes "same leaf" "same gate"]]
  foreach class $classes {
    set counts {}
    set checks 0
    foreach record $corner_records {
      if {[dict get $record class] ne $class || ![dict exists $record launch]} {
        continue
      }
      incr checks
      dict incr counts [cause $record]
      if {[dict get $record launch_leaf] eq [dict get $record capture_leaf]} {
        dict incr counts "same leaf"
      }
      if {[dict get $record launch_gate] ne "" && [dict get $record launch_gate] eq [dict get $record capture_gate]} {
        dict incr counts "same gate"
      }
    }
    set row [list $class $checks {*}[lmap item $causes {value_of $counts $item}]]
    if {$class eq "port"} {
      lappend row n/a n/a
    } else {
      lappend row [value_of $counts "same leaf"] [value_of $counts "same gate"]
    }
    puts $report [table_row $widths $row]
  }

  puts $report ""
  puts $report [table_row {20 10 10 10} [list "effective skew" {*}$classes]]
  for {set i 0} {$i < [llength $skew_bounds] - 1} {incr i} {
    set low [lindex $skew_bounds $i]
    set high [lindex $skew_bounds $i+1]
    set row [list [expr {$low < -1e8 ? "below $high" : ($high > 1e8 ? "$low and over" : "$low to $high")}]]
    foreach class $classes {
      lappend row [llength [lmap record $corner_records {
        expr {[dict get $record class] eq $class && [dict exists $record effective_skew]
              && [dict get $record effective_skew] >= $low && [dict get $record effective_skew] < $high ? 1 : [continue]}
      }]]
    }
    puts $report [table_row {20 10 10 10} $row]
  }
}
puts $report ""

# SCAN HOPS
set hops {}
set hop_pins {}
foreach inst [$block getInsts] {
  if {[master_kind [$inst getMaster]] ne "register"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [pin_kind $iterm] ni {SI "lane scan input"}} {
      continue
    }
    lassign [net_source [$iterm getNet]] source_kind source
    if {$source_kind ne "register"} {
      continue
    }
    set pin [timer_name [$inst getName]]/[[$iterm getMTerm] getName]
    lappend hop_pins $pin
    lappend hops [list [find_inst [lindex [split_pin $source] 0]] $inst $pin]
  }
}
if {[llength $hops] == 0} {
  utl::error FLW 209 "no scan hop found"
}
set hop_slack {}
foreach path [find_timing_paths -path_delay min -scenes ff -to [get_pins $hop_pins] -group_path_count 1000000 -endpoint_path_count 1] {
  dict set hop_slack [get_full_name [get_property $path endpoint]] [get_property $path slack]
}

set by_relation {}
set by_levels {}
set by_length {}
set leaves {}
set gates {}
set length_bounds {0 2 5 10 20 50 1e9}
set hop_records {}
foreach hop $hops {
  lassign $hop launch capture pin
  set slack [value_of $hop_slack $pin untimed]
  set length [hop_length $launch $capture]
  set leaf_pair {"" ""}
  set gate_pair {"" ""}
  if {[[$launch getMaster] isBlock] || [[$capture getMaster] isBlock]} {
    set relation "lane pin"
    set levels "lane pin"
  } else {
    set launch_tree [tree_path [$launch findITerm CLK]]
    set capture_tree [tree_path [$capture findITerm CLK]]
    set common 0
    while {$common < min([llength $launch_tree], [llength $capture_tree])
           && [lindex $launch_tree $common] eq [lindex $capture_tree $common]} {
      incr common
    }
    set levels [expr {[llength $capture_tree] - $common}]
    set launch_gate [gate_of $launch_tree]
    set capture_gate [gate_of $capture_tree]
    dict set leaves [lindex $capture_tree end] 1
    dict set gates $capture_gate 1
    set leaf_pair [list [lindex $launch_tree end] [lindex $capture_tree end]]
    set gate_pair [list $launch_gate $capture_gate]
    if {[lindex $launch_tree end] eq [lindex $capture_tree end]} {
      set relation "same leaf"
    } elseif {$launch_gate ne "" && $launch_gate eq $capture_gate} {
      set relation "same gate, other leaf"
    } elseif {$launch_gate eq "" && $capture_gate eq ""} {
      set relation "ungated, other leaf"
    } else {
      set relation "other gate"
    }
  }
  set i 0
  while {$length >= [lindex $length_bounds $i+1]} {
    incr i
  }
  set bin [expr {$i == [llength $length_bounds] - 2 ? "[lindex $length_bounds $i] and over" : "[lindex $length_bounds $i] to [lindex $length_bounds $i+1]"}]
  dict lappend by_relation $relation $slack
  dict lappend by_levels $levels $slack
  dict lappend by_length $bin $slack
  lappend hop_records [dict create launch [timer_name [$launch getName]] capture_pin $pin slack $slack \
    relation $relation levels $levels hop $length launch_leaf [lindex $leaf_pair 0] capture_leaf [lindex $leaf_pair 1] \
    launch_gate [timer_name [lindex $gate_pair 0]] capture_gate [timer_name [lindex $gate_pair 1]]]
}
write_csv [file join $out_dir scan_hops.csv] {launch capture_pin slack relation levels hop launch_leaf capture_leaf launch_gate capture_gate} $hop_records

proc hop_table {title groups keys} {
  global report target
  set widths {22 7 13 8 12}
  puts $report [table_row $widths [list $title hops "below target" share "median slack"]]
  foreach key $keys {
    if {![dict exists $groups $key]} {
      continue
    }
    set slacks [dict get $groups $key]
    set timed [lsearch -all -inline -not -exact $slacks untimed]
    set failing [llength [lmap slack $timed {expr {$slack < $target ? 1 : [continue]}}]]
    puts $report [table_row $widths [list $key [llength $slacks] $failing "[percent $failing [llength $timed]]%" [median $timed]]]
  }
  puts $report ""
}

puts $report "SCAN HOPS"
puts $report "[llength $hops] hops from a register to a scan input. Their capturing flops hang on [dict size $leaves] leaf nets"
puts $report "under [dict size $gates] clock gates or ungated branches. Slack is the worst hold slack at FF, in ps."
puts $report ""
hop_table "clock relation" $by_relation {"same leaf" "same gate, other leaf" "other gate" "ungated, other leaf" "lane pin"}
hop_table "divergent levels" $by_levels [lsort -dictionary [dict keys $by_levels]]
hop_table "hop length (um)" $by_length [lmap low [lrange $length_bounds 0 end-1] high [lrange $length_bounds 1 end] {
  expr {$high > 1e8 ? "$low and over" : "$low to $high"}
}]
close $report
