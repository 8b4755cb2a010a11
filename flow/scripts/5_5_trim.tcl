# ------------------------------------------------------------------
# 5_5_trim.tcl
# Trim of the routed layout after the spare stage: cfg_clk latency,
# signal slew and the transmit lanes' flavors
# ------------------------------------------------------------------

# The spare stage ends the closure work, and three figures of run R26
# were left to this stage:
#
# - cfg_clk to core_clk span. cfg_clk's registers sit below a shallow
#   tree (root mux, one buffer, a leaf driver), and in R26 they were
#   reached at 233.1 to 253.7 ps at SS and 134.9 to 151.5 ps at FF,
#   while core_clk's sinks spread over 250.9 to 313.9 and 171.4 to
#   227.5 ps: 80.8 ps and 92.5 ps over both clocks, against 80 ps.
#   Three BUFx2 LVT cells go in front of the cfg root mux's functional
#   input, beside the mux. On R26's database each added about 18 ps at
#   SS and 10 ps at FF, which puts cfg_clk's registers in the middle of
#   core_clk's spread at both corners. Scan shift does not pass them:
#   the mux takes scan_clk there.
# - Signal slew. The timing ECO repairs slew on the extracted layout of
#   the routing stage, and its own full route moves the slews: in R26
#   net _16572_ (166 um, from an SLVT OR2x2) read 197 ps at its far
#   load before that route and 359 ps after it, against 320 ps, and two
#   LVT drivers ended at 321.5 and 320.7 ps. Every pin above the trim
#   limit at SS gets its LVT driver made SLVT (same layout but the
#   implant, so no wire changes); a net still above it has its far
#   loads moved behind a buffer halfway to them.
# - Transmit hold. The lanes' offsets at their ports spread wider in
#   R26 than in R19 (13.0 ps against 9.9 ps on tx_fclk3's falling edge
#   at SS), so the earliest lanes set hold at -19.6 ps (R19 -18.2) while
#   the latest set setup. An early lane's port buffer, lane cell or
#   select gate takes its LVT flavor, which delays that lane alone by a
#   few picoseconds at each corner, where the lane's setup slack keeps
#   above its group's worst at both corners. No wire changes.
# - Receive scan clock. scan_clk reaches the four receive scan muxes
#   over one wire of about 70 um along the north edge and one net of
#   about 19 fF down the west edge, whose far pins saw up to 140 ps of
#   slew. In shift mode the receive buffers' paths into the core domain
#   had +1.1 ps of hold at FF in R26, and the trim's own route beside
#   that wire took it to -2.6 ps (R28). One buffer in front of each mux
#   (R29) sharpened the slews and, with that net routed again, moved the
#   groups by -8 to +6 ps: rx_fclkN into core_clk read +2.3, -3.7, -8.3
#   and -0.9 ps of hold at FF, core_clk into rx_fclkN 30.0 to 37.8 ps,
#   and at SS both 32 ps or more. Three BUFx2 LVT in series beside each
#   mux, about 9 ps each at FF and 16 ps at SS, put the groups near the
#   middle of those windows. The functional clocks do not pass them.
#
# Sessions, the forwarded clocks' corners one at a time (with both
# corners loaded their latencies mix):
#   lanes  slow, then fast: each lane's output slacks as routed, and
#          with each candidate cell in turn made LVT
#   apply  both corners: lane cells chosen from both tables, the cfg_clk
#          delay, the slew repair, placement of the new cells, route of
#          the changed nets, fill and extraction
#   check  slow, then fast: the lanes' worst slacks before and after,
#          the register slacks and the slew of every pin
#   shift  slow, then fast: the register slacks in shift mode
if {![info exists ::env(TRIM_STEP)]} {
  source [file dirname [info script]]/eco_common.tcl
  set sessions {}
  foreach {step corner} {lanes slow lanes fast apply both check slow check fast shift slow shift fast} {
    lappend sessions [dict create TRIM_STEP $step TRIM_CORNER $corner]
  }
  run_sessions [info script] "Trim session" $sessions
  exit
}
set trim_step   $::env(TRIM_STEP)
set trim_corner $::env(TRIM_CORNER)

