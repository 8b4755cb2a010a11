# ------------------------------------------------------------------
# bad_floorplan.tcl
# Broken copy of a placed database for the floorplan check
# ------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Tag bank turned by 90 degrees
foreach inst [$block getInsts] {
  if {[string match *u_tag_bank1* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
  }
}

# Transmit lane moved to the east edge
set bpin [lindex [[$block findBTerm "tx_data0\[5\]"] getBPins] 0]
set box  [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - 240}] $y [$die xMax] [expr {$y + 24}]

# One scan flop cut out of its chain
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $::env(CASE_DB)
