# ------------------------------------------------------------------
# spares.tcl
# Spare cell plan shared by the stage and its check
# ------------------------------------------------------------------

# Cells of one cluster, in placement order
set spare_mix {
  INVx1    2
  BUFx2    1
  NAND2x1  2
  NOR2x1   2
  AOI22x1  1
  OAI22x1  1
  AO22x1   1
  XOR2x1   1
  XNOR2x1  1
  DFFHQNx1 1
}
set spare_flavor _ASAP7_75t_L
set spare_grid   {10 6}
set spare_halo   2.0

# Inputs of these cells are tied high, all others low
set spare_tied_high {INVx1 BUFx2 NAND2x1}

# Extra clusters at the register centroids of the units that the
# expected fixes touch: name and instance patterns
set spare_units {
  axi_write {u_cfg.write_* u_cfg.cfg_b* u_cfg.control* u_cfg.count_clear*}
  axi_read  {u_cfg.read_* u_cfg.cfg_r*}
  counters  {u_cfg.counter* u_cfg.*_seen*}
  link0     {u_link_rx0.* u_link_tx0.*}
  link1     {u_link_rx1.* u_link_tx1.*}
  link2     {u_link_rx2.* u_link_tx2.*}
  link3     {u_link_rx3.* u_link_tx3.*}
  tag_pipe  {u_tag_pipe.*}
  req_queue {u_req_queue.*}
}

proc dbu {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc box_um {box} {
  set scale [expr {double([dbu])}]
  return [list [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
               [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}

# ------------------------------------------------------------------
# Areas no spare may take
# ------------------------------------------------------------------

# Macros with their halo, placement regions and the channel mouth
# blockages, in um
proc spare_keepouts {} {
  global spare_halo
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      lappend boxes [list [expr {$x0 - $spare_halo}] [expr {$y0 - $spare_halo}] \
                          [expr {$x1 + $spare_halo}] [expr {$y1 + $spare_halo}]]
    }
  }
  foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
      lappend boxes [box_um $boundary]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [box_um [$blockage getBBox]]
  }
  return $boxes
}

proc in_keepout {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Nearest point outside every keepout, searched on rings of 1 um
proc free_point {x y boxes core} {
  lassign $core cx0 cy0 cx1 cy1
  for {set ring 0} {$ring < 60} {incr ring} {
    set best {}
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring} {
          continue
        }
        set px [expr {$x + $dx}]
        set py [expr {$y + $dy}]
        if {$px < $cx0 + 1 || $px > $cx1 - 1 || $py < $cy0 + 1 || $py > $cy1 - 1} {
          continue
        }
        if {![in_keepout $px $py $boxes]} {
          set distance [expr {hypot($dx, $dy)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $px $py]
          }
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
  }
  utl::error FLW 801 "No free point near ($x, $y)."
}

# ------------------------------------------------------------------
# Cluster plan
# ------------------------------------------------------------------

proc unit_centroid {patterns} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF[HL]x} $master]} {
      continue
    }
    set name [$inst getName]
    set taken 0
    foreach pattern $patterns {
      if {[string index $pattern 0] eq "!"} {
        if {[string match [string range $pattern 1 end] $name]} {
          set taken 0
          break
        }
      } elseif {[string match $pattern $name]} {
        set taken 1
      }
    }
    if {$taken} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 802 "No register matches $patterns."
  }
  return [list [expr {$sum_x / $count / [dbu]}] [expr {$sum_y / $count / [dbu]}] $count]
}

# Returns a list of clusters: name, point and the reason it stands there.
# Grid points on a keepout are left out, unit points are moved off it.
proc spare_clusters {} {
  global spare_grid spare_units
  set core [box_um [[ord::get_db_block] getCoreArea]]
  lassign $core x0 y0 x1 y1
  lassign $spare_grid columns rows
  set pitch_x [expr {($x1 - $x0) / $columns}]
  set pitch_y [expr {($y1 - $y0) / $rows}]
  set boxes [spare_keepouts]
  set clusters {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + $pitch_x * ($column + 0.5)}]
      set y [expr {$y0 + $pitch_y * ($row + 0.5)}]
      if {[in_keepout $x $y $boxes]} {
        continue
      }
      lappend clusters [list [format "spare_g%d%d" $row $column] $x $y grid]
    }
  }
  foreach {unit patterns} $spare_units {
    lassign [unit_centroid $patterns] x y count
    lassign [free_point $x $y $boxes $core] px py
    lappend clusters [list spare_$unit $px $py "$count registers at [format (%.1f,%.1f) $x $y]"]
  }
  return $clusters
}

# Expected count of each master over the whole plan
proc spare_expected {cluster_count} {
  global spare_mix spare_flavor
  set expected {}
  foreach {cell count} $spare_mix {
    dict set expected $cell$spare_flavor [expr {$count * $cluster_count}]
  }
  dict set expected TIEHIx1$spare_flavor $cluster_count
  dict set expected TIELOx1$spare_flavor $cluster_count
  return $expected
}

# Inputs of a spare, the clock pin of the flop included
proc spare_inputs {inst} {
  set terms {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend terms $iterm
    }
  }
  return $terms
}
