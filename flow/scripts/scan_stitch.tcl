# ------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains by clock domain and location
# ------------------------------------------------------------------

set block [ord::get_db_block]
set chain_count 16

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# Follows a flop output through buffers and inverters and returns the
# input pins that it reaches.
proc output_loads {inst} {
  set loads {}
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend loads port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Receive clocks are asynchronous to each other and to the core_clk
# family (core_clk, cfg_clk and their forwarded copies).
proc clock_family {domain} {
  if {[regexp {rx_fclk[0-9]+} $domain family]} {
    return $family
  }
  return core
}

# ------------------------------------------------------------------
# Flops and their functional clocks
# ------------------------------------------------------------------

# The functional clock at a flop's clock pin names its domain. scan_clk
# is left out, should the constraints define it.
set domain_of [dict create]
foreach cell [get_cells -filter "ref_name =~ SDF*" *] {
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set clocks {}
  foreach clock [get_property $clock_pin clocks] {
    if {[get_name $clock] ne "scan_clk"} {
      lappend clocks [get_name $clock]
    }
  }
  set name [[sta::sta_to_db_inst $cell] getName]
  if {[llength $clocks] == 0} {
    utl::error FLW 501 "Scan flop $name has no functional clock."
  }
  dict set domain_of $name [join [lsort $clocks] +]
}

# ------------------------------------------------------------------
# Synchronizer stages
# ------------------------------------------------------------------

# A first stage samples a flop of another clock family or a reset port,
# and feeds exactly one flop of its own domain, the second stage. It is
# stitched right ahead of that stage, so that its output reaches nothing
# else and no chain ends on it.
set second_of [dict create]
dict for {name domain} $domain_of {
  set inst [$block findInst $name]
  set loads [output_loads $inst]
  if {[llength $loads] != 1 || [lindex $loads 0] eq "port"} {
    continue
  }
  set load [lindex $loads 0]
  set next [[$load getInst] getName]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $domain_of $next]
      || [dict get $domain_of $next] ne $domain} {
    continue
  }
  set data_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == D"]
  foreach start [get_fanin -to $data_pin -flat -startpoints_only] {
    if {[get_property $start is_port]} {
      set crossing [string match rst_* [get_full_name $start]]
    } else {
      set source [[sta::sta_to_db_inst [get_cells -of_objects $start]] getName]
      set crossing [expr {[dict exists $domain_of $source]
        && [clock_family [dict get $domain_of $source]] ne [clock_family $domain]}]
    }
    if {$crossing} {
      dict set second_of $name $next
      break
    }
  }
}
utl::info FLW 505 "Found [dict size $second_of] synchronizer first stages."

# ------------------------------------------------------------------
# Units by domain
# ------------------------------------------------------------------

# A unit is one flop, or a first stage with its second stage, placed at
# the second stage.
set second_stages [dict values $second_of]
set units [dict create]
dict for {name domain} $domain_of {
  if {$name in $second_stages} {
    continue
  }
  set members [list $name]
  set anchor $name
  if {[dict exists $second_of $name]} {
    set anchor [dict get $second_of $name]
    lappend members $anchor
  }
  set location [[$block findInst $anchor] getLocation]
  dict lappend units $domain [list {*}$location $members]
}

# ------------------------------------------------------------------
# Chains per domain
# ------------------------------------------------------------------

# Every domain gets one chain, and the rest go by flop count, largest
# remainder first.
set total [dict size $domain_of]
set domains [dict keys $units]
if {[llength $domains] > $chain_count} {
  utl::error FLW 503 "[llength $domains] clock domains do not fit $chain_count chains."
}
set shares {}
set given 0
foreach domain $domains {
  set flops 0
  foreach unit [dict get $units $domain] {
    incr flops [llength [lindex $unit 2]]
  }
  set ideal [expr {double($flops) * $chain_count / $total}]
  set chains($domain) [expr {max(1, int($ideal))}]
  incr given $chains($domain)
  lappend shares [list $domain [expr {$ideal - int($ideal)}]]
}
foreach share [lsort -real -decreasing -index 1 $shares] {
  if {$given >= $chain_count} {
    break
  }
  incr chains([lindex $share 0])
  incr given
}
while {$given > $chain_count} {
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 [array get chains]] 0]
  incr chains($largest) -1
  incr given -1
}

# ------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------

# A domain is cut into vertical strips of equal flop count, one chain
# each, and each strip is walked in a serpentine over 5 um bands.
set dbu [$block getDbUnitsPerMicron]
set band [expr {5 * $dbu}]
set chain_list {}
foreach domain $domains {
  set sorted [lsort -integer -index 0 [dict get $units $domain]]
  set size [llength $sorted]
  for {set strip 0} {$strip < $chains($domain)} {incr strip} {
    set first [expr {$strip * $size / $chains($domain)}]
    set last  [expr {($strip + 1) * $size / $chains($domain) - 1}]
    # Falling-edge flops go first, each part in its own serpentine, so
    # that in shift every stage takes its predecessor's bit once per
    # cycle: a falling-edge flop after a rising-edge one would take the
    # bit that its predecessor took half a cycle earlier.
    set keyed(falling) {}
    set keyed(rising) {}
    foreach unit [lrange $sorted $first $last] {
      lassign $unit x y names
      set row [expr {$y / $band}]
      set master [[[$block findInst [lindex $names 0]] getMaster] getName]
      set edge [expr {[string match SDFL* $master] ? "falling" : "rising"}]
      lappend keyed($edge) [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    set order {}
    set centre 0
    foreach edge {falling rising} {
      foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed($edge)]] {
        lappend order {*}[lindex $item 2 2]
        incr centre [lindex $item 2 0]
      }
    }
    set count [expr {[llength $keyed(falling)] + [llength $keyed(rising)]}]

    # The clock divider is clocked at the root of the tree, about 300 ps
    # ahead of the other registers, so it ends its chain: as the scan
    # source of another flop it missed hold by 167 ps at FF.
    set divider [lsearch -glob $order u_clk_rst.cfg_divider*]
    if {$divider >= 0} {
      set name [lindex $order $divider]
      set order [linsert [lreplace $order $divider $divider] end $name]
    }
    lappend chain_list [list [expr {double($centre) / $count}] $domain $order]
  }
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

# Chains go to the scan ports from west to east. Each flop's inverting
# output drives the next scan input.
set report [open $build_dir/reports/scan_chains.txt w]
puts $report [format "%-6s %-12s %7s  %s" chain domain flops "first / last"]
set index 0
foreach chain [lsort -real -index 0 $chain_list] {
  lassign $chain centre domain order
  set net [port_net $block "scan_in\[$index\]"]
  foreach name $order {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
  }
  $scan_out connect $net
  puts $report [format "%-6d %-12s %7d  %s / %s" $index $domain [llength $order] \
    [lindex $order 0] [lindex $order end]]
  incr index
}
close $report

# ------------------------------------------------------------------
# Former scan output drivers
# ------------------------------------------------------------------

set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      continue
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set loaded 1
        }
      }
    }
    if {!$loaded} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          odb::dbNet_destroy [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}
utl::info FLW 504 "Stitched [dict size $domain_of] flops into $index chains."
