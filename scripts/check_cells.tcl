# ------------------------------------------------------------------
# check_cells.tcl
# SLVT share and starting utilization
# ------------------------------------------------------------------

set slvt_limit         28.0
set utilization_target 54.0
set utilization_band   2.0

set failures 0
proc result {passed name detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Opens one database of its own, so that two stages can be read in one session.
proc open_block {variable} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    puts "FAIL $variable: no database [expr {[info exists ::env($variable)] ? $::env($variable) : {given}}]"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env($variable)
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    puts "FAIL $variable: $::env($variable) holds no design"
    exit 1
  }
  return [$chip getBlock]
}

# Standard cells are every instance that is neither a macro nor physical
# only (tap, filler, endcap, spacer).
proc is_standard_cell {master} {
  return [expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}}]
}

# ------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------

set block [open_block CHECK_DB]
set standard 0
set slvt 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![is_standard_cell $master]} {
    continue
  }
  incr standard
  set name [$master getName]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  } elseif {![string match *_ASAP7_75t_L $name]} {
    lappend unknown $name
  }
}
if {$standard == 0} {
  puts "FAIL slvt_share: $::env(CHECK_DB) holds no standard cells"
  exit 1
}
set unknown [lsort -unique $unknown]
result [expr {[llength $unknown] == 0}] threshold_names \
  "[llength $unknown] masters are neither LVT nor SLVT [lrange $unknown 0 4]"
set share [expr {100.0 * $slvt / $standard}]
result [expr {$share <= $slvt_limit}] slvt_share [format "%.2f%% (%d of %d standard cells in %s, limit %.0f%%)" \
  $share $slvt $standard [file tail $::env(CHECK_DB)] $slvt_limit]

# ------------------------------------------------------------------
# Starting utilization
# ------------------------------------------------------------------

# Cells and macros over the core outline, as the floorplan leaves them
# with the scan flops and ties in place and before any repair buffer.
set block [open_block CHECK_FLOORPLAN_DB]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / ($dbu * $dbu)}]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[is_standard_cell $master]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$core_area <= 0.0} {
  puts "FAIL utilization: $::env(CHECK_FLOORPLAN_DB) has no core area"
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "core %.1f um2, standard cells %.1f um2, macros %.1f um2" $core_area $cell_area $macro_area]
result [expr {abs($utilization - $utilization_target) <= $utilization_band}] utilization \
  [format "%.2f%% at the floorplan (%s), target %.0f%% +/- %.0f points" \
     $utilization [file tail $::env(CHECK_FLOORPLAN_DB)] $utilization_target $utilization_band]

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures > 0} {
  puts "check_cells: FAIL, $failures targets missed"
  exit 1
}
puts "check_cells: PASS"
