# ------------------------------------------------------------------
# clock_tree.tcl
# Procedures of the designed clock distribution
# ------------------------------------------------------------------

# A point is a list {x y item}, with x and y in database units.

proc points_center {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
}

# Two halves of equal count, cut across the longer side of the box
proc split_points {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Half the perimeter of the points' box, in database units
proc points_span {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Clusters of at most size points each, and at most span across, by
# repeated halving
proc cluster_points {points size span} {
  if {[llength $points] <= 1 || ([llength $points] <= $size && [points_span $points] <= $span)} {
    return [list $points]
  }
  set clusters {}
  foreach half [split_points $points] {
    lappend clusters {*}[cluster_points $half $size $span]
  }
  return $clusters
}

# A cluster of one point joins the nearest cluster with room within
# span. A leaf driver behind a single register ran 12 ps ahead of
# every other leaf in run R09 and set core_clk's earliest arrival.
proc merge_small {clusters size span} {
  set merged $clusters
  for {set index 0} {$index < [llength $merged]} {incr index} {
    set small [lindex $merged $index]
    if {[llength $small] > 1} {
      continue
    }
    lassign [points_center $small] x y
    set best -1
    for {set other 0} {$other < [llength $merged]} {incr other} {
      set cluster [lindex $merged $other]
      if {$other == $index || [llength $cluster] + [llength $small] > $size} {
        continue
      }
      lassign [points_center $cluster] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance <= $span && ($best < 0 || $distance < $best_distance)} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best >= 0} {
      lset merged $best [concat [lindex $merged $best] $small]
      set merged [lreplace $merged $index $index]
      incr index -1
    }
  }
  return $merged
}

proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y $iterm]
}

proc place_at {inst point} {
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc new_buffer {master_name name input_net output_net point} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  place_at $inst $point
  return $inst
}

# Moves the pins of a cluster of points to a net
proc move_loads {cluster net} {
  foreach point $cluster {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $net
  }
}

# ------------------------------------------------------------------
# Leaf drivers
# ------------------------------------------------------------------

# The drive of a leaf driver follows its count of sinks, so that every
# leaf sees about the same delay.
proc leaf_size {kind count} {
  if {$kind eq "gate"} {
    if {$count <= 4} {
      return ICGx2_ASAP7_75t_SL
    } elseif {$count <= 10} {
      return ICGx3_ASAP7_75t_SL
    }
    return ICGx4_ASAP7_75t_SL
  }
  if {$count <= 6} {
    return BUFx3_ASAP7_75t_SL
  } elseif {$count <= 12} {
    return BUFx4_ASAP7_75t_SL
  }
  return BUFx6f_ASAP7_75t_SL
}

# A clock gate whose registers lie apart is split into copies, one for
# each cluster, each beside its registers and sharing the enables, so
# that a gated register passes as many stages as a free one. Returns
# the clock pins of the gates.
proc split_gate {gate size} {
  set block [ord::get_db_block]
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [iterm_point $iterm]
    }
  }
  set clusters [merge_small [cluster_points $sinks $size $::leaf_span] $size [expr {2 * $::leaf_span}]]
  set pins {}
  set index 0
  foreach cluster $clusters {
    if {$index == 0} {
      set copy $gate
      set net $gated_net
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_part$index]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [new_clock_net [$gated_net getName]_part$index]
      [$copy findITerm GCLK] connect $net
      foreach point $cluster {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
      }
    }
    $copy swapMaster [[ord::get_db] findMaster [leaf_size gate [llength $cluster]]]
    place_at $copy [points_center $cluster]
    lappend pins [$copy findITerm CLK]
    incr index
  }
  return $pins
}

# Free registers in clusters, each behind a buffer of its own. Returns
# the buffers' input pins.
proc buffer_leaves {points size name} {
  set pins {}
  set index 0
  foreach cluster [merge_small [cluster_points $points $size $::leaf_span] $size [expr {2 * $::leaf_span}]] {
    set net [new_clock_net ${name}_$index]
    set count [llength $cluster]
    set buffer [odb::dbInst_create [ord::get_db_block] \
      [[ord::get_db] findMaster [leaf_size free $count]] ${name}_${index}_buffer]
    [$buffer findITerm Y] connect $net
    move_loads $cluster $net
    place_at $buffer [points_center $cluster]
    lappend pins [$buffer findITerm A]
    incr index
  }
  return $pins
}

# ------------------------------------------------------------------
# Distribution
# ------------------------------------------------------------------

# Quarters of a box {x0 y0 x1 y1}, cut at its middle
proc box_quarters {box} {
  lassign $box x0 y0 x1 y1
  set xm [expr {($x0 + $x1) / 2}]
  set ym [expr {($y0 + $y1) / 2}]
  return [list [list $x0 $y0 $xm $ym] [list $xm $y0 $x1 $ym] [list $x0 $ym $xm $y1] [list $xm $ym $x1 $y1]]
}

