# ------------------------------------------------------------------
# global_place.tcl
# Timing-driven global placement and scan stitching
# ------------------------------------------------------------------

# Placement repairs setup only, at the slow corner.
set stage_corners {slow}
source [file dirname [info script]]/setup.tcl

read_db $build_dir/2_floorplan.odb
source [file dirname [info script]]/constraints.tcl
load_parasitics
set_dont_use $flow_dont_use

# ------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------

# Synthesis buffers carry generated names and are removed, since the
# placer and repair buffer again by location. Kit cells in the wrappers
# keep their hierarchical names and stay.
set block [ord::get_db_block]
set synthesis_buffers {}
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && [regexp {^_[0-9]+_$} [$inst getName]]} {
    lappend synthesis_buffers [$inst getName]
  }
}
if {[llength $synthesis_buffers] > 0} {
  remove_buffers {*}[get_cells $synthesis_buffers]
}
buffer_ports

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

# The placer's own buffering is undone after each timing pass. Kept, it
# left stale arrivals that stopped the second pass in the timer, and
# repair_design buffers the placed netlist afterwards anyway.
set place_density 0.60
if {$::env(FLOW_GPL_TIMING)} {
  global_placement -timing_driven -routability_driven -density $place_density \
    -keep_resize_below_overflow 0
} else {
  global_placement -routability_driven -density $place_density
}

source [file dirname [info script]]/channel_mouths.tcl

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

source [file dirname [info script]]/scan_stitch.tcl

# The ports were buffered before the chains existed, so each scan port
# gets its buffer here, beside its pin.
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set name [regsub -all {[][]} [$bterm getName] _]buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set inner [odb::dbNet_create $block ${name}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x [expr {$y - 2000}]
  $buffer setPlacementStatus PLACED
}
global_connect

write_db $build_dir/3_1_place_gp.odb
