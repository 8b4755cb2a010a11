# ------------------------------------------------------------------
# channel_mouths.tcl
# Soft blockages at the open ends of macro channels
# ------------------------------------------------------------------

# A channel lies between two macros whose pin edges face each other, the
# western one mirrored. Its mouth is the end away from the core edge
# that both macros stand on. The blockages are made after global
# placement, since the placer counts every blockage against each fence
# as well and then diverges. Buffers may still go into them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set mouth_depth [expr {round(5.0 * $dbu)}]
set widest      [expr {round(40.0 * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set mouths 0
foreach west $macros {
  foreach east $macros {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set gap [expr {[$east_box xMin] - [$west_box xMax]}]
    if {$gap <= 0 || $gap > $widest
        || [$west getOrient] ni {MY R180} || [$east getOrient] ni {R0 MX}} {
      continue
    }
    set x1 [$west_box xMax]
    set x2 [$east_box xMin]
    if {[$west_box yMin] - [$core yMin] < $dbu && [$east_box yMin] - [$core yMin] < $dbu} {
      set y1 [expr {max([$west_box yMax], [$east_box yMax])}]
      set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 [expr {$y1 + $mouth_depth}]]
    } elseif {[$core yMax] - [$west_box yMax] < $dbu && [$core yMax] - [$east_box yMax] < $dbu} {
      set y2 [expr {min([$west_box yMin], [$east_box yMin])}]
      set blockage [odb::dbBlockage_create $block $x1 [expr {$y2 - $mouth_depth}] $x2 $y2]
    } else {
      continue
    }
    $blockage setSoft
    incr mouths
  }
}
utl::info FLW 601 "Soft blockages at $mouths channel mouths."
