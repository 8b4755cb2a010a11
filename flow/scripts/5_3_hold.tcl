# ------------------------------------------------------------------
# 5_3_hold.tcl
# Setup and hold pass on the routed database after the timing ECO
# ------------------------------------------------------------------

# The timing ECO routes the whole design again from its guides, and that
# route moves the hold of short paths: in run R15 its shift round met
# hold at FF with 8.0 ps to spare, and after the route the receive
# buffer to align paths (u_link_rx0.buffer to u_rx_align.vb_write_data)
# read -3.0 ps at FF, in the ECO's own report and at sign-off alike.
# A wider margin before the route cost more than it gained: at 15 ps
# (run R16) the shift round inserted 7,934 buffers instead of 1,341, and
# functional setup then missed by 27.3 ps at SS.
#
# The same route moves setup too: in R15 the functional round met setup
# at SS with 15 ps to spare before it, and 2.3 ps after it.
#
# This pass reads the routed, extracted database in each mode. Paths
# still short of the setup target at SS take the SLVT flavor of their
# LVT logic cells, whose layout differs only in the implant, so that no
# wire changes. A path that still misses has its longest run of buffers
# in series bypassed by one new buffer, and its logic sized. Then a
# delay goes only in front of the register inputs that are still short
# of the hold target, one buffer at a time, where the functional setup
# slack at SS keeps its margin. Only the changed nets are routed again,
# so the other wires stay as they were timed. Sessions, each on the
# database of the one before:
#   setup  functional mode: SLVT on paths short of the setup target
#   list   shift mode: register inputs short of the hold target
#   repair functional mode: chains bypassed and logic sized on paths
#          still short of setup, the hold inputs of both modes delayed,
#          all legalized, the changed nets routed, the design extracted
#   check  shift mode: the hold of the result
if {![info exists ::env(HOLD_STEP)]} {
  source [file dirname [info script]]/eco_common.tcl
  set sessions {}
  foreach step {setup list repair check} {
    lappend sessions [dict create HOLD_STEP $step]
  }
  run_sessions [info script] "Pass session" $sessions
  exit
}
set hold_step $::env(HOLD_STEP)

set stage_corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/eco_common.tcl
source [file dirname [info script]]/clock_tree.tcl

# Paths whose functional setup slack at SS reads below this take SLVT
# cells, in at most this many rounds.
set setup_target_ps 10.0
set setup_rounds    5
# Register inputs whose hold slack in either mode, at either corner,
# reads below the target get a delay. The route of the changed nets
# moves little, since the other wires stay. In run R26 the target of
# 4 ps put 34 delays among the receive buffer's shift-mode paths in the
# north-west corner, and 2 ps put two there, before
# u_rx_align.vb_write_data[19] and [47]; both routes kept violations
# beside u_link_rx0.word[47] through three attempts. Those inputs read
# 1.8 and 2.0 ps, and this view of shift hold equalled sign-off's in R19
# (+3.3 ps at FF), so the target is 1.5 ps.
set hold_target_ps  1.5
# A delay goes in only where the functional setup slack at SS keeps this
# much after it.
set setup_keep_ps   15.0
# The delay cell, and the most of them in front of one input.
set delay_master    BUFx2_ASAP7_75t_L
set delay_limit     4

# The setup step changes no wire, so the ECO's parasitics serve until
# the repair step's route.
set input [dict get {setup 5_2_eco list 5_3_setup repair 5_3_setup check 5_3_hold} $hold_step]
set spef  [dict get {setup 5_2_eco list 5_2_eco repair 5_2_eco check 5_3_hold} $hold_step]
set mode  [dict get {setup func list shift repair func check shift} $hold_step]
read_db $build_dir/$input.odb
set ::clock_tree_built 1
load_parasitics
foreach corner $stage_corners {
  read_spef -corner $corner $build_dir/$spef.spef
}
read_eco_constraints $mode

set list_file   $build_dir/reports/5_3_hold_shift_list.txt
set report_base $build_dir/reports/5_3_hold

