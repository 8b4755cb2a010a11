# ------------------------------------------------------------------
# 5_2_eco.tcl
# Timing ECO on the routed database
# ------------------------------------------------------------------

# The functional and shift constraints cannot share a session, so the
# stage runs one session a mode, each on the database of the one before.
# The functional round repairs setup and hold on a fully extracted
# layout. The shift round then repairs hold only, on short paths whose
# functional setup slack is ample, and routes and fills.
# The extractor rewrites the wires that it reads and drops the router's
# patches, which left about 900,000 violations for the detailed route,
# so each round reads its SPEF from a session of its own.
if {![info exists ::env(ECO_ROUND)]} {
  source [file dirname [info script]]/eco_common.tcl
  set sessions {}
  foreach round {func shift} {
    foreach step {extract repair} {
      lappend sessions [dict create ECO_ROUND $round ECO_STEP $step]
    }
  }
  run_sessions [info script] "ECO session" $sessions
  exit
}
set eco_round $::env(ECO_ROUND)
set eco_step  $::env(ECO_STEP)

set stage_corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/eco_common.tcl

proc step_done {name} {
  global step_start
  utl::info FLW 750 "$name: [expr {[clock seconds] - $step_start}] s."
  set step_start [clock seconds]
}
set step_start [clock seconds]

set eco_input [dict get {func 5_route shift 5_2_eco_func} $eco_round]
read_db $build_dir/$eco_input.odb
set ::clock_tree_built 1

# The tree stage names each transmit chain buffer like the net that it
# drives, and SPEF then reads the net's nodes as pins of the buffer. The
# buffers take the suffix that the final stage gives them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^tx_mux_chain[0-3]_[0-9]+$} [$inst getName]]} {
    $inst rename [$inst getName]_buffer
  }
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# One SPEF serves both corners, read back for each, since the extractor
# annotates only one. Nets that the functional round changed have no
# wires yet and carry pin loads only, which makes their hold read early
# in the shift round.
load_parasitics
set spef_file $build_dir/5_2_eco_${eco_round}_input.spef
if {$eco_step eq "extract"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  step_done "Extraction"
  exit
}

foreach corner $stage_corners {
  read_spef -corner $corner $spef_file
}
step_done "Parasitics"

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The SDC is read after the parasitics, because its port budgets count
# from the mean clock arrival on the extracted tree.
set held_nets [read_eco_constraints $eco_round]
foreach net $held_nets {
  $net setDoNotTouch 1
}

set report_base $build_dir/reports/5_2_eco_$eco_round
report_stage_timing ${report_base}_before.txt
step_done "Constraints and timing"

# ------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------

remove_fillers

set nets_before  [net_signatures]
set insts_before [instance_states]

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

global_route -start_incremental

# A net that the repair changes loses its extracted parasitics, and the
# kit has no wire load model, so the resizer sees it without wire. Only
# sizing and short hold buffers are trusted on that view. repair_design
# built buffer trees here that missed setup by 35 ps once routed, so
# slew is repaired by sizing alone: the driver of each net over its
# limit takes at least twice its strength. In run R09 they were INVx1
# and AO21x1 cells driving long nets into the SRAMs, which the placement
# estimates had read within the limit.
proc stronger_master {master} {
  if {![regexp {^(.+)x([0-9]+)f?_ASAP7_75t_([A-Z]+)$} [$master getName] -> base drive vt]} {
    return ""
  }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {![regexp "^${base}x(\[0-9\]+)f?_ASAP7_75t_${vt}\$" [$candidate getName] -> other]} {
        continue
      }
      if {$other <= $drive} {
        continue
      }
      set rank [expr {$other >= 2 * $drive ? $other : 1000 - $other}]
      if {$best eq "" || $rank < $best_rank} {
        set best $candidate
        set best_rank $rank
      }
    }
  }
  return $best
}

# The detailed route that follows moves the slew of a net by a few tens
# of picoseconds: on R10's database, after the full route, 51 pins read
# over the limit, some of whose drivers the round had not seen over it.
# So a driver is made stronger where its net comes within 20% of the
# limit. A buffer of 12 or more, such as the BUFx24 and BUFx16f cells of
# two enable nets of up to 63 loads and 136 um across, has its loads
# split into nearby groups of at most 8 within 20 um, each behind a
# buffer of its own, since a stronger size does not shorten the wire:
# in run R11 the BUFx16f of one such net was made a BUFx24, and its
# far loads still saw 0.407 ns at SS. Logic drivers without a stronger
# size are not buffered: splitting their nets too (120 nets behind 616
# buffers on R10's database) puts a stage into logic paths whose new
# wires this view does not see. Such a driver of 8 or more standard-cell
# loads is copied instead (clone_driver below): in run R12 one OA211x2,
# the strongest size of its cell, drove 19 loads and left two of them at
# 0.3202 ns at SS. A net into the SRAMs is buffered instead
# (buffer_macro_net below), since its few loads are far apart.
source [file dirname [info script]]/clock_tree.tcl

proc slew_drivers {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  set drivers {}
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> inst_name pin_name]} {
      continue
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![[$driver getMaster] isBlock] && [lsearch -exact $drivers $driver] < 0} {
      lappend drivers $driver
    }
  }
  return $drivers
}

# A net that reaches a clock pin belongs to a tree and is left alone.
proc drives_clock_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc split_loads {net index} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [iterm_point $iterm]
    }
  }
  set clusters [cluster_points $loads 8 [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]]
  if {[llength $clusters] < 2} {
    return 0
  }
  set part 0
  foreach cluster $clusters {
    set name slew_split_${index}_$part
    set output [odb::dbNet_create $block $name]
    new_buffer BUFx6f_ASAP7_75t_L ${name}_buffer $net $output [points_center $cluster]
    move_loads $cluster $output
    incr part
  }
  return $part
}