set stage_corners [expr {$trim_corner eq "both" ? {slow fast} : [list $trim_corner]}]
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/eco_common.tcl
source [file dirname [info script]]/eco_wires.tcl
source [file dirname [info script]]/clock_tree.tcl

# Pins above this slew at SS, in ps, are repaired; sign-off's limit is
# 320 ps, and the route of the changed nets moves the others little.
set slew_trim_ps   300.0
set slew_limit_ps  320.0
# The cfg_clk delay: cells in series ahead of the cfg root mux.
set cfg_delay_master BUFx2_ASAP7_75t_L
set cfg_delay_count  3
# A lane cell swap must gain at least this much hold, in ps.
set lane_gain_ps   0.5

# The check reads the trimmed database, or the one that TRIM_CHECK_INPUT
# names (its fault case reads the spare stage's, which misses slew).
set input [expr {$trim_step in {check shift} ? "5_5_trim" : "5_4_spares"}]
if {$trim_step in {check shift} && [info exists ::env(TRIM_CHECK_INPUT)]} {
  set input $::env(TRIM_CHECK_INPUT)
}
read_db $build_dir/$input.odb
set ::clock_tree_built 1
load_parasitics
set block [ord::get_db_block]
set db    [ord::get_db]

# The lanes are judged as the transmit window check judges them: the
# functional constraints as written, with scan_mode held at 0.
if {$trim_step in {lanes check}} {
  read_sdc $::env(FLOW_SDC)
} elseif {$trim_step eq "shift"} {
  source [file dirname [info script]]/shift_sdc.tcl
  read_shift_sdc [file dirname $::env(FLOW_SDC)]/shift.sdc
} else {
  source [file dirname [info script]]/constraints.tcl
}
set_propagated_clock [all_clocks]
foreach corner $stage_corners {
  read_spef -corner $corner $build_dir/$input.spef
}

# ------------------------------------------------------------------
# Transmit lanes
# ------------------------------------------------------------------

# Each lane's output slack in ps for every {edge delay}: paths launched
# by one core_clk edge and captured by the same edge of tx_fclkN.
proc lane_slacks {group} {
  set slacks {}
  foreach edge {rise fall} {
    foreach delay {max min} {
      foreach path_end [find_timing_paths -${edge}_from [get_clocks core_clk] -${edge}_to [get_clocks tx_fclk$group] \
                          -path_delay $delay -group_path_count 33 -endpoint_path_count 1] {
        dict set slacks [get_full_name [$path_end pin]] [list $edge $delay] [expr {[$path_end slack] * 1e12}]
      }
    }
  }
  if {[dict size $slacks] != 33} {
    utl::error FLW 860 "Transmit group $group: [dict size $slacks] lanes timed, 33 expected."
  }
  return $slacks
}

# The cells that may take LVT on a lane: its port buffer, the lane cell
# that drives it and the select gate on the lane cell's A2 input.
proc lane_cells {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set buffer [[$net getFirstOutput] getInst]
  set lane [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
  set gate [[[[$lane findITerm A2] getNet] getFirstOutput] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]
      || ![regexp {^u_link_tx[0-3]\.(g_lane\\?\[[0-9]+\\?\]\.)?u_(data|valid)_out\.u_cell$} [$lane getName]]
      || ![regexp {^u_link_tx[0-3]\.(g_lane\\?\[[0-9]+\\?\]\.)?u_(data|valid)_out\.u_clock_gate$} [$gate getName]]} {
    utl::error FLW 861 "Lane $port_name: unexpected cells [$buffer getName], [$lane getName], [$gate getName]."
  }
  return [list $buffer $lane $gate]
}

proc lvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L twin]} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
}

