# KIT UPDATE
# The banned cells, the layer RC and the extraction rules are derived from
# the installed kit at build time (make kit-update).
proc banned_cells {} {
  set channel [open $::env(KIT_BANNED)]
  set cells [lsearch -all -inline -not [split [read $channel] "\n"] ""]
  close $channel
  if {[llength $cells] == 0} {
    utl::error ECO 1 "$::env(KIT_BANNED) lists no cell"
  }
  return $cells
}

source $::env(LAYOUT_HOOKS)

# Estimates then foretell the updated extraction.
proc use_updated_rc {} {
  source $::env(KIT_LAYER_RC)
  estimate_by_rules $::env(KIT_RULES)
}

# Banned cells of flavors that the level does not read are left out.
proc use_allowed_cells {} {
  set loaded [lmap cell [banned_cells] {expr {[llength [get_lib_cells -quiet */$cell]] ? $cell : [continue]}}]
  set_dont_use [concat $::env(DONT_USE_CELLS) $loaded]
}

# Each xp33 function that the kit has at a stronger drive takes the next
# drive, in the same Vt flavor.
proc stronger_drives {} {
  set channel [open $::env(KIT_FUNCTIONS)]
  set header [split [gets $channel] ,]
  set cell_column [lsearch $header cell]
  set stronger_column [lsearch $header stronger_drive]
  set cells_column [lsearch $header same_function_cells]
  set drives {}
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[lindex $fields $stronger_column] eq "yes"} {
      regexp {^(\w+)xp33$} [lindex $fields $cell_column] -> function
      dict set drives $function [lindex [lindex $fields $cells_column] 0]
    }
  }
  close $channel
  if {[dict size $drives] != 12} {
    utl::error ECO 2 "expected 12 functions with a stronger drive, found [dict size $drives]"
  }
  return $drives
}

# REBUILDS
# The 18 functions that exist only at xp33, each rebuilt as a first cell
# that drives a new net (mid) and a second cell that drives the old output.
# Each pin of a new cell takes the old pin that the table names, or mid.
proc read_rebuilds {} {
  set channel [open $::env(ECO_REBUILDS)]
  set rebuilds {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\w+)\s+(\w+)\s+([^/]*)/\s*(\w+)\s+(.*)$} $line -> function first_cell first second_cell second]} {
      utl::error ECO 13 "$::env(ECO_REBUILDS): line not understood: $line"
    }
    set maps {}
    foreach pins [list $first $second] {
      set map {}
      foreach pair $pins {
        lassign [split $pair =] pin source
        lappend map $pin $source
      }
      lappend maps $map
    }
    dict set rebuilds $function [list $first_cell [lindex $maps 0] $second_cell [lindex $maps 1]]
  }
  close $channel
  if {[dict size $rebuilds] != 18} {
    utl::error ECO 14 "expected 18 rebuilt functions, found [dict size $rebuilds]"
  }
  return $rebuilds
}

proc kit_master {cell flavor} {
  set name ${cell}_ASAP7_75t_$flavor
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error ECO 3 "the kit has no $name"
  }
  return $master
}

# Signal pin shapes of a master, to tell a swap that keeps its wires.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [$mterm getName] [lsort $boxes]
  }
  return [lsort -stride 2 $shapes]
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

