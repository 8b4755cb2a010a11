# ------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan, pin, scan and layer targets of a placed database
# ------------------------------------------------------------------

set flow_scripts [file normalize [file dirname [info script]]/../flow/scripts]
set ::env(FLOW_BUILD) [file dirname $::env(CHECK_DB)]
if {![info exists ::env(FLOW_SDC)]} {
  set ::env(FLOW_SDC) constraints/func.sdc
}
set stage_corners {slow}
source $flow_scripts/setup.tcl

read_db $::env(CHECK_DB)
source $flow_scripts/constraints.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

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

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Reads 'set NAME VALUE' from a flow script, the way the flow sets it.
proc flow_setting {file name} {
  global flow_scripts
  set handle [open $flow_scripts/$file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^\\s*set\\s+$name\\s+(.+?)\\s*$" $text -> value]} {
    return ""
  }
  return [string trim $value "{}"]
}

# ------------------------------------------------------------------
# Utilization and outline
# ------------------------------------------------------------------

# The floorplan is sized at 54% in a 1.6:1 core. Placement adds the
# scan flops, taps and repair buffers on top of that.
set utilization_setting [flow_setting floorplan.tcl utilization]
result [expr {$utilization_setting eq "0.54"}] utilization_setting \
  "floorplan utilization is $utilization_setting"
set aspect_setting [flow_setting floorplan.tcl aspect_ratio]
result [expr {$aspect_setting eq "1.6"}] aspect_setting "floorplan aspect ratio is $aspect_setting"

set core_width  [microns [expr {[$core xMax] - [$core xMin]}]]
set core_height [microns [expr {[$core yMax] - [$core yMin]}]]
set aspect [expr {$core_width / $core_height}]
result [expr {abs($aspect - 1.6) <= 0.02}] core_aspect [format "%.3f (%.2f x %.2f um)" \
  $aspect $core_width $core_height]

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_SPACER}} {
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set utilization [expr {$used / ($core_width * $core_height)}]
result [expr {$utilization >= 0.50 && $utilization <= 0.65}] utilization \
  [format "%.1f%% of the core (50%% to 65%% after placement)" [expr {100 * $utilization}]]

# ------------------------------------------------------------------
# Macros: orientation, place, halos and facing pins
# ------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 8}] macro_count "[llength $macros] macros"

set halo_setting [flow_setting macros.tcl macro_halo]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  result [expr {$orient in {R0 MX MY R180}}] orientation "$name $orient"
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set edge [expr {min([$box yMin] - [$core yMin], [$core yMax] - [$box yMax])}]
  result [expr {$inside && $edge < 0.27 * $dbu}] core_edge \
    [format "%s %.3f um from the core edge" $name [microns $edge]]
  set halo [$inst getHalo]
  set halo_ok [expr {$halo ne "NULL"}]
  if {$halo_ok} {
    foreach side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
      if {[microns $side] < $halo_setting} {
        set halo_ok 0
      }
    }
  }
  result $halo_ok halo "$name has a halo of at least $halo_setting um"
}

# Rows stop at each halo, and once the cells sit on rows no cell centre
# lies on a macro or its halo. Global placement spreads cells by density
# only, so before legalization the cells are counted but not judged.
set row_faults 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set halo [$macro getHalo]
    if {[$box xMin] < [$keep xMax] + [$halo xMax] && [$keep xMin] - [$halo xMin] < [$box xMax]
        && [$box yMin] < [$keep yMax] + [$halo yMax] && [$keep yMin] - [$halo yMin] < [$box yMax]} {
      incr row_faults
    }
  }
}
result [expr {$row_faults == 0}] row_keep_out "$row_faults rows reach into macros or halos"

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set off_grid 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    lassign [$inst getLocation] x y
    if {($y - [$core yMin]) % $row_height != 0 || ($x - [$core xMin]) % $site_width != 0} {
      incr off_grid
    }
  }
}
set legal [expr {$off_grid == 0}]