# Register inputs short of the target in the loaded mode, with their
# worst slack over both corners in ps.
proc short_inputs {target_ps} {
  set short [dict create]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $target_ps] {
    set name [get_full_name [$path_end pin]]
    if {[string first / $name] < 0} {
      continue
    }
    dict set short $name [expr {[$path_end slack] * 1e12}]
  }
  return $short
}

# The database may hold a name with its brackets escaped.
proc db_iterm {pin_name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin_name]]
  }
  if {$iterm eq "NULL"} {
    utl::error FLW 778 "Register input $pin_name not found in the database."
  }
  return $iterm
}

# ------------------------------------------------------------------
# setup: functional mode
# ------------------------------------------------------------------

# The LVT logic cells of a path short of the target take their SLVT
# twin. Registers, clock gates and latches keep their flavor, since
# their clock pins belong to a tree.
proc slvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $name]
      || ![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin_name]} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin_name]
}

if {$hold_step eq "setup"} {
  report_stage_timing ${report_base}_setup_before.txt
  set block [ord::get_db_block]
  set swapped 0
  for {set round 1} {$round <= $setup_rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $setup_target_ps]
    set round_swaps 0
    foreach path_end $ends {
      # The pins run from the endpoint back to the source of the clock.
      # The data path ends at a port or at the launching register's
      # clock pin.
      foreach pin [[$path_end path] pins] {
        set pin_name [get_full_name $pin]
        if {[string first / $pin_name] < 0 || [get_property $pin is_clock]} {
          break
        }
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [[db_iterm $pin_name] getInst]
        set twin [slvt_twin $inst]
        if {$twin ne "NULL"} {
          $inst swapMaster $twin
          incr round_swaps
        }
      }
    }
    incr swapped $round_swaps
    utl::info FLW 780 [format "Setup round %d: %d endpoints below %.1f ps at SS, %d cells made SLVT." \
      $round [llength $ends] $setup_target_ps $round_swaps]
    if {$round_swaps == 0} {
      break
    }
  }
  set worst [sta::worst_slack -max]
  utl::info FLW 781 [format "Setup step: %d cells made SLVT; worst setup slack %.1f ps." $swapped $worst]
  write_db $build_dir/5_3_setup.odb
  report_stage_timing ${report_base}_setup_after.txt
  exit
}

# ------------------------------------------------------------------
# list: shift mode
# ------------------------------------------------------------------

if {$hold_step eq "list"} {
  report_stage_timing ${report_base}_shift_before.txt
  set short [short_inputs $hold_target_ps]
  set out [open $list_file w]
  dict for {name slack} $short {
    puts $out [list $name $slack]
  }
  close $out
  utl::info FLW 770 "Shift mode: [dict size $short] register inputs below $hold_target_ps ps of hold slack."
  exit
}

# ------------------------------------------------------------------
# check: shift mode on the result
# ------------------------------------------------------------------

if {$hold_step eq "check"} {
  report_stage_timing ${report_base}_shift_after.txt
  set short [short_inputs 0.0]
  utl::info FLW 771 "Shift mode after the pass: [dict size $short] register inputs below 0 ps of hold slack."
  exit
}

# ------------------------------------------------------------------
# repair: functional mode
# ------------------------------------------------------------------

report_stage_timing ${report_base}_func_before.txt

proc pin_slack {pin min_max corner} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay $min_max -to $pin -corner $corner] {
    set worst [expr {min($worst, [$path_end slack] * 1e12)}]
  }
  return $worst
}

# A delay that takes too much of the setup slack comes out again: the
# input goes back to its net, and the buffer and its net are removed.
proc undo_delay {buffer_name net_name pin_name} {
  set block  [ord::get_db_block]
  set buffer [$block findInst $buffer_name]
  set input  [[$buffer findITerm A] getNet]
  set load   [db_iterm $pin_name]
  $load disconnect
  $load connect $input
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy [$block findNet $net_name]
}