# The loads are halved along the longer side of their box, and the half
# farther from the driver moves to a copy of it, with the same inputs,
# halfway between the driver and that half's center. No stage is added;
# each input net takes one more pin. Below 8 loads the wire rather than
# the pins sets the slew, and a copy shortens it little.
proc clone_driver {driver net index} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
    lappend loads [iterm_point $iterm]
  }
  if {[llength $loads] < 8} {
    return 0
  }
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  set far_distance -1
  foreach half [split_points $loads] {
    lassign [points_center $half] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $far_distance} {
      set far $half
      set far_distance $distance
      set far_center [list $x $y]
    }
  }
  set name slew_clone_$index
  set clone [odb::dbInst_create $block [$driver getMaster] $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set copy [$clone findITerm [[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      $copy connect $output
    } else {
      $copy connect [$iterm getNet]
    }
  }
  foreach point $far {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $output
  }
  place_at $clone [list [expr {($driver_x + [lindex $far_center 0]) / 2}] \
                        [expr {($driver_y + [lindex $far_center 1]) / 2}]]
  return 1
}

# A driver into the SRAMs that has no stronger size gets one buffer
# beside it, which takes the whole net. In run R14, a make signoff from a
# clean checkout, 18 OA211x2 cells that drive the tag banks' write data
# (4 macro pins each, on the banks' west edges) read up to 0.352 ns at
# their own outputs at SS, where the limit is 0.32 ns. In R12's ECO view
# their paths had 143 ps or more of setup slack, and the setup repair
# that follows times the new stage.
proc buffer_macro_net {driver net index} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set loads {}
  set macro_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      if {[[[$iterm getInst] getMaster] isBlock]} {
        incr macro_loads
      }
    }
  }
  if {$macro_loads == 0} {
    return 0
  }
  set block [ord::get_db_block]
  set name slew_macro_$index
  set output [odb::dbNet_create $block $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] ${name}_buffer]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  place_at $buffer [$driver getLocation]
  return 1
}

if {$eco_round eq "func"} {
  set slew_limit 320
  set drivers [slew_drivers [expr {0.8 * $slew_limit}]]
  set resized 0
  set split 0
  set split_buffers 0
  set cloned 0
  set buffered 0
  foreach driver $drivers {
    set net [output_net $driver]
    if {$net eq "NULL" || [drives_clock_pin $net]} {
      continue
    }
    if {[regexp {^BUFx([0-9]+)f?_} [[$driver getMaster] getName] -> drive] && $drive >= 12} {
      set parts [split_loads $net $split]
      if {$parts > 0} {
        incr split
        incr split_buffers $parts
        continue
      }
    }
    set master [stronger_master [$driver getMaster]]
    if {$master ne ""} {
      $driver swapMaster $master
      incr resized
    } elseif {[clone_driver $driver $net $cloned]} {
      utl::info FLW 759 "Slew: [$driver getName] ([[$driver getMaster] getName]) copied for the far half of [$net getName]."
      incr cloned
    } elseif {[buffer_macro_net $driver $net $buffered]} {
      incr buffered
    }
  }
  set_max_transition $slew_limit [current_design]
  utl::info FLW 752 "Slew: [llength $drivers] drivers of nets within 20% of the limit, $resized made stronger, $split nets split behind $split_buffers buffers, $cloned copied, $buffered nets into the SRAMs buffered."
  step_done "Slew repair"

  repair_timing -setup -setup_margin 15
  step_done "Setup repair"
}
repair_timing -hold -hold_margin 8 -setup_margin 15
if {$eco_round eq "shift"} {
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}
step_done "Hold repair"

# ------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------

# Cells that the repair left alone are locked, so that only new and
# resized cells move.
set locked [legalize_changed $insts_before]
step_done "Legal placement"

# ------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------

# A net whose pins or cells changed or moved loses its wires.
set changed [destroy_changed_wires $nets_before]
utl::info FLW 751 "ECO round $eco_round: $changed nets changed, $locked cells held in place."

global_route -end_incremental \
  -congestion_report_file $build_dir/reports/5_2_eco_${eco_round}_congestion.rpt
step_done "Incremental global route"

if {$eco_round eq "func"} {
  write_db $build_dir/5_2_eco_func.odb
  report_stage_timing ${report_base}_after.txt
  exit
}

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

# An incremental detailed route of only the changed nets did not
# converge on this design: on R10's database it stalled at 777
# violations (shorts and end-of-line spacing on M2 and M3 between the
# new cells' nets and wires that it kept), and on R09's at 159. So every
# net loses its wires here and the router runs in full from the guides,
# which the incremental global route has kept for the unchanged nets and
# made for the changed ones, as the routing stage does. A pin without an
# access point (DRT-1231), or a net named in a remaining violation,
# loses its wires again for a further attempt.
set removed 0
foreach net [[ord::get_db_block] getNets] {
  incr removed [destroy_wire $net]
}
utl::info FLW 757 "Wires removed from $removed nets, to be routed again from their guides."

route_attempts $build_dir/reports/5_2_eco_drc.rpt
step_done "Detailed route"

# ------------------------------------------------------------------
# Fill and reports
# ------------------------------------------------------------------

fill_and_extract 5_2_eco ${report_base}_after.txt
step_done "Reports"