set on_macros 0
set in_halos 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach macro $macros {
    set keep [$macro getBBox]
    set halo [$macro getHalo]
    if {$x > [$keep xMin] && $x < [$keep xMax] && $y > [$keep yMin] && $y < [$keep yMax]} {
      incr on_macros
    } elseif {$x > [$keep xMin] - [$halo xMin] && $x < [$keep xMax] + [$halo xMax]
              && $y > [$keep yMin] - [$halo yMin] && $y < [$keep yMax] + [$halo yMax]} {
      incr in_halos
    }
  }
}
if {$legal} {
  result [expr {$on_macros == 0 && $in_halos == 0}] cell_keep_out \
    "$on_macros cells on macros, $in_halos in halos"
} else {
  puts "NOTE cell_keep_out: not legalized yet, $on_macros cells on macros and $in_halos in halos\
    are left to legalization, which places on rows only"
}

set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [expr {[$box xMax] - [$box xMin]}]] < 14.0} {
    incr short_rows
  }
}
result [expr {$short_rows == 0}] short_rows "$short_rows rows under 14 um"

set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
result [expr {$soft >= 4}] channel_mouths "$soft soft blockages at channel mouths"

# Each pair faces its channel: the western macro mirrored so that its
# pins are on its east edge, the eastern one unmirrored.
proc find_macro {pattern} {
  global macros
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  return ""
}
foreach pair {{*u_tag_bank0* *u_tag_bank1*} {*u_tag_bank2* *u_tag_bank3*} {*u_vb0* *u_vb1*}} {
  lassign $pair west_pattern east_pattern
  set west [find_macro $west_pattern]
  set east [find_macro $east_pattern]
  if {$west eq "" || $east eq ""} {
    result 0 facing "$pair not found"
    continue
  }
  set facing [expr {[$west getOrient] in {MY R180} && [$east getOrient] in {R0 MX}
                    && [[$west getBBox] xMax] < [[$east getBBox] xMin]}]
  result $facing facing "[$west getName] [$west getOrient], [$east getName] [$east getOrient]"
}

# ------------------------------------------------------------------
# Pins: sides, layers and group order
# ------------------------------------------------------------------

proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}

proc pin_layer {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  return [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
}

proc pin_y {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set wrong_side {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend wrong_side "$name unplaced"
    continue
  }
  switch -glob $name {
    rx_* - tx_* { set side west }
    db_*        { set side east }
    default     { set side north }
  }
  if {[pin_side $bterm] ne $side} {
    lappend wrong_side "$name on [pin_side $bterm]"
  }
  set layer [dict get {west M4 east M4 north M5} $side]
  if {[pin_layer $bterm] ne $layer} {
    lappend wrong_layer "$name on [pin_layer $bterm]"
  }
}
result [expr {[llength $wrong_side] == 0}] pin_sides \
  "[llength $wrong_side] misplaced [lrange $wrong_side 0 4]"
result [expr {[llength $wrong_layer] == 0}] pin_layers \
  "[llength $wrong_layer] on other layers [lrange $wrong_layer 0 4]"

# Groups in order from the north, each group's receive lanes above its
# transmit lanes and no other pin between them.
set order_ok 1
set previous_low ""
for {set group 0} {$group < 4} {incr group} {
  set rx_ys {}
  set tx_ys {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp "^rx_(fclk|valid|data)$group\(\\\[|$)" $name]} {
      lappend rx_ys [pin_y $bterm]
    } elseif {[regexp "^tx_(fclk|valid|data)$group\(\\\[|$)" $name]} {
      lappend tx_ys [pin_y $bterm]
    }
  }
  if {[llength $rx_ys] != 34 || [llength $tx_ys] != 34} {
    set order_ok 0
    continue
  }
  set rx_low  [tcl::mathfunc::min {*}$rx_ys]
  set tx_high [tcl::mathfunc::max {*}$tx_ys]
  set high [tcl::mathfunc::max {*}$rx_ys]
  set low  [tcl::mathfunc::min {*}$tx_ys]
  if {$tx_high >= $rx_low} {
    set order_ok 0
  }
  if {$previous_low ne "" && $high >= $previous_low} {
    set order_ok 0
  }
  foreach bterm [$block getBTerms] {
    set y [pin_y $bterm]
    if {[pin_side $bterm] eq "west" && $y > $low && $y < $high
        && ![regexp "^(rx|tx)_(fclk|valid|data)$group\(\\\[|$)" [$bterm getName]]} {
      set order_ok 0
    }
  }
  set previous_low $low
}
result $order_ok link_groups "groups 0 to 3 from the north, each receive above transmit"