proc table_file {corner} {
  return $::build_dir/reports/5_5_trim_lanes_$corner.tsv
}

# Worst register setup and hold slack in ps, as {setup hold}.
proc register_worst {} {
  set pins [all_registers -data_pins]
  set worst {}
  foreach delay {max min} {
    set slack 1e9
    set pin_name ""
    foreach path_end [find_timing_paths -to $pins -path_delay $delay -group_path_count 1] {
      if {[$path_end slack] * 1e12 < $slack} {
        set slack [expr {[$path_end slack] * 1e12}]
        set pin_name [get_full_name [$path_end pin]]
      }
    }
    if {$pin_name eq ""} {
      utl::error FLW 875 "No register path to time."
    }
    lappend worst $slack $pin_name
  }
  return $worst
}

proc register_file {corner} {
  return $::build_dir/reports/5_5_trim_registers_$corner.txt
}

if {$trim_step eq "shift"} {
  lassign [register_worst] setup setup_pin hold hold_pin
  set report $build_dir/reports/5_5_trim_shift_$trim_corner.txt
  if {$input ne "5_5_trim"} {
    set report $build_dir/reports/5_5_trim_shift_${trim_corner}_$input.txt
  }
  set out [open $report w]
  puts $out [format "Shift mode of %s at %s: worst register setup slack %.1f ps at %s" $input $trim_corner $setup $setup_pin]
  puts $out [format "Shift mode of %s at %s: worst register hold slack %.1f ps at %s" $input $trim_corner $hold $hold_pin]
  close $out
  puts [exec cat $report]
  if {$setup < 0 || $hold < 0} {
    utl::error FLW 876 "Trim: a register misses setup or hold in shift mode at $trim_corner."
  }
  exit
}

if {$trim_step eq "lanes"} {
  set out [open [register_file $trim_corner] w]
  puts $out [register_worst]
  close $out
  set out [open [table_file $trim_corner] w]
  puts $out "# lane, cell made LVT (- as routed), edge, delay, slack in ps at $trim_corner"
  set swaps 0
  for {set group 0} {$group < 4} {incr group} {
    set base [lane_slacks $group]
    dict for {port values} $base {
      dict for {key slack} $values {
        puts $out [join [list $port - {*}$key [format %.2f $slack]] "\t"]
      }
      foreach inst [lane_cells $port] {
        set twin [lvt_twin $inst]
        if {$twin eq "NULL"} {
          continue
        }
        set master [$inst getMaster]
        $inst swapMaster $twin
        set after [dict get [lane_slacks $group] $port]
        $inst swapMaster $master
        incr swaps
        dict for {key slack} $after {
          puts $out [join [list $port [$inst getName] {*}$key [format %.2f $slack]] "\t"]
        }
      }
    }
  }
  close $out
  utl::info FLW 862 "Transmit lanes at $trim_corner: $swaps cells timed as LVT."
  exit
}

# ------------------------------------------------------------------
# check: the result at one corner
# ------------------------------------------------------------------

# Worst slack of each group and {edge delay} over its lanes.
proc group_worst {table} {
  set worst {}
  dict for {port values} $table {
    regexp {^tx_(?:data|valid)([0-3])} $port -> group
    dict for {key slack} $values {
      set id [list $group {*}$key]
      if {![dict exists $worst $id] || $slack < [dict get $worst $id]} {
        dict set worst $id $slack
      }
    }
  }
  return $worst
}

# The routed lanes' slacks of the lanes step: {port {edge delay} slack}.
proc read_base {corner} {
  set table {}
  set source [open [table_file $corner]]
  foreach line [split [read $source] "\n"] {
    if {[string match "#*" $line] || $line eq ""} {
      continue
    }
    lassign [split $line "\t"] port cell edge delay slack
    if {$cell eq "-"} {
      dict set table $port [list $edge $delay] $slack
    }
  }
  close $source
  return $table
}