proc points_in_box {points box} {
  lassign $box x0 y0 x1 y1
  set found {}
  foreach point $points {
    lassign $point x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      lappend found $point
    }
  }
  return $found
}

# A tap drives its leaf drivers with a strength that follows their count
proc tap_size {count} {
  if {$count <= 4} {
    return BUFx6f_ASAP7_75t_SL
  } elseif {$count <= 10} {
    return BUFx12_ASAP7_75t_SL
  } elseif {$count <= 16} {
    return BUFx16f_ASAP7_75t_SL
  }
  return BUFx24_ASAP7_75t_SL
}

# A tree of the given depth from input_net to the points, the box cut
# in four at its middle at each level above the last, one buffer at the
# center of each quarter's points. Every point passes exactly depth
# buffers, and the branches of one level span equal areas. The buffers
# of the last level are returned, so that other sinks can tap them.
proc distribute {input_net points box depth tap_load name} {
  set taps {}
  set index 0

  # The last level: taps of at most tap_load leaf drivers each, cut by
  # count, since leaf drivers crowd where registers do
  if {$depth == 1} {
    foreach cluster [cluster_points $points $tap_load $::tap_span] {
      set net [new_clock_net ${name}_$index]
      set buffer [new_buffer [tap_size [llength $cluster]] ${name}_${index}_buffer $input_net $net \
        [points_center $cluster]]
      foreach point $cluster {
        [lindex $point 2] connect $net
      }
      lappend taps $buffer
      incr index
    }
    return $taps
  }

  foreach quarter [box_quarters $box] {
    set inside [points_in_box $points $quarter]
    if {[llength $inside] == 0} {
      continue
    }
    set net [new_clock_net ${name}_$index]
    set buffer [new_buffer BUFx16f_ASAP7_75t_SL ${name}_${index}_buffer $input_net $net [points_center $inside]]
    lappend taps {*}[distribute $net $inside $quarter [expr {$depth - 1}] $tap_load ${name}_$index]

    # A node that feeds more than four branches gets more drive
    set branches [expr {[llength [$net getITerms]] - 1}]
    if {$branches > 4} {
      $buffer swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
    }
    incr index
  }
  return $taps
}

# Levels of four-way branching that leave about tap_load points on a
# buffer of the last level
proc tree_depth {count tap_load} {
  set depth 0
  while {$count > $tap_load * (4 ** $depth)} {
    incr depth
  }
  return $depth
}

