# ------------------------------------------------------------------
# pins.tcl
# Port placement by edge and group
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_left  [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top   [expr {[$core yMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# M4 carries pins on the west and east edges, M5 on the north edge.
# Both have a 48 nm track pitch with a 12 nm offset.
set track_pitch  0.048
set track_offset 0.012
set min_pitch    [expr {2 * $track_pitch}]

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc on_track {value} {
  global track_pitch track_offset
  return [expr {$track_offset + round(($value - $track_offset) / $track_pitch) * $track_pitch}]
}

# Spreads the ports evenly over one stretch of an edge, in list order
# from the start coordinate towards the end coordinate.
proc place_row {ports edge start end} {
  global die_width die_height min_pitch
  set count [llength $ports]
  set pitch [expr {($end - $start) / double($count)}]
  if {abs($pitch) < $min_pitch} {
    utl::error FLW 401 "[llength $ports] ports do not fit the $edge edge from $start to $end."
  }
  for {set index 0} {$index < $count} {incr index} {
    set position [on_track [expr {$start + ($index + 0.5) * $pitch}]]
    switch $edge {
      west  { place_pin -pin_name [lindex $ports $index] -layer M4 \
                -location [list 0 $position] -pin_size {0.24 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name [lindex $ports $index] -layer M4 \
                -location [list $die_width $position] -pin_size {0.24 0.024} -force_to_die_boundary }
      north { place_pin -pin_name [lindex $ports $index] -layer M5 \
                -location [list $position $die_height] -pin_size {0.024 0.24} -force_to_die_boundary }
    }
  }
}

# ------------------------------------------------------------------
# West edge: link groups
# ------------------------------------------------------------------

# Group 0 is northmost. Each group takes a quarter of the core height,
# receive lanes above transmit lanes.
set group_height [expr {($core_top - $core_bottom) / 4.0}]
for {set group 0} {$group < 4} {incr group} {
  set ports [concat \
    rx_fclk$group rx_valid$group [bus rx_data$group 32] \
    tx_fclk$group tx_valid$group [bus tx_data$group 32]]
  set top [expr {$core_top - $group * $group_height - 1.0}]
  place_row $ports west $top [expr {$top - $group_height + 2.0}]
}

# ------------------------------------------------------------------
# East edge: data-bank port
# ------------------------------------------------------------------

set ports [concat \
  db_cmd_valid db_cmd_ready db_cmd_write \
  [bus db_cmd_addr 15] [bus db_cmd_id 9] [bus db_wdata 256] \
  db_rdata_valid [bus db_rdata_id 10] [bus db_rdata 256]]
place_row $ports east [expr {$core_top - 1.0}] [expr {$core_bottom + 1.0}]

# ------------------------------------------------------------------
# North edge: clock, resets, AXI4-Lite and scan
# ------------------------------------------------------------------

# Ports go between the north-edge macros, clear of their halos. The
# clock enters in the middle, between VB1 and the register files.
set keep_clear 4.0
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$core yMax] - [$box yMax] < $dbu} {
      lappend spans [list [expr {[$box xMin] / double($dbu) - $keep_clear}] \
                          [expr {[$box xMax] / double($dbu) + $keep_clear}]]
    }
  }
}
set spans [lsort -real -index 0 $spans]
set free {}
set from $core_left
foreach span $spans {
  lassign $span left right
  if {$left > $from} {
    lappend free [list $from $left]
  }
  set from [expr {max($from, $right)}]
}
lappend free [list $from $core_right]

set middle [expr {$die_width / 2.0}]
set middle_span {}
foreach span $free {
  if {[lindex $span 0] < $middle && $middle < [lindex $span 1]} {
    set middle_span $span
  }
}
if {$middle_span eq "" || [lindex $free 0] eq $middle_span || [lindex $free end] eq $middle_span} {
  utl::error FLW 402 "The middle of the north edge is not between two macro groups."
}

set write_channel [concat \
  cfg_awvalid cfg_awready [bus cfg_awaddr 12] \
  cfg_wvalid cfg_wready [bus cfg_wdata 32] [bus cfg_wstrb 4] \
  cfg_bvalid cfg_bready [bus cfg_bresp 2]]
set read_channel [concat \
  cfg_arvalid cfg_arready [bus cfg_araddr 12] \
  cfg_rvalid cfg_rready [bus cfg_rdata 32] [bus cfg_rresp 2]]

place_row [concat [bus scan_in 16] $write_channel] north {*}[lindex $free 0]
place_pin -pin_name core_clk -layer M5 -location [list [on_track $middle] $die_height] \
  -pin_size {0.024 0.24} -force_to_die_boundary
place_row {scan_clk scan_mode scan_en rst_core_n} north \
  [lindex $middle_span 0] [expr {$middle - 1.0}]
place_row {rst_cfg_n rst_rx_n cfg_clk_out} north \
  [expr {$middle + 1.0}] [lindex $middle_span 1]
place_row [concat $read_channel [bus scan_out 16]] north {*}[lindex $free end]

# ------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 403 "Port [$bterm getName] has no place."
  }
}