if {$trim_step eq "check"} {
  set report $build_dir/reports/5_5_trim_check_$trim_corner.txt
  if {$input ne "5_5_trim"} {
    set report $build_dir/reports/5_5_trim_check_${trim_corner}_$input.txt
  }
  set out [open $report w]
  set before [group_worst [read_base $trim_corner]]
  set now {}
  for {set group 0} {$group < 4} {incr group} {
    set now [dict merge $now [lane_slacks $group]]
  }
  set after [group_worst $now]
  puts $out "Transmit groups of $input at $trim_corner: worst output slack over the lanes, in ps, as routed by the spare stage and now"
  puts $out [format "%-6s %-5s %-6s %9s %9s" group edge check before after]
  foreach id [lsort [dict keys $before]] {
    lassign $id group edge delay
    puts $out [format "%-6s %-5s %-6s %9.1f %9.1f" tx_fclk$group $edge [dict get {max setup min hold} $delay] \
      [dict get $before $id] [dict get $after $id]]
  }
  set source [open [register_file $trim_corner]]
  lassign [read $source] setup_before setup_pin_before hold_before hold_pin_before
  close $source
  lassign [register_worst] setup setup_pin hold hold_pin
  puts $out [format "Worst register setup slack: %.1f ps at %s (as routed %.1f ps at %s)" \
    $setup $setup_pin $setup_before $setup_pin_before]
  puts $out [format "Worst register hold slack: %.1f ps at %s (as routed %.1f ps at %s)" \
    $hold $hold_pin $hold_before $hold_pin_before]
  set worse {}
  if {$setup < 0 && $setup < $setup_before} {
    lappend worse setup
  }
  if {$hold < 0 && $hold < $hold_before} {
    lappend worse hold
  }
  set_max_transition $slew_limit_ps [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set violators [sta::redirect_string_end]
  set count [regexp -all {\(VIOLATED\)} $violators]
  puts $out "Pins over the slew or capacitance limit at $trim_corner: $count"
  puts $out $violators
  close $out
  puts [exec cat $report]
  if {[llength $worse] > 0} {
    utl::error FLW 874 "Trim: register $worse slack fell below zero at $trim_corner."
  }
  if {$count > 0} {
    utl::error FLW 863 "Trim: $count pins over the slew or capacitance limit at $trim_corner."
  }
  exit
}

# ------------------------------------------------------------------
# apply: lane cells
# ------------------------------------------------------------------

# Both tables: slack {corner port cell edge delay}, cell - as routed.
set tables {}
foreach corner {slow fast} {
  set source [open [table_file $corner]]
  foreach line [split [read $source] "\n"] {
    if {[string match "#*" $line] || $line eq ""} {
      continue
    }
    lassign [split $line "\t"] port cell edge delay slack
    dict set tables $corner $port $cell [list $edge $delay] $slack
  }
  close $source
}

# A lane's slacks at a corner with the chosen cells made LVT, each
# cell's change counted on its own and added.
proc lane_now {corner port chosen} {
  global tables
  set now [dict get $tables $corner $port -]
  foreach cell $chosen {
    dict for {key slack} [dict get $tables $corner $port $cell] {
      dict set now $key [expr {[dict get $now $key] + $slack - [dict get $tables $corner $port - $key]}]
    }
  }
  return $now
}

proc worst_of {values delay} {
  set worst 1e9
  dict for {key slack} $values {
    if {[lindex $key 1] eq $delay} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Each group in turn: its earliest lane at either corner takes the
# candidate that gains it most hold there, as long as the lane's setup
# stays at or above the group's worst setup as routed, at both corners.
# It stops when neither corner's earliest lane has such a candidate.
set choices {}
for {set group 0} {$group < 4} {incr group} {
  set ports [lsearch -all -inline -regexp [dict keys [dict get $tables slow]] "^tx_(data|valid)${group}(\\\[|\$)"]
  set floor {}
  foreach corner {slow fast} {
    set worst 1e9
    foreach port $ports {
      set worst [expr {min($worst, [worst_of [dict get $tables $corner $port -] max])}]
    }
    dict set floor $corner $worst
  }
  set chosen {}
  foreach port $ports {
    dict set chosen $port {}
  }
  while 1 {
    set applied 0
    foreach corner {slow fast} {
      set earliest ""
      foreach port $ports {
        set hold [worst_of [lane_now $corner $port [dict get $chosen $port]] min]
        if {$earliest eq "" || $hold < $earliest_hold} {
          set earliest $port
          set earliest_hold $hold
        }
      }
      set best ""
      foreach cell [dict keys [dict get $tables $corner $earliest]] {
        if {$cell eq "-" || $cell in [dict get $chosen $earliest]} {
          continue
        }
        set trial [concat [dict get $chosen $earliest] [list $cell]]
        set fits 1
        foreach other {slow fast} {
          if {[worst_of [lane_now $other $earliest $trial] max] < [dict get $floor $other]} {
            set fits 0
          }
        }
        set gain [expr {[worst_of [lane_now $corner $earliest $trial] min] - $earliest_hold}]
        if {$fits && $gain >= $lane_gain_ps && ($best eq "" || $gain > $best_gain)} {
          set best $cell
          set best_gain $gain
        }
      }
      if {$best ne ""} {
        dict lappend chosen $earliest $best
        set applied 1
        break
      }
    }
    if {!$applied} {
      break
    }
  }
  dict for {port cells} $chosen {
    foreach cell $cells {
      lappend choices [list $port $cell]
    }
  }
}

# The choices and the lanes' expected worst slacks, from the tables.
set out [open $build_dir/reports/5_5_trim_lanes_chosen.txt w]
puts $out "# lane, cell made LVT; from the lanes tables of both corners"
foreach choice $choices {
  puts $out [join $choice "\t"]
  set inst [$block findInst [lindex $choice 1]]
  if {$inst eq "NULL"} {
    utl::error FLW 864 "Lane cell [lindex $choice 1] not found."
  }
  $inst swapMaster [lvt_twin $inst]
}
close $out
utl::info FLW 865 "Transmit lanes: [llength $choices] cells made LVT."

# ------------------------------------------------------------------
# apply: slew drivers
# ------------------------------------------------------------------

# Input pins and driver outputs above the limit, as {instance pin}.
proc slew_pins {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> inst_name pin_name]} {
      set inst [[ord::get_db_block] findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
      }
      if {$inst eq "NULL"} {
        utl::error FLW 866 "Slew pin $inst_name/$pin_name not found."
      }
      lappend pins [$inst findITerm $pin_name]
    }
  }
  return $pins
}