# SWAP AND REBUILD
# Returns the instances that changed or were added, and the nets whose
# wires no longer fit their pins.
proc replace_banned_cells {} {
  set block [ord::get_db_block]
  set banned [banned_cells]
  set drives [stronger_drives]
  set rebuilds [read_rebuilds]
  set changed {}
  set nets {}
  set swapped 0
  set kept_wires 0
  set rebuilt 0
  set index 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name ni $banned} {
      continue
    }
    if {![regexp {^(\w+)xp33_ASAP7_75t_(\w+)$} $name -> function flavor]} {
      utl::error ECO 4 "[$inst getName]: $name is banned but is no xp33 cell"
    }

    if {[dict exists $drives $function]} {
      set stronger [kit_master [dict get $drives $function] $flavor]
      set same [expr {[$stronger getWidth] == [$master getWidth] && [pin_shapes $stronger] eq [pin_shapes $master]}]
      if {![$inst swapMaster $stronger]} {
        utl::error ECO 5 "[$inst getName]: $name cannot be swapped for [$stronger getName]"
      }
      incr swapped
      if {$same} {
        incr kept_wires
      } else {
        lappend changed $inst
        lappend nets {*}[signal_nets $inst]
      }
      continue
    }

    if {![dict exists $rebuilds $function]} {
      utl::error ECO 6 "[$inst getName]: no rebuild is known for $name"
    }
    lassign [dict get $rebuilds $function] first_cell first_pins second_cell second_pins
    set old {}
    foreach iterm [$inst getITerms] {
      dict set old [[$iterm getMTerm] getName] [$iterm getNet]
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set base [$inst getName]
    odb::dbInst_destroy $inst

    # The second cell keeps the old name and place, and the first is new.
    incr index
    set mid [odb::dbNet_create $block eco_rebuild_${index}_net]
    set first [odb::dbInst_create $block [kit_master $first_cell $flavor] eco_rebuild_$index]
    set second [odb::dbInst_create $block [kit_master $second_cell $flavor] $base]
    foreach part [list $first $second] pins [list $first_pins $second_pins] {
      $part setOrient $orient
      $part setLocation $x $y
      $part setPlacementStatus PLACED
      foreach {pin source} $pins {
        set net [expr {$source eq "mid" ? $mid : [dict get $old $source]}]
        [$part findITerm $pin] connect $net
      }
      foreach pin {VDD VSS} {
        [$part findITerm $pin] connect [dict get $old $pin]
      }
    }
    [$first findITerm Y] connect $mid
    [$second findITerm Y] connect [dict get $old Y]
    lappend changed $first $second
    lappend nets {*}[signal_nets $first] {*}[signal_nets $second]
    utl::info ECO 7 "$base ($name) rebuilt as eco_rebuild_$index ($first_cell) into $base ($second_cell)"
    incr rebuilt
  }
  utl::info ECO 8 "$swapped instances swapped ($kept_wires of them in place with their wires), $rebuilt rebuilt"
  return [list $changed [lsort -unique $nets]]
}

# LEGALIZATION
# A changed cell that fits where it stands keeps its place. Only the others
# may move: the rest are locked around the legalization and get their
# status back after it.
proc overlaps_any {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      return 1
    }
  }
  return 0
}

proc cells_out_of_place {insts} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set candidates [dict create]
  foreach inst $insts {
    dict set candidates [$inst getName] $inst
  }

  # Boxes of the cells that stay, by row, and of the macros.
  set rows [dict create]
  set macros {}
  foreach inst [$block getInsts] {
    if {[dict exists $candidates [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$inst getMaster] isBlock]} {
      lappend macros $corners
    } else {
      dict lappend rows [$box yMin] $corners
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Cells that keep their names go first, new cells after them.
  set ordered [concat [lsearch -all -inline -not -glob [lmap inst $insts {$inst getName}] eco_*] \
    [lsearch -all -inline -glob [lmap inst $insts {$inst getName}] eco_*]]
  set moving {}
  foreach name $ordered {
    set inst [dict get $candidates $name]
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set row [expr {[dict exists $rows [$box yMin]] ? [dict get $rows [$box yMin]] : {}}]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [overlaps_any $corners $row] || [overlaps_any $corners $macros]} {
      lappend moving $inst
    } else {
      dict lappend rows [$box yMin] $corners
    }
  }
  return $moving
}

proc legalize_only {insts} {
  set block [ord::get_db_block]
  set out_of_place [cells_out_of_place $insts]
  utl::info ECO 10 "[llength $out_of_place] of [llength $insts] changed cells need another place"
  set moving [dict create]
  foreach inst $out_of_place {
    dict set moving [$inst getName] 1
  }
  set status {}
  foreach inst [$block getInsts] {
    if {![dict exists $moving [$inst getName]]} {
      dict set status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
  }
}

# NET SNAPSHOTS
# A net's pins, their cells' pin shapes and places. A net whose snapshot
# changes has lost the wires that fit it.
proc master_key {master} {
  set name [$master getName]
  if {![info exists ::master_keys($name)]} {
    set ::master_keys($name) [list [$master getWidth] [pin_shapes $master]]
  }
  return $::master_keys($name)
}

proc net_snapshot {} {
  set snapshot [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] [master_key [$inst getMaster]] [$inst getLocation] [$inst getOrient]]
    }
    dict set snapshot [$net getName] [lsort $pins]
  }
  return $snapshot
}

proc destroy_changed_wires {before} {
  set block [ord::get_db_block]
  set after [net_snapshot]
  set count 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  utl::info ECO 9 "wires of $count changed nets removed for the detailed route"
  return $count
}

# Instances that are new or have another master since the snapshot.
proc inst_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc changed_insts {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# BANNED COUNT
proc count_banned {} {
  set banned [banned_cells]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $banned} {
      incr count
    }
  }
  return $count
}
