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

# The last flop reached on chain 5 turned into a falling-edge flop,
# behind the chain's rising-edge flops
proc next_scan_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [next_scan_flop [[$inst findITerm Y] getNet]]
    }
  }
  return ""
}
set last ""
set flop [next_scan_flop [[$block findBTerm "scan_in\[5\]"] getNet]]
while {$flop ne ""} {
  set last $flop
  set flop [next_scan_flop [[$flop findITerm QN] getNet]]
}
$last swapMaster [[ord::get_db] findMaster SDFLx1_ASAP7_75t_L]

write_db $::env(CASE_DB)