proc slvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $name]
      || ![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
}

proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set slvt 0
foreach iterm [slew_pins $slew_trim_ps] {
  set net [$iterm getNet]
  if {[$net getFirstOutput] eq "NULL" || [is_clock_net $net]} {
    utl::error FLW 867 "Slew above $slew_trim_ps ps on [$net getName], which no cell drives or which carries a clock."
  }
  set driver [[$net getFirstOutput] getInst]
  set twin [slvt_twin $driver]
  if {$twin ne "NULL"} {
    utl::info FLW 868 "Slew: [$driver getName] ([[$driver getMaster] getName]) made SLVT for [$net getName]."
    $driver swapMaster $twin
    incr slvt
  }
}

# Cells from here on are placed and their nets routed; the cells above
# keep their places and wires.
remove_fillers
set nets_before  [net_signatures]
set wires_before [wire_signatures]
set insts_before [instance_states]
global_route -start_incremental

# A net still above the limit has the loads above it (or, where only
# its driver's output is, the half of its loads farther from the
# driver) moved to a buffer halfway between the driver and them.
set over {}
foreach iterm [slew_pins $slew_trim_ps] {
  dict lappend over [[$iterm getNet] getName] $iterm
}
set split 0
dict for {net_name iterms} $over {
  set net [$block findNet $net_name]
  set driver [[$net getFirstOutput] getInst]
  set loads {}
  foreach iterm $iterms {
    if {[$iterm isInputSignal]} {
      lappend loads [iterm_point $iterm]
    }
  }
  lassign [$driver getLocation] driver_x driver_y
  if {[llength $loads] == 0} {
    set all {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend all [iterm_point $load]
      }
    }
    set far_distance -1
    foreach half [split_points $all] {
      lassign [points_center $half] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $far_distance} {
        set far_distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        set loads $half
      }
    }
  }
  lassign [points_center $loads] x y
  set micron [$block getDbUnitsPerMicron]
  set location [list [expr {($driver_x + $x) / 2.0 / $micron}] [expr {($driver_y + $y) / 2.0 / $micron}]]
  set pins [lmap point $loads {get_pins [[[lindex $point 2] getInst] getName]/[[[lindex $point 2] getMTerm] getName]}]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins $pins \
    -buffer_name slew_trim_${split}_buffer -net_name slew_trim_$split -location $location
  utl::info FLW 869 "Slew: [llength $loads] loads of $net_name behind slew_trim_${split}_buffer at $location um."
  incr split
}
utl::info FLW 870 "Slew above $slew_trim_ps ps at SS: $slvt drivers made SLVT, $split nets split."