set clock_pin [$block findBTerm core_clk]
set clock_box [[lindex [$clock_pin getBPins] 0] getBBox]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set offset [microns [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - $middle)}]]
result [expr {[pin_side $clock_pin] eq "north" && $offset <= 2.0}] clock_entry \
  [format "core_clk %.2f um from the middle of the north edge" $offset]

# ------------------------------------------------------------------
# Link group fences
# ------------------------------------------------------------------

# Each group's fence lies on the west core edge within the group's pin
# span, and once legalized every member sits inside it.
set fences 0
set outside 0
foreach region [$block getRegions] {
  if {![string match link_group* [$region getName]]} {
    continue
  }
  incr fences
  set box [lindex [$region getBoundaries] 0]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set cell [$inst getBBox]
      if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax]
          || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
        incr outside
      }
    }
  }
  if {[$box xMin] != [$core xMin]} {
    incr outside
  }
}
result [expr {$fences == 4}] link_fences "$fences link group fences"
if {$legal} {
  result [expr {$outside == 0}] fence_members "$outside fence members outside their fence"
} else {
  puts "NOTE fence_members: not legalized yet, $outside members outside their fence"
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Returns the pins that a net reaches through buffers and inverters.
proc reached_pins {net} {
  set reached {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend reached $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend reached $iterm
      }
    }
  }
  return $reached
}

set scan_flops [dict create]
foreach cell [get_cells -filter "ref_name =~ SDF*" *] {
  set clocks {}
  foreach clock [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] clocks] {
    if {[get_name $clock] ne "scan_clk"} {
      lappend clocks [get_name $clock]
    }
  }
  dict set scan_flops [[sta::sta_to_db_inst $cell] getName] [join [lsort $clocks] +]
}

set chained [dict create]
set chain_count 0
set chain_faults {}

# In shift, a falling-edge flop behind a rising-edge one takes the bit
# that its predecessor took half a cycle earlier, so each chain holds
# its falling-edge flops first.
set edge_faults {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set domains {}
  set length 0
  set last ""
  set ended ""
  set rising_seen ""
  while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
    set next ""
    foreach pin [reached_pins $net] {
      if {[string match *dbBTerm* $pin] && [$pin getName] eq "scan_out\[$index\]"} {
        set ended "scan_out\[$index\]"
      } elseif {[string match *dbITerm* $pin] && [[$pin getMTerm] getName] eq "SI"} {
        set next [$pin getInst]
      }
    }
    if {$ended ne "" || $next eq ""} {
      break
    }
    set name [$next getName]
    if {[dict exists $chained $name]} {
      lappend chain_faults "$name in two chains"
      break
    }
    dict set chained $name $index
    if {[dict exists $scan_flops $name]} {
      dict set domains [dict get $scan_flops $name] 1
    }
    set master [[$next getMaster] getName]
    if {[string match SDFL* $master] && $rising_seen ne ""} {
      lappend edge_faults "chain $index: $name after $rising_seen"
    } elseif {![string match SDFL* $master] && $rising_seen eq ""} {
      set rising_seen $name
    }
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$length == 0} {
    continue
  }
  incr chain_count
  if {$ended eq ""} {
    lappend chain_faults "chain $index does not reach scan_out\[$index\]"
  }
  if {[dict size $domains] != 1} {
    lappend chain_faults "chain $index has clocks [dict keys $domains]"
  }
  dict set chain_last $index $last
}
result [expr {$chain_count == 16}] scan_chains "$chain_count chains"
result [expr {[dict size $chained] == [dict size $scan_flops]}] scan_coverage \
  "[dict size $chained] of [dict size $scan_flops] scan flops on chains"
result [expr {[llength $chain_faults] == 0}] scan_domains \
  "[llength $chain_faults] faults [lrange $chain_faults 0 3]"
