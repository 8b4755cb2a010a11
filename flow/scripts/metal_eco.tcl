# ------------------------------------------------------------------
# metal_eco.tcl
# Functional patch on spare cells, metal layers only
# ------------------------------------------------------------------

# The patch from eco_cone.py names spare types and nets only. Each of
# its gates takes the nearest free spare of its type, and only nets
# whose pins change are routed again. No cell is added, removed, moved
# or resized, and the filler stays.
set stage_corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/eco_common.tcl
source [file dirname [info script]]/eco_wires.tcl
source [file dirname [info script]]/spares.tcl

set base_db   $::env(ECO_BASE_DB)
set base_spef [file rootname $base_db].spef
read_db $base_db
set ::clock_tree_built 1
source [file dirname [info script]]/constraints.tcl
load_parasitics
set_propagated_clock [all_clocks]
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Changed path before the patch
# ------------------------------------------------------------------

foreach corner $stage_corners {
  read_spef -corner $corner $base_spef
}

proc sink_slacks {label} {
  global patch_outputs stage_corners
  dict for {output sink} $patch_outputs {
    lassign $sink cell pin
    set sink_pin [get_pins "[[find_inst $cell] getName]/$pin"]
    foreach corner $stage_corners {
      set setup [[lindex [find_timing_paths -to $sink_pin -path_delay max -corner $corner] 0] slack]
      set hold  [[lindex [find_timing_paths -to $sink_pin -path_delay min -corner $corner] 0] slack]
      utl::info FLW 821 [format "%s: %s/%s at %s, setup %.1f ps, hold %.1f ps." $label $cell $pin $corner \
        [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
    }
  }
}
sink_slacks "Before the patch"

# ------------------------------------------------------------------
# Free spares
# ------------------------------------------------------------------

proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[regexp {^TIE(HI|LO)x1_} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {![tie_net $net]} {
        return 0
      }
    } elseif {$net ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc spare_cluster_of {name} {
  regsub {_(inv|buf|nand2|nor2|aoi22|oai22|ao22|xor2|xnor2|dffhqn|tiehi|tielo)_[0-9]+$} $name "" cluster
  return $cluster
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# On run R26's base the net from the AXI write cluster to spare_g50's
# NAND2 kept a short against a VDD via on M3 beside that cluster through
# every pass of the route, so the patch takes none of its cells.
set avoided_clusters {spare_g50}

set free_spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[a-z0-9_]+$} [$inst getName]] && ![regexp {^TIE} [[$inst getMaster] getName]]
      && [lsearch -exact $avoided_clusters [spare_cluster_of [$inst getName]]] < 0 && [is_free $inst]} {
    dict lappend free_spares [[$inst getMaster] getName] $inst
  }
}

# ------------------------------------------------------------------
# Nets of the patch
# ------------------------------------------------------------------