proc pin_arrival {pin corner} {
  set earliest 1e9
  foreach path_end [find_timing_paths -path_delay min -to $pin -corner $corner] {
    set earliest [expr {min($earliest, [$path_end data_arrival_time] * 1e12)}]
  }

  # A synchronizer's first stage has no hold check in func mode, where
  # its input is a crossing, but can be short of hold in shift. Its
  # unconstrained arrival still measures what a delay adds.
  if {$earliest == 1e9} {
    foreach path_end [find_timing_paths -path_delay min -to $pin -corner $corner -unconstrained] {
      set earliest [expr {min($earliest, [$path_end data_arrival_time] * 1e12)}]
    }
  }
  if {$earliest == 1e9} {
    utl::error FLW 779 "Register input [get_full_name $pin] has no hold path at $corner."
  }
  return $earliest
}

remove_fillers
set nets_before  [net_signatures]
set insts_before [instance_states]
global_route -start_incremental

# ------------------------------------------------------------------
# Setup: buffer chains bypassed, logic sized
# ------------------------------------------------------------------

# The stages of a path's data part from start to end, each a list of
# the instance name, its input pin and its output pin on the path.
proc path_stages {path_end} {
  set pins {}
  foreach pin [[$path_end path] pins] {
    set pin_name [get_full_name $pin]
    if {[string first / $pin_name] < 0 || [get_property $pin is_clock]} {
      break
    }
    set pins [linsert $pins 0 $pin_name]
  }
  set stages {}
  for {set i 1} {$i < [llength $pins]} {incr i} {
    set out [lindex $pins $i]
    set in  [lindex $pins [expr {$i - 1}]]
    set inst_name [file dirname $out]
    if {[file dirname $in] eq $inst_name} {
      lappend stages [list $inst_name $in $out]
    }
  }
  return $stages
}

# The placement stage buffers a net of many loads spread along a row of
# the core as a chain: in R17 u_resp.current[0] reached u_resp.tx_flit[11]
# through eleven BUFx24 in series, 686 ps of its 1,042 ps at SS, each
# buffer driving 12 to 89 loads of its own. Where a path short of the
# setup target runs through three or more buffers in series, a new
# buffer beside the first takes the first one's input and drives the
# last one's input directly, over one wire; the loads on the way keep
# their buffers. The new wire has no parasitics until it is routed, so
# the slack read here is early by its delay; the figures after the
# route and extraction, at the end of this step, are the ones to judge.
set bypass_master BUFx24_ASAP7_75t_SL
set bypass_min    3
set bypassed      {}
set block [ord::get_db_block]
for {set round 1} {$round <= 20} {incr round} {
  set path_end [lindex [find_timing_paths -path_delay max -corner slow -slack_max $setup_target_ps] 0]
  if {$path_end eq ""} {
    break
  }
  set endpoint [get_full_name [$path_end pin]]
  # The longest run of buffers in series on the path.
  set best {}
  set run  {}
  foreach stage [concat [path_stages $path_end] [list {- - -}]] {
    if {[lindex $stage 1] ne "-"
        && [string match BUF* [[[[db_iterm [lindex $stage 1]] getInst] getMaster] getName]]} {
      lappend run $stage
      continue
    }
    if {[llength $run] > [llength $best]} {
      set best $run
    }
    set run {}
  }
  if {[llength $best] < $bypass_min || [lsearch -exact $bypassed [lindex $best 0 0]] >= 0} {
    utl::info FLW 782 "Setup: $endpoint has no buffer chain left to bypass."
    break
  }
  set first [[db_iterm [lindex $best 0 1]] getInst]
  set last_input [db_iterm [lindex $best end 1]]
  set source_net [[db_iterm [lindex $best 0 1]] getNet]
  set before [expr {[$path_end slack] * 1e12}]
  set bypass_net [odb::dbNet_create $block setup_bypass_net_$round]
  $last_input disconnect
  $last_input connect $bypass_net
  set location [$first getLocation]
  new_buffer $bypass_master setup_bypass_$round $source_net $bypass_net $location
  lappend bypassed [lindex $best 0 0]
  set after [pin_slack [get_pins $endpoint] max slow]
  utl::info FLW 783 [format "Setup: %s, %.1f ps; %d buffers in series from %s bypassed: %.1f ps before the new wire." \
    $endpoint $before [llength $best] [lindex $best 0 0] $after]
}

