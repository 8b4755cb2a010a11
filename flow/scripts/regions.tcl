# ------------------------------------------------------------------
# regions.tcl
# Link group fences beside their west-edge pins
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top  [expr {[$core yMax] / double($dbu)}]
set group_height [expr {([$core yMax] - [$core yMin]) / double($dbu) / 4.0}]

# Each fence holds the receive capture flops and the transmit output
# stage of one group at low density. A channel of 3 um above and below
# and the rest of the link column stay free for clock and repair
# buffers, which join no fence.
set region_fill    0.35
set region_gap     3.0
set region_min     4.32

proc db_insts {cells} {
  set insts {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} {
      lappend insts $inst
    }
  }
  return $insts
}

proc in_unit {name unit} {
  return [regexp "(^|\[./\])${unit}\[./\]" $name]
}

for {set group 0} {$group < 4} {incr group} {
  set members {}

  # Receive capture flops and the cells between them and the pins
  set ports [get_ports [list rx_data${group}* rx_valid${group}]]
  lappend members {*}[db_insts [get_fanout -from $ports -flat -only_cells]]

  # Transmit output flops and the lane muxes after them. Synthesis keeps
  # the names of flops and kit cells only, so the muxes are found as the
  # cells that lie both behind the flops and ahead of the pins.
  set ports [get_ports [list tx_data${group}* tx_valid${group} tx_fclk${group}]]
  set output_flops {}
  set output_cone {}
  foreach cell [get_fanin -to $ports -flat -only_cells] {
    if {[in_unit [get_full_name $cell] u_link_tx${group}]} {
      lappend members [sta::sta_to_db_inst $cell]
      lappend output_flops $cell
    } else {
      lappend output_cone {*}[db_insts $cell]
    }
  }
  set behind_flops [get_fanout -from [get_pins -of_objects $output_flops -filter "direction == output"] \
                      -flat -only_cells]
  foreach inst [db_insts $behind_flops] {
    if {$inst in $output_cone} {
      lappend members $inst
    }
  }

  # Sorted by name: a handle is an address, and its order changes from
  # run to run. Runs R11 and R14, clean checkouts of one flow, wrote the
  # groups' members in different orders, which was the only difference
  # between their floorplans, and their placements differed from there.
  set by_name {}
  foreach inst $members {
    dict set by_name [$inst getName] $inst
  }
  set members [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
  foreach inst $members {
    if {[[$inst getMaster] isBlock]} {
      utl::error FLW 301 "Link group $group reaches macro [$inst getName]."
    }
  }
  if {[llength $members] < 66} {
    utl::error FLW 303 "Link group $group has only [llength $members] capture and output cells."
  }

  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set top    [expr {$core_top - $group * $group_height - $region_gap}]
  set bottom [expr {$core_top - ($group + 1) * $group_height + $region_gap}]
  set width  [expr {max($region_min, $area / $region_fill / ($top - $bottom))}]
  set width  [expr {ceil($width / 0.054) * 0.054}]

  set region [odb::dbRegion_create $block link_group$group]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region \
    [expr {round($core_left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round(($core_left + $width) * $dbu)}] [expr {round($top * $dbu)}]
  set fence [odb::dbGroup_create $region link_group$group]
  foreach inst $members {
    $fence addInst $inst
  }
  utl::info FLW 302 [format "Link group %d: %d cells, %.1f um2, fence %.2f x %.2f um." \
    $group [llength $members] $area $width [expr {$top - $bottom}]]
}
