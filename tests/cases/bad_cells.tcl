# ------------------------------------------------------------------
# bad_cells.tcl
# Broken copies for the SLVT share and utilization check
# ------------------------------------------------------------------

proc open_design {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return $db
}

# Every second standard cell with an SLVT twin takes that twin, which
# puts the share near 50%.
set db    [open_design $::env(CHECK_DB)]
set block [[$db getChip] getBlock]
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL" && [incr index] % 2 == 0} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
odb::write_db $db $::env(CASE_DB)

# The floorplan's core is made 10% narrower, which raises its
# utilization by about six points.
set db    [open_design $::env(CHECK_FLOORPLAN_DB)]
set block [[$db getChip] getBlock]
set core  [$block getCoreArea]
set width [expr {[$core xMax] - [$core xMin]}]
set narrow [odb::Rect]
$narrow init [$core xMin] [$core yMin] [expr {[$core xMax] - $width / 10}] [$core yMax]
$block setCoreArea $narrow
odb::write_db $db $::env(CASE_FLOORPLAN_DB)