result [expr {[llength $edge_faults] == 0}] scan_edge_order \
  "[llength $edge_faults] falling-edge flops after a rising-edge one [lrange $edge_faults 0 1]"

# A first stage samples another clock family or a reset port and feeds
# one flop of its own domain, apart from the scan input of the next
# flop. No chain may end on one.
proc clock_family {domain} {
  if {[regexp {rx_fclk[0-9]+} $domain family]} {
    return $family
  }
  return core
}
proc first_stage {name} {
  global block scan_flops
  set inst [$block findInst $name]
  set domain [dict get $scan_flops $name]
  set loads {}
  foreach pin [reached_pins [[$inst findITerm QN] getNet]] {
    if {[string match *dbBTerm* $pin]} {
      if {![string match scan_out* [$pin getName]]} {
        lappend loads port
      }
    } elseif {[[$pin getMTerm] getName] ne "SI"} {
      lappend loads $pin
    }
  }
  if {[llength $loads] != 1 || [lindex $loads 0] eq "port"} {
    return 0
  }
  set load [lindex $loads 0]
  set next [[$load getInst] getName]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $scan_flops $next]
      || [dict get $scan_flops $next] ne $domain} {
    return 0
  }
  set data_pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == D"]
  foreach start [get_fanin -to $data_pin -flat -startpoints_only] {
    if {[get_property $start is_port]} {
      if {[string match rst_* [get_full_name $start]]} {
        return 1
      }
    } else {
      set source [[sta::sta_to_db_inst [get_cells -of_objects $start]] getName]
      if {[dict exists $scan_flops $source]
          && [clock_family [dict get $scan_flops $source]] ne [clock_family $domain]} {
        return 1
      }
    }
  }
  return 0
}
set bad_ends {}
if {[info exists chain_last]} {
  dict for {index inst} $chain_last {
    if {[first_stage [$inst getName]]} {
      lappend bad_ends "chain $index ends on [$inst getName]"
    }
  }
}
result [expr {[llength $bad_ends] == 0}] chain_ends \
  "[llength $bad_ends] chains end on a synchronizer first stage [lrange $bad_ends 0 3]"

set enable_faults 0
set scan_enable [[$block findBTerm scan_en] getNet]
set enabled {}
foreach pin [reached_pins $scan_enable] {
  if {[string match *dbITerm* $pin]} {
    dict set enabled [$pin getInst] [[$pin getMTerm] getName]
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|ICG)} $master] && !([dict exists $enabled $inst]
      && [dict get $enabled $inst] eq "SE")} {
    incr enable_faults
  }
}
result [expr {$enable_faults == 0}] scan_enable "$enable_faults scan flops or clock gates off scan_en"

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set signal_layers [flow_setting setup.tcl signal_layers]
set clock_layers  [flow_setting setup.tcl clock_layers]
set allowed {M1 M2 M3 M4 M5 M6 M7}
result [expr {[lindex $signal_layers 0] in $allowed && [lindex $signal_layers 1] in $allowed}] \
  signal_layers "signals on $signal_layers"
result [expr {[lindex $clock_layers 0] in $allowed && [lindex $clock_layers 1] in $allowed}] \
  clock_layers "clocks on $clock_layers"
set top_level [$block getMaxRoutingLayer]
result [expr {$top_level <= 7}] router_layers "router top layer M$top_level"

# Placement has no signal wires yet, so special wires and port shapes
# are checked here.
set upper_signal {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9} && !$supply} {
        lappend upper_signal [$net getName]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9} && !$supply} {
          lappend upper_signal [$bterm getName]
        }
      }
    }
  }
}
result [expr {[llength $upper_signal] == 0}] supply_layers \
  "[llength $upper_signal] signal shapes on M8 or M9"

set straps [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set straps [[$box getTechLayer] getName] 1
      }
    }
  }
}
result [expr {[dict exists $straps M8] && [dict exists $straps M9]}] upper_straps \
  "supply straps on [lsort [dict keys $straps]]"

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures > 0} {
  puts "check_floorplan: $failures targets missed"
  exit 1
}
puts "check_floorplan: every target met"