# A leaf is a register output or an input port, whose port buffer
# output is taken so that no logic meets the port.
proc leaf_net {leaf} {
  global block
  lassign $leaf kind name detail
  if {$kind eq "register"} {
    set net [[[find_inst $name] findITerm $detail] getNet]
  } else {
    set bterm [$block findBTerm "$name\[$detail\]"]
    if {$bterm eq "NULL"} {
      set bterm [$block findBTerm $name]
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
      set output [[[lindex $loads 0] getInst] findITerm Y]
      if {$output ne "NULL"} {
        set net [$output getNet]
      }
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 823 "Leaf $leaf has no net."
  }
  return $net
}

set anchor_points {}
dict for {output sink} $patch_outputs {
  lassign $sink cell pin
  lappend anchor_points [inst_center [find_inst $cell]]
}
dict for {leaf_name leaf} $patch_leaves {
  lassign $leaf kind name detail
  if {$kind eq "register"} {
    lappend anchor_points [inst_center [find_inst $name]]
  }
}
set anchor_x 0
set anchor_y 0
foreach point $anchor_points {
  set anchor_x [expr {$anchor_x + [lindex $point 0]}]
  set anchor_y [expr {$anchor_y + [lindex $point 1]}]
}
set anchor_x [expr {$anchor_x / [llength $anchor_points]}]
set anchor_y [expr {$anchor_y / [llength $anchor_points]}]
utl::info FLW 824 [format "Patch anchor at (%.1f, %.1f) um, from %d registers." \
  [expr {$anchor_x / double($scale)}] [expr {$anchor_y / double($scale)}] [llength $anchor_points]]

set nets_before  [net_signatures]
set wires_before [wire_signatures]
set insts_before [instance_states]
global_route -start_incremental

set patch_nets {}
proc patch_net {name spare} {
  global patch_nets patch_leaves block
  if {[dict exists $patch_nets $name]} {
    return [dict get $patch_nets $name]
  }
  if {[dict exists $patch_leaves $name]} {
    set net [leaf_net [dict get $patch_leaves $name]]
  } elseif {$name eq "const0" || $name eq "const1"} {
    global spare_cluster
    return [$block findNet [expr {$name eq "const1" ? "${spare_cluster}_high" : "${spare_cluster}_low"}]]
  } else {
    set net [odb::dbNet_create $block eco1_$name]
  }
  dict set patch_nets $name $net
  return $net
}

# ------------------------------------------------------------------
# Spares taken and wired
# ------------------------------------------------------------------

set used {}
foreach gate $patch_gates {
  lassign $gate master pins
  if {![dict exists $free_spares $master] || [llength [dict get $free_spares $master]] == 0} {
    utl::error FLW 825 "No free spare $master is left."
  }
  set best {}
  foreach inst [dict get $free_spares $master] {
    lassign [inst_center $inst] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  set spare [lindex $best 1]
  dict set free_spares $master [lsearch -all -inline -not -exact [dict get $free_spares $master] $spare]

  # The spare's own cluster supplies any constant of the gate
  set spare_cluster ""
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [regsub {_(high|low)$} [$net getName] "" spare_cluster]} {
      break
    }
  }
  if {$spare_cluster eq ""} {
    utl::error FLW 830 "Spare [$spare getName] is on no tie net."
  }

  $spare setDoNotTouch 0
  foreach iterm [spare_inputs $spare] {
    $iterm disconnect
  }
  foreach {pin net_name} [join $pins] {
    [$spare findITerm $pin] connect [patch_net $net_name $spare]
  }
  $spare setDoNotTouch 1
  lappend used [$spare getName]
  utl::info FLW 826 [format "%s takes %s at (%.1f, %.1f) um: %s." $master [$spare getName] \
    {*}[lmap value [inst_center $spare] {expr {$value / double($scale)}}] [join $pins]]
}

dict for {output sink} $patch_outputs {
  lassign $sink cell pin
  set iterm [[find_inst $cell] findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $patch_nets $output]
  utl::info FLW 827 "$cell/$pin moves from [$old_net getName] to eco1_$output."
}

# ------------------------------------------------------------------
# Nothing placed changes
# ------------------------------------------------------------------

set changed_cells 0
dict for {name state} $insts_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation]] ne $state} {
    incr changed_cells
  }
}
if {$changed_cells > 0 || [llength [$block getInsts]] != [dict size $insts_before]} {
  utl::error FLW 828 "The patch changed $changed_cells cells or the cell count."
}

# ------------------------------------------------------------------
# Route of the changed nets
# ------------------------------------------------------------------

set changed [destroy_changed_wires $nets_before]
utl::info FLW 829 "Metal-only patch: [llength $used] spares used, $changed nets to route."
global_route -end_incremental \
  -congestion_report_file $build_dir/reports/metal_eco_congestion.rpt
route_attempts $build_dir/reports/metal_eco_drc.rpt
report_rerouted "Metal-only patch" $wires_before $nets_before

global_connect
write_db $build_dir/5_5_metal_eco.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_5_metal_eco.spef
foreach corner $stage_corners {
  read_spef -corner $corner $build_dir/5_5_metal_eco.spef
}
sink_slacks "After the patch"
report_stage_timing $build_dir/reports/metal_eco_timing.txt
