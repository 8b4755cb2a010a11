# ------------------------------------------------------------------
# macros.tcl
# Macro placement, halos, rows and taps
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

proc find_macro {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 201 "Macro pattern $pattern matches [llength $found] instances."
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# place_macro puts the pins on tracks, which can move a macro on the
# north edge past the core by a fraction of a track. It then goes down
# by one M4 pitch.
proc put_macro {inst x y orient} {
  set block [ord::get_db_block]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  if {[[$inst getBBox] yMax] > [[$block getCoreArea] yMax]} {
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y - 0.048}]] \
      -orientation $orient
  }
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------

# Channel widths leave at least 14 um of rows between halos, since a
# shorter row beside a macro gets no tap.
set macro_halo    2.0
set link_width    30.0
set bank_channel  24.0
set clock_gap     24.0
set rf_channel    20.0

foreach bank {0 1 2 3} {
  set tag_bank($bank) [find_macro $block *u_tag_bank${bank}*]
}
set victim_buffer(0) [find_macro $block *u_vb0*]
set victim_buffer(1) [find_macro $block *u_vb1*]
set plru_rf          [find_macro $block *u_plru_rf*]
set pmt_rf           [find_macro $block *u_pmt_rf*]

lassign [macro_size $tag_bank(0)] bank_width bank_height
lassign [macro_size $victim_buffer(0)] buffer_width buffer_height
lassign [macro_size $plru_rf] plru_width plru_height
lassign [macro_size $pmt_rf] pmt_width pmt_height

# ------------------------------------------------------------------
# Tag banks
# ------------------------------------------------------------------

# Pins of an unmirrored fakeram are on its west edge. TB0 and TB2 are
# mirrored so that each pair faces its channel, where the compare of
# both banks sits. TB1 and TB2 stand back to back.
set bank_x(0) [expr {$core_left + $link_width}]
set bank_x(1) [expr {$bank_x(0) + $bank_width + $bank_channel}]
set bank_x(2) [expr {$bank_x(1) + $bank_width}]
set bank_x(3) [expr {$bank_x(2) + $bank_width + $bank_channel}]
foreach bank {0 1 2 3} orient {MY R0 MY R0} {
  put_macro $tag_bank($bank) $bank_x($bank) $core_bottom $orient
}

# ------------------------------------------------------------------
# Victim buffers
# ------------------------------------------------------------------

# VB0 and VB1 stand on the north edge above the first bank pair and
# face each other across the flit channel.
set buffer_y [expr {$core_top - $buffer_height}]
put_macro $victim_buffer(0) $bank_x(0) $buffer_y MY
put_macro $victim_buffer(1) $bank_x(1) $buffer_y R0

# ------------------------------------------------------------------
# Register files
# ------------------------------------------------------------------

# PLRU and PMT payload sit on the north edge east of the clock entry in
# the middle, above the tag pipeline control, facing each other.
set middle [expr {($core_left + $core_right) / 2.0}]
set plru_x [expr {$middle + $clock_gap / 2.0}]
if {$plru_x - ($bank_x(1) + $buffer_width) < 14.0 + 2 * $macro_halo} {
  utl::error FLW 203 "The clock entry between VB1 and the PLRU file is too narrow."
}
set pmt_x  [expr {$plru_x + $plru_width + $rf_channel}]
put_macro $plru_rf $plru_x [expr {$core_top - $plru_height}] MY
put_macro $pmt_rf  $pmt_x  [expr {$core_top - $pmt_height}] R0

set east_space [expr {$core_right - max($bank_x(3) + $bank_width, $pmt_x + $pmt_width)}]
if {$east_space < 14.0 + $macro_halo} {
  utl::error FLW 202 "Only $east_space um between the macros and the east core edge."
}

# ------------------------------------------------------------------
# Halos
# ------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# ------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------

tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width 14