# ------------------------------------------------------------------
# apply: cfg_clk delay
# ------------------------------------------------------------------

set mux   [$block findInst u_clk_rst.u_cfg_mux.u_cell]
set input [$mux findITerm A1]
set net   [$input getNet]
if {$net eq "NULL" || [[[$net getFirstOutput] getInst] getName] ne "u_clk_rst.u_divider_buf.u_cell"} {
  utl::error FLW 871 "The cfg root mux's functional input is not driven by the divider buffer."
}
$input disconnect
for {set index 0} {$index < $cfg_delay_count} {incr index} {
  set output [odb::dbNet_create $block cfg_delay_$index]
  $output setSigType CLOCK
  set buffer [odb::dbInst_create $block [$db findMaster $cfg_delay_master] cfg_delay_${index}_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[$mux getLocation]
  $buffer setPlacementStatus PLACED
  set net $output
}
$input connect $net
utl::info FLW 872 "cfg_clk: $cfg_delay_count $cfg_delay_master in front of the cfg root mux."

# ------------------------------------------------------------------
# apply: receive scan clock delay
# ------------------------------------------------------------------

set rx_scan_delay_count 3
set micron [$block getDbUnitsPerMicron]
foreach group {0 1 2 3} {
  set mux [$block findInst u_clk_rst.u_rx${group}_mux.u_cell]
  set scan_net [[$mux findITerm B1] getNet]
  if {$scan_net eq "NULL" || [$scan_net getFirstOutput] eq "NULL"} {
    utl::error FLW 877 "The scan input of receive group $group's mux has no driver."
  }
  lassign [$mux getLocation] x y
  for {set index 0} {$index < $rx_scan_delay_count} {incr index} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins u_clk_rst.u_rx${group}_mux.u_cell/B1] \
      -buffer_name rx${group}_scan_delay_${index}_buffer -net_name rx${group}_scan_delay_$index \
      -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
  }
}
utl::info FLW 878 "Receive scan clock: $rx_scan_delay_count BUFx2_ASAP7_75t_L in front of each receive scan mux."

# ------------------------------------------------------------------
# apply: placement and route
# ------------------------------------------------------------------

set locked  [legalize_changed $insts_before]
set changed [destroy_changed_wires $nets_before]
utl::info FLW 873 "Trim: $changed nets changed, $locked cells held in place."
global_route -end_incremental \
  -congestion_report_file $build_dir/reports/5_5_trim_congestion.rpt
route_attempts $build_dir/reports/5_5_trim_drc.rpt
report_rerouted "Trim" $wires_before $nets_before

fill_and_extract 5_5_trim $build_dir/reports/5_5_trim_timing.txt
