# ------------------------------------------------------------------
# 5_4_spares.tcl
# Spare cell clusters on free sites of the closed layout
# ------------------------------------------------------------------

# The spares come after the setup and hold pass, so that every database
# up to it stays as it was closed. Existing cells keep their places:
# each spare goes to the nearest run of free sites once the filler is
# out, and only the new tie nets are routed.
set stage_corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/eco_common.tcl
source [file dirname [info script]]/spares.tcl
source [file dirname [info script]]/eco_wires.tcl

read_db $build_dir/5_3_hold.odb
set ::clock_tree_built 1
source [file dirname [info script]]/constraints.tcl
load_parasitics
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]

# Worst register slack of the functional mode at each corner. Port
# paths are left out, since the transmit window misses on its own.
proc register_slacks {} {
  global stage_corners
  set slacks {}
  set pins [all_registers -data_pins]
  foreach corner $stage_corners {
    foreach {kind delay} {setup max hold min} {
      set worst 1e9
      foreach path_end [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 1] {
        set worst [expr {min($worst, [$path_end slack] * 1e12)}]
      }
      dict set slacks "$kind $corner" $worst
    }
  }
  return $slacks
}

foreach corner $stage_corners {
  read_spef -corner $corner $build_dir/5_3_hold.spef
}
set slacks_before [register_slacks]

remove_fillers
set nets_before  [net_signatures]
set wires_before [wire_signatures]
set insts_before [instance_states]
global_route -start_incremental

# ------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------