# What the chains leave is sized, with no new buffer and none removed.
if {[sta::worst_slack -max] < $setup_target_ps} {
  repair_timing -setup -setup_margin $setup_target_ps -skip_buffering -skip_gate_cloning \
    -skip_pin_swap -skip_buffer_removal
}
utl::info FLW 784 [format "Setup before the route: worst %.1f ps at SS." [sta::worst_slack -max]]

# ------------------------------------------------------------------
# Hold: delays in front of register inputs
# ------------------------------------------------------------------

# Each input's worst hold slack of the two modes, the functional one
# read after the setup changes above.
set need [dict create]
set source [open $list_file]
foreach line [split [read $source] "\n"] {
  if {[llength $line] == 2} {
    dict set need [lindex $line 0] [dict create shift [lindex $line 1]]
  }
}
close $source
dict for {name slack} [short_inputs $hold_target_ps] {
  dict set need $name func $slack
}
utl::info FLW 772 "Register inputs below $hold_target_ps ps of hold slack: [dict size $need] in either mode."

# A delay moves the input's arrival alike in both modes, so the arrival
# that it adds at each corner in this mode stands for the shift mode
# too. Its new net has no wire yet; it sits beside the input.
set block     [ord::get_db_block]
set inserted  0
set repaired  0
set left      {}
set index     0
dict for {name slacks} $need {
  set pin  [get_pins $name]
  if {[llength $pin] != 1} {
    utl::error FLW 777 "Register input $name matches [llength $pin] pins."
  }
  set inst [[db_iterm $name] getInst]
  set location [$inst getLocation]
  set x [expr {[lindex $location 0] / double([$block getDbUnitsPerMicron])}]
  set y [expr {[lindex $location 1] / double([$block getDbUnitsPerMicron])}]
  set worst [tcl::mathfunc::min {*}[dict values $slacks]]
  set setup [pin_slack $pin max slow]
  set count 0
  set gained 0.0
  while {$worst + $gained < $hold_target_ps && $count < $delay_limit} {
    set before [dict create]
    foreach corner $stage_corners {
      dict set before $corner [pin_arrival $pin $corner]
    }
    set buffer_name post_hold_${index}
    set net_name    post_hold_net_${index}
    incr index
    insert_buffer -buffer_cell $delay_master -load_pins $pin \
      -buffer_name $buffer_name -net_name $net_name -location [list $x $y]
    set new_setup [pin_slack $pin max slow]
    if {$new_setup < $setup_keep_ps} {
      undo_delay $buffer_name $net_name $name
      break
    }
    incr count
    incr inserted
    set added {}
    foreach corner $stage_corners {
      lappend added [expr {[pin_arrival $pin $corner] - [dict get $before $corner]}]
    }
    set gained [expr {$gained + [tcl::mathfunc::min {*}$added]}]
    set setup $new_setup
  }
  if {$worst + $gained >= $hold_target_ps} {
    incr repaired
    utl::info FLW 773 [format "%s: %.1f ps, %d delays, %.1f ps added, setup at SS %.1f ps." \
      $name $worst $count $gained $setup]
  } else {
    lappend left $name
    utl::warn FLW 774 [format "%s: %.1f ps, %d delays, %.1f ps added, setup at SS %.1f ps: short of the target." \
      $name $worst $count $gained $setup]
  }
}
utl::info FLW 775 "Hold pass: $repaired of [dict size $need] inputs brought to the target with $inserted delays; [llength $left] left short."

# ------------------------------------------------------------------
# Legal placement and route of the changed nets
# ------------------------------------------------------------------

set locked  [legalize_changed $insts_before]
set changed [destroy_changed_wires $nets_before]
utl::info FLW 776 "Hold pass: $changed nets changed, $locked cells held in place."
global_route -end_incremental \
  -congestion_report_file $build_dir/reports/5_3_hold_congestion.rpt
if {$changed > 0} {
  route_attempts $build_dir/reports/5_3_hold_drc.rpt
}

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

fill_and_extract 5_3_hold ${report_base}_func_after.txt