# The tap buffer nearest to a point
proc nearest_tap {taps point} {
  set best ""
  foreach inst $taps {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# The registers and gates of a clock net, split into gates, free
# register pins and other pins
proc classify_loads {net} {
  set gates {}
  set registers {}
  set others {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend gates [$iterm getInst]
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
      lappend registers $iterm
    } else {
      lappend others $iterm
    }
  }
  return [list $gates $registers $others]
}

# The whole distribution of one clock root: gates split by cluster,
# free registers on leaf buffers, then a tree to every leaf driver.
# Returns the tap buffers of the last level.
proc build_clock_tree {root_name name leaf_size tap_load} {
  set block [ord::get_db_block]
  set root_net [$block findNet $root_name]
  lassign [classify_loads $root_net] gates registers others
  foreach iterm $others {
    utl::info FLW 741 "Clock $root_name keeps [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on its root."
  }
  set leaf_pins {}
  foreach gate $gates {
    lappend leaf_pins {*}[split_gate $gate $leaf_size]
  }
  foreach iterm $leaf_pins {
    $iterm disconnect
  }
  set register_points [lmap iterm $registers {iterm_point $iterm}]
  foreach iterm $registers {
    $iterm disconnect
  }
  if {[llength $register_points] > 0} {
    lappend leaf_pins {*}[buffer_leaves $register_points $leaf_size ${name}_leaf]
  }
  set points [lmap iterm $leaf_pins {iterm_point $iterm}]
  set depth [tree_depth [llength $points] $tap_load]

  # One buffer at the center of the leaf drivers takes the root's net,
  # so that every branch starts from the same point. Without it, the
  # cfg_clk mux drove its nine leaf drivers with a 244 ps slew at SS
  # (run R08).
  if {$depth == 0} {
    set taps {}
    set net [new_clock_net ${name}_root]
    new_buffer BUFx16f_ASAP7_75t_SL ${name}_root_buffer $root_net $net [points_center $points]
    foreach point $points {
      [lindex $point 2] connect $net
    }
  } else {
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set box [list [lindex $xs 0] [lindex $ys 0] [expr {[lindex $xs end] + 1}] [expr {[lindex $ys end] + 1}]]

    # The root mux drives a buffer beside it, which drives the wire to
    # the center.
    set driver [[$root_net getFirstOutput] getInst]
    set trunk [new_clock_net ${name}_trunk]
    new_buffer BUFx16f_ASAP7_75t_SL ${name}_trunk_buffer $root_net $trunk [$driver getLocation]
    set net [new_clock_net ${name}_root]
    new_buffer BUFx24_ASAP7_75t_SL ${name}_root_buffer $trunk $net \
      [list [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]
    set taps [distribute $net $points $box $depth $tap_load ${name}_tree]
  }
  utl::info FLW 742 "Clock $root_name: [llength $gates] gates and [llength $registers] free registers,\
 [llength $points] leaf drivers, $depth levels, [llength $taps] taps."
  return $taps
}

# ------------------------------------------------------------------
# Trim
# ------------------------------------------------------------------

set ::driver_ladders {
  {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
  {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
   BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
}

# The weakest leaf driver that keeps its sinks under 65 ps of slew at
# SS, read from the slews of run R08 by cell and load count
proc leaf_floor {kind count} {
  if {$kind eq "gate"} {
    if {$count <= 3} {
      return ICGx1_ASAP7_75t_SL
    } elseif {$count <= 7} {
      return ICGx2_ASAP7_75t_SL
    } elseif {$count <= 11} {
      return ICGx3_ASAP7_75t_SL
    }
    return ICGx4_ASAP7_75t_SL
  }
  if {$count <= 7} {
    return BUFx2_ASAP7_75t_SL
  } elseif {$count <= 15} {
    return BUFx3_ASAP7_75t_SL
  }
  return BUFx4_ASAP7_75t_SL
}

# The weakest driver that an instance may be trimmed to
proc driver_floor {inst} {
  set master [[$inst getMaster] getName]
  set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
  set count 0
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  if {[string match ICG* $master]} {
    return [leaf_floor gate $count]
  } elseif {[string match *_leaf_*_buffer [$inst getName]]} {
    return [leaf_floor free $count]
  }
  return [tap_size $count]
}

# One step up or down a driver's ladder of strengths. A step down stops
# at the driver's floor: the trim of run R08 took 222 clock gates to
# ICGx1, and their registers saw up to 153 ps of slew at SS.
proc step_driver {inst direction} {
  set master [[$inst getMaster] getName]
  foreach ladder $::driver_ladders {
    set index [lsearch -exact $ladder $master]
    if {$index < 0} {
      continue
    }
    set next [lindex $ladder [expr {$index + $direction}]]
    if {$next eq "" || $index + $direction < 0} {
      return 0
    }
    if {$direction < 0 && $index <= [lsearch -exact $ladder [driver_floor $inst]]} {
      return 0
    }
    $inst swapMaster [[ord::get_db] findMaster $next]
    return 1
  }
  return 0
}

# Each leaf driver (level leaf) or tap (level tap) whose registers
# arrive more than tolerance ps from the clock's mean at the slow corner
# is made one step stronger or weaker. The tree's structure is equal for every register, so what is
# left is the spread of loads and wires, which this narrows.
proc trim_leaf_drivers {clock level tolerance rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set sums {}
    set counts {}
    set total 0.0
    set count 0
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
      if {![dict exists $corners slow]} {
        continue
      }
      set arrival [expr {[dict get $corners slow] * 1e12}]
      set iterm [sta::sta_to_db_pin $pin]
      set driver [[[$iterm getNet] getFirstOutput] getInst]
      if {![string match ICG* [[$driver getMaster] getName]] && ![string match *_leaf_*_buffer [$driver getName]]} {
        continue
      }
      if {$level eq "tap"} {
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set driver [[[[$driver findITerm $input] getNet] getFirstOutput] getInst]
        if {![string match *_tree_* [$driver getName]]} {
          continue
        }
      }
      if {![dict exists $sums $driver]} {
        dict set sums $driver 0.0
      }
      dict set sums $driver [expr {[dict get $sums $driver] + $arrival}]
      dict incr counts $driver
      set total [expr {$total + $arrival}]
      incr count
    }
    set mean [expr {$total / $count}]
    set stronger 0
    set weaker 0
    dict for {driver sum} $sums {
      set offset [expr {$sum / [dict get $counts $driver] - $mean}]
      if {$offset > $tolerance} {
        incr stronger [step_driver $driver 1]
      } elseif {$offset < -$tolerance} {
        incr weaker [step_driver $driver -1]
      }
    }
    utl::info FLW 743 "Clock $clock trim $round of ${level}s: mean [format %.1f $mean] ps, $stronger made stronger, $weaker weaker."
  }
}
