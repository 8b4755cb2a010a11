# ------------------------------------------------------------------
# eco_common.tcl
# Constraints, snapshots, legal placement and routing shared by the
# timing ECO and the setup and hold pass on the routed database; the
# tree stage's hold repair shares input_nets
# ------------------------------------------------------------------

set ::eco_script_dir [file dirname [file normalize [info script]]]

# ------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------

# Runs the script once for each session, a dict of environment settings
# that the script reads, each in an openroad session of its own.
proc run_sessions {script label sessions} {
  foreach session $sessions {
    dict for {name value} $session {
      set ::env($name) $value
    }
    set start [clock seconds]
    exec openroad -exit -no_init -no_splash -threads $::env(FLOW_THREADS) \
      [file normalize $script] >@ stdout 2>@ stderr
    puts "$label [join [dict values $session]]: [expr {[clock seconds] - $start}] s."
  }
}

# ------------------------------------------------------------------
# Constraints of a mode
# ------------------------------------------------------------------

# The nets of the input ports whose names match the pattern, and the
# outputs of their port buffers.
proc input_nets {pattern} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![regexp $pattern [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set output [[$iterm getInst] findITerm Y]
      if {[string match input* [[$iterm getInst] getName]] && $output ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $nets
}

# Reads the mode's constraints with propagated clocks and the flow's
# cell use, and returns the nets that take no hold delay in the mode.
proc read_eco_constraints {mode} {
  global flow_dont_use
  if {$mode eq "shift"} {
    uplevel #0 [list source $::eco_script_dir/shift_sdc.tcl]
    read_shift_sdc [file dirname $::env(FLOW_SDC)]/shift.sdc
  } else {
    uplevel #0 [list source $::eco_script_dir/constraints.tcl]
  }
  set_propagated_clock [all_clocks]
  set_dont_use $flow_dont_use

  set held_nets {}
  if {$mode eq "shift"} {
    utl::info FLW 758 "Tester ports count from [get_full_name [lindex $::scan_outside end]]."

    # The functional inputs and their port buffers' outputs take no hold
    # buffer in shift mode, as at the tree stage: on R10's database a
    # shift hold buffer at db_cmd_ready cost its functional paths 35 ps
    # and left them 13 ps short at SS. The reset inputs stay free, since
    # their synchronizers' first stages miss shift hold and their
    # functional paths have over 1 ns to spare.
    set held_nets [input_nets {^(rx_data|rx_valid|db_|cfg_)}]

    # In scan mode the lanes show their low-half registers, over the same
    # cells as the functional transmit window, which a hold buffer would
    # narrow. They met shift hold without one in run R09.
    set_false_path -hold -to [get_ports {tx_* cfg_clk_out}]
  } else {
    # Both corners loaded together mix the forwarded clocks' latencies, so
    # the lanes are judged one corner at a time at sign-off and get no
    # hold delay here.
    set_false_path -from [get_ports core_clk] -to [get_ports {tx_data* tx_valid*}]
    set_false_path -hold -to [get_ports {tx_data* tx_valid*}]

    # cfg_clk gets the slow corner's latency up to its divider at the fast
    # corner too, which shows hold misses that a corner alone does not
    # have. Its paths are left out of the hold repair, and their hold is
    # read at each corner alone after the stage.
    set_false_path -hold -from [get_clocks {cfg_clk cfg_clk_out}]
    set_false_path -hold -to [get_clocks {cfg_clk cfg_clk_out}]
  }
  return $held_nets
}

# ------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------

# A net is known by its pins and the master, place and orientation of
# their cells, so that the nets that a repair touches can be found.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

# ------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------

# Cells that the repair left alone are locked, so that only new and
# resized cells move. Returns the number of cells held in place.
proc legalize_changed {insts_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $insts_before $name]
        && [dict get $insts_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  return [llength $locked]
}

# ------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------

proc destroy_wire {net} {
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}

# A net whose pins or cells changed or moved loses its wires. Returns
# the number of such nets.
proc destroy_changed_wires {nets_before} {
  set changed 0
  dict for {name signature} [net_signatures] {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $signature} {
      continue
    }
    destroy_wire [[ord::get_db_block] findNet $name]
    incr changed
  }
  return $changed
}

# Detailed route of every net without wires, from its guides. A pin
# without an access point (DRT-1231), or a net named in a remaining
# violation, loses its wires again for a further attempt, three in all.
proc route_attempts {drc_report} {
  foreach attempt {1 2 3} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $drc_report \
        -drc_report_iter_step 5 \
        -verbose 1
    } message]
    set route_log [utl::teeStringEnd]
    if {$failed} {
      set blocked [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
      if {$attempt == 3 || ![llength $blocked]} {
        utl::error FLW 752 "Detailed route failed: $message"
      }
      foreach {match pin_name} $blocked {
        set iterm [[ord::get_db_block] findITerm $pin_name]
        if {$iterm eq "NULL"} {
          utl::error FLW 755 "Pin $pin_name of DRT-1231 not found."
        }
        destroy_wire [$iterm getNet]
      }
      utl::info FLW 753 "Route attempt $attempt: [expr {[llength $blocked] / 2}] pins without access, rerouting their nets."
      continue
    }

    set violations [lindex [regexp -all -inline {Number of violations = ([0-9]+)} $route_log] end]
    if {$violations eq ""} {
      utl::error FLW 754 "Detailed route ended with an unread violation count."
    }
    if {$violations == 0} {
      return
    }
    if {$attempt == 3} {
      utl::error FLW 754 "Detailed route ended with $violations violations."
    }
    set source [open $drc_report]
    set text [read $source]
    close $source
    set rerouted 0
    foreach {match net_name} [regexp -all -inline {net:(\S+)} $text] {
      incr rerouted [destroy_wire [[ord::get_db_block] findNet $net_name]]
    }
    utl::info FLW 756 "Route attempt $attempt: $violations violations, $rerouted of their nets rerouted."
  }
}

# ------------------------------------------------------------------
# Fill, database and parasitics
# ------------------------------------------------------------------

# Rows hold LVT and SLVT cells, and the filler must match its neighbors'
# implant, so both flavors are offered. The database is written before
# extraction, which drops the router's patches; the parasitics are read
# back for each corner, since the extractor annotates only one.
proc fill_and_extract {stem report_file} {
  global build_dir platform_dir stage_corners
  filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
  global_connect
  check_placement
  write_db $build_dir/$stem.odb
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$stem.spef
  foreach corner $stage_corners {
    read_spef -corner $corner $build_dir/$stem.spef
  }
  report_stage_timing $report_file
}