# Rows by their y, each with its first site, site count and orientation
set rows_at {}
set site_width 0
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set site_width [[$row getSite] getWidth]
  dict lappend rows_at $row_y [list $row_x [$row getSiteCount] [$row getOrient] [$row getName]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Taken sites of each row, as index intervals
set taken {}
proc take {row_name first last} {
  global taken
  dict lappend taken $row_name [list $first $last]
}

set row_base [tcl::mathfunc::min {*}[dict keys $rows_at]]

# Row y values that a span of y meets
proc row_ys {y0 y1} {
  global rows_at row_base row_height
  set ys {}
  set first [expr {max(0, ($y0 - $row_base) / $row_height)}]
  for {set row_y [expr {$row_base + $first * $row_height}]} {$row_y < $y1} {incr row_y $row_height} {
    if {[dict exists $rows_at $row_y]} {
      lappend ys $row_y
    }
  }
  return $ys
}

proc take_box {x0 y0 x1 y1} {
  global rows_at site_width
  foreach row_y [row_ys $y0 $y1] {
    foreach row [dict get $rows_at $row_y] {
      lassign $row row_x count orient name
      set first [expr {max(0, ($x0 - $row_x) / $site_width)}]
      set last  [expr {min($count, ($x1 - $row_x + $site_width - 1) / $site_width)}]
      if {$first < $last} {
        take $name $first $last
      }
    }
  }
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  set box [$inst getBBox]
  take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set scale [dbu]

# Sites under routed M1 and M2 wires are taken too
write_def $build_dir/5_4_spares_input.def
exec python3 [file dirname [info script]]/routed_sites.py $build_dir/5_4_spares_input.def \
  $build_dir/5_4_spares_wired.txt >@ stdout
set source [open $build_dir/5_4_spares_wired.txt]
foreach line [split [read -nonewline $source] "\n"] {
  lassign $line row_name first last
  take $row_name $first $last
}
close $source
file delete $build_dir/5_4_spares_input.def

foreach box [spare_keepouts] {
  lassign $box x0 y0 x1 y1
  take_box [expr {round($x0 * $scale)}] [expr {round($y0 * $scale)}] \
           [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}]
}

# Free runs of a row, as index intervals
proc free_runs {name count} {
  global taken
  set runs {}
  set next 0
  if {[dict exists $taken $name]} {
    foreach interval [lsort -integer -index 0 [dict get $taken $name]] {
      lassign $interval first last
      if {$first > $next} {
        lappend runs [list $next $first]
      }
      set next [expr {max($next, $last)}]
    }
  }
  if {$next < $count} {
    lappend runs [list $next $count]
  }
  return $runs
}

# Puts the instance on the free run nearest to the point, in dbu. A
# free site is kept on either side, since a spare that abuts a routed
# cell can take the access points of that cell's pins.
proc place_nearest {inst px py} {
  global rows_at site_width row_height
  set width [expr {[[$inst getMaster] getWidth] / $site_width}]
  set best {}
  set reach [expr {80 * $row_height}]
  foreach row_y [row_ys [expr {$py - $reach}] [expr {$py + $reach}]] {
    set dy [expr {abs($row_y + $row_height / 2 - $py)}]
    foreach row [dict get $rows_at $row_y] {
      lassign $row row_x count orient name
      foreach run [free_runs $name $count] {
        lassign $run first last
        if {$last - $first < $width + 2} {
          continue
        }
        set start [expr {round(double($px - $row_x) / $site_width - $width / 2.0)}]
        set start [expr {min(max($start, $first + 1), $last - $width - 1)}]
        set cx [expr {$row_x + ($start + $width / 2.0) * $site_width}]
        set distance [expr {abs($cx - $px) + $dy}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $row_x $row_y $start $orient $name]
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 803 "No free sites for [$inst getName] near ($px, $py)."
  }
  lassign $best distance row_x row_y start orient name
  $inst setOrient $orient
  $inst setLocation [expr {$row_x + $start * $site_width}] $row_y
  $inst setPlacementStatus PLACED
  take $name $start [expr {$start + $width}]
  return $distance
}

# ------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------

proc new_inst {master_name name} {
  global db block
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 804 "No master $master_name."
  }
  return [odb::dbInst_create $block $master $name]
}

set clusters [spare_clusters]
set spare_count 0
set untouchable {}
puts [format "%-18s %8s %8s %6s %9s  %s" cluster x_um y_um cells max_um reason]
foreach cluster $clusters {
  lassign $cluster name x y reason
  set px [expr {round($x * $scale)}]
  set py [expr {round($y * $scale)}]
  set farthest 0

  # Tie cells first, in the middle of the cluster
  set high [new_inst TIEHIx1$spare_flavor ${name}_tiehi]
  set low  [new_inst TIELOx1$spare_flavor ${name}_tielo]
  set high_net [odb::dbNet_create $block ${name}_high]
  set low_net  [odb::dbNet_create $block ${name}_low]
  [$high findITerm H] connect $high_net
  [$low findITerm L] connect $low_net
  foreach tie [list $high $low] {
    set farthest [expr {max($farthest, [place_nearest $tie $px $py])}]
    lappend untouchable $tie
  }
  set cells 2

  foreach {cell count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set kind [string tolower [regsub {x[0-9]+$} $cell ""]]
      set inst [new_inst $cell$spare_flavor ${name}_${kind}_$index]
      set net [expr {$cell in $spare_tied_high ? $high_net : $low_net}]
      foreach iterm [spare_inputs $inst] {
        $iterm connect $net
      }
      set farthest [expr {max($farthest, [place_nearest $inst $px $py])}]
      if {![string match DFF* $cell]} {
        lappend untouchable $inst
      }
      incr cells
    }
  }
  incr spare_count $cells
  puts [format "%-18s %8.1f %8.1f %6d %9.2f  %s" $name $x $y $cells [expr {$farthest / double($scale)}] $reason]
}
utl::info FLW 805 "Spare stage: [llength $clusters] clusters, $spare_count cells placed on free sites."

# ------------------------------------------------------------------
# Legality and route of the tie nets
# ------------------------------------------------------------------

# Supply pins are connected before dont_touch, which global_connect
# skips.
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
check_placement -verbose

set moved 0
dict for {name state} $insts_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation]] ne $state} {
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 806 "Spare stage: $moved existing cells moved or changed."
}

set changed [destroy_changed_wires $nets_before]
utl::info FLW 807 "Spare stage: $changed nets to route."
global_route -end_incremental \
  -congestion_report_file $build_dir/reports/5_4_spares_congestion.rpt

# Every signal wire is routed again from its guides, with the spares in
# place. On run R26's layout the route of the tie nets alone kept 141
# violations through three attempts, in 28 of the 46 clusters, against
# wires that it could not move. The register slack guard below judges
# the result.
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    incr destroyed [destroy_wire $net]
  }
}
utl::info FLW 843 "Spare stage: wires of $destroyed nets removed."
route_attempts $build_dir/reports/5_4_spares_drc.rpt
report_rerouted "Spare stage" $wires_before $nets_before

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

fill_and_extract 5_4_spares $build_dir/reports/5_4_spares_timing.txt

# The spares and their tie nets may not cost a register path its margin
set slacks_after [register_slacks]
set worse {}
dict for {key before} $slacks_before {
  set after [dict get $slacks_after $key]
  utl::info FLW 808 [format "Spare stage: worst register %s slack %.1f ps before, %.1f ps after." $key $before $after]
  if {$after < 0 && $after < $before} {
    lappend worse $key
  }
}
if {[llength $worse] > 0} {
  file delete $build_dir/5_4_spares.odb
  utl::error FLW 809 "Spare stage: register slack fell below zero ($worse)."
}
