foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc lane {index} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "spb_lane" && [regexp "${index}\\D*$" [$inst getName]]} {
      return $inst
    }
  }
  error "no lane $index"
}

# Lane 3 turned by 90 degrees in place.
set lane3 [lane 3]
lassign [$lane3 getLocation] x y
$lane3 setPlacementStatus PLACED
$lane3 setOrient R90
$lane3 setLocation $x $y

# Lane 6 moved 3 um south, so the channel to lane 5 grows to about 14 um.
set lane6 [lane 6]
$lane6 setPlacementStatus PLACED
$lane6 setLocation [lindex [$lane6 getLocation] 0] [expr {[lindex [$lane6 getLocation] 1] - 3 * $dbu}]

# One record pin of lane 0 on the west edge.
set pin [lindex [[$block findBTerm {rec0_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 [expr {300 * $dbu}] [expr {$dbu / 4}] [expr {300 * $dbu + $height}]

# A cell on lane 1's halo.
set lane1 [lane 1]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [[$lane1 getBBox] xMax] [[$lane1 getBBox] yMin]
    break
  }
}

# Lane 0's clk chain 0 and ring_clk chain 7 swap their inputs, so each top
# chain threads a lane chain of the other clock.
set lane0 [lane 0]
set core_net [[$lane0 findITerm {scan_in[0]}] getNet]
set ring_net [[$lane0 findITerm {scan_in[7]}] getNet]
[$lane0 findITerm {scan_in[0]}] disconnect
[$lane0 findITerm {scan_in[7]}] disconnect
[$lane0 findITerm {scan_in[0]}] connect $ring_net
[$lane0 findITerm {scan_in[7]}] connect $core_net

write_def $::env(FAULTY_DEF)
