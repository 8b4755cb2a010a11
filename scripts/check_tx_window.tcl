# ------------------------------------------------------------------
# check_tx_window.tcl
# Lane offsets and derated slacks of each transmit group
# ------------------------------------------------------------------

# Each lane changes within 45 ps of its group clock's edge at the ports.
# Less 35.3 ps of setup and 8 ps of hold uncertainty, data minus clock
# must lie in [-37, +9.7] ps. 5% OCV narrows that to [-24, -3] ps for the
# nominal offset, which is reported as the aim.
set port_window       45.0
set setup_uncertainty 35.3
set hold_uncertainty  8.0
set window_low        [expr {-$port_window + $hold_uncertainty}]
set window_high       [expr {$port_window - $setup_uncertainty}]
set aim_low           -24.0
set aim_high          -3.0

proc refuse {message} {
  puts "FAIL check_tx_window: $message"
  exit 1
}

# ------------------------------------------------------------------
# Session
# ------------------------------------------------------------------

foreach variable {CHECK_DB CHECK_CORNER CHECK_BUILD} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    refuse "$variable is not set"
  }
}
set database $::env(CHECK_DB)
set corner   $::env(CHECK_CORNER)
if {![file isfile $database]} {
  refuse "no database $database"
}
if {$corner ni {slow fast}} {
  refuse "corner $corner is neither slow nor fast"
}

# The flow's library set, one corner per session. Its run-time copies of
# the macro libraries go to the check's own build folder.
set ::env(FLOW_BUILD) $::env(CHECK_BUILD)
set stage_corners [list $corner]
source [file dirname [info script]]/../flow/scripts/setup.tcl
read_db $database

# Every clock is propagated here, so the constraints are read as after the
# tree. The derates stay in place for the slacks and are removed before
# the nominal offsets are measured.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

load_parasitics
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file isfile $::env(CHECK_SPEF)]} {
    refuse "no parasitics $::env(CHECK_SPEF)"
  }
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted, [file tail $::env(CHECK_SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
report_worst_slack -max -digits 1

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

set groups {}
for {set group 0} {$group < 4} {incr group} {
  set lanes [get_ports [list tx_data$group* tx_valid$group]]
  if {[llength $lanes] != 33} {
    refuse "group $group has [llength $lanes] lanes"
  }
  set clock_port [get_ports tx_fclk$group]
  if {[llength $clock_port] != 1} {
    refuse "no port tx_fclk$group"
  }
  dict set groups $group [list $lanes $clock_port]
}

# ------------------------------------------------------------------
# Derated slacks
# ------------------------------------------------------------------

# Worst slack in ps over a group's lanes for one core_clk edge and one
# delay (max for setup, min for hold), as {slack startpoint endpoint}.
# The selection is by clock edge, so it takes the paths from the core_clk
# port through the lane muxes as well as those from registers clocked on
# that edge. Every lane must have a path.
proc worst_slack {group lanes edge delay} {
  set clock tx_fclk$group
  set ends [find_timing_paths -${edge}_from [get_clocks core_clk] -${edge}_to [get_clocks $clock] \
              -path_delay $delay -group_path_count [llength $lanes] -endpoint_path_count 1]
  set check [dict get {max setup min hold} $delay]
  set mark [dict get {rise ^ fall v} $edge]
  set timed {}
  set worst {}
  foreach path_end $ends {
    set name [get_full_name [$path_end pin]]
    set target [$path_end target_clk_edge]
    if {[get_name [$target clock]] ne $clock || [$target transition] ne $mark} {
      refuse "the $check path to $name from the core_clk $edge edge is captured by another clock edge"
    }
    set start [[[$path_end path] start_path] pin]
    if {![$start is_top_level_port]} {
      set start [$start instance]
    }
    set start [get_full_name $start]
    set slack [expr {[$path_end slack] * 1e12}]
    dict set timed $name 1
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $start $name]
    }
  }
  foreach lane $lanes {
    if {![dict exists $timed [get_full_name $lane]]} {
      refuse "[get_full_name $lane] has no $check path from the core_clk $edge edge to $clock's $edge"
    }
  }
  return $worst
}

set slacks {}
dict for {group members} $groups {
  lassign $members lanes clock_port
  foreach edge {rise fall} {
    foreach delay {max min} {
      dict set slacks $group $edge $delay [worst_slack $group $lanes $edge $delay]
    }
  }
}

# ------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------

# The arrivals below are read straight from the timing graph, which the
# derate change clears, so a full search is run first.
unset_timing_derate
sta::worst_slack_cmd max

source [file dirname [info script]]/arrivals.tcl

# ------------------------------------------------------------------
# Offsets
# ------------------------------------------------------------------

# A lane that core_clk switches through a DDR mux select changes with the
# clock edge itself, so its arrival is the clock network path through the
# mux to the port, and the data paths of the registers behind the mux are
# left out because they change while deselected. A lane with no clock
# network path from core_clk is launched by a register, and its arrival is
# that data path. The forwarded clock takes the same edge through its own
# path. The offset is their difference for each edge and lane transition.
set rows {}
set failures {}
set notes {}
dict for {group members} $groups {
  lassign $members lanes clock_port
  set clock tx_fclk$group
  set clock_arrivals [late_arrivals [sta::get_port_pin $clock_port] 1]

  set offsets {rise {} fall {}}
  foreach lane $lanes {
    set name [get_full_name $lane]
    set lane_arrivals [late_arrivals [sta::get_port_pin $lane] 1]
    if {[dict size [dict filter $lane_arrivals key {core_clk *}]] == 0} {
      set lane_arrivals [late_arrivals [sta::get_port_pin $lane] 0]
    }
    foreach edge {rise fall} {
      if {![dict exists $clock_arrivals [list $clock $edge $edge]]} {
        refuse "$clock has no $edge arrival at its port"
      }
      set reference [dict get $clock_arrivals [list $clock $edge $edge]]
      foreach transition {rise fall} {
        if {![dict exists $lane_arrivals [list core_clk $edge $transition]]} {
          refuse "$name has no $transition from the core_clk $edge edge"
        }
        set offset [expr {[dict get $lane_arrivals [list core_clk $edge $transition]] - $reference}]
        set change [dict get {rise rising fall falling} $transition]
        dict lappend offsets $edge [list $offset "$name $change after the core_clk $edge"]
      }
    }
  }

  set all {}
  foreach edge {rise fall} {
    set sorted [lsort -real -index 0 [dict get $offsets $edge]]
    set edge_low  [lindex $sorted 0 0]
    set edge_high [lindex $sorted end 0]
    set inside [expr {$edge_low >= $window_low && $edge_high <= $window_high}]
    lappend rows [list $group $edge [llength $lanes] $edge_low $edge_high $inside]
    lappend all {*}$sorted
  }
  set all [lsort -real -index 0 $all]
  set low  [lindex $all 0]
  set high [lindex $all end]
  if {[lindex $low 0] < $window_low} {
    lappend failures [format "FAIL window group %d: %s at %.1f ps, below %.1f ps" \
      $group [lindex $low 1] [lindex $low 0] $window_low]
  }
  if {[lindex $high 0] > $window_high} {
    lappend failures [format "FAIL window group %d: %s at %.1f ps, above %.1f ps" \
      $group [lindex $high 1] [lindex $high 0] $window_high]
  }
  if {[lindex $low 0] < $aim_low || [lindex $high 0] > $aim_high} {
    lappend notes [format "NOTE aim group %d: offsets %.1f to %.1f ps, outside the nominal aim of %.0f to %.0f ps" \
      $group [lindex $low 0] [lindex $high 0] $aim_low $aim_high]
  }

  foreach edge {rise fall} {
    foreach delay {max min} {
      lassign [dict get $slacks $group $edge $delay] slack start end
      if {$slack < 0} {
        lappend failures [format "FAIL %s group %d %s: %.1f ps, %s to %s" \
          [dict get {max setup min hold} $delay] $group $edge $slack $start $end]
      }
    }
  }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set process [dict get {slow SS fast FF} $corner]
puts ""
puts "Transmit window of [file tail $database] at $process, parasitics $parasitics."
if {[regexp {^[0-3]_} [file tail $database]]} {
  puts "NOTE [file tail $database] precedes the clock tree. core_clk reaches the lane muxes over one"
  puts "     unbuffered net, so these offsets describe no built tree."
}
puts "The offset is a lane's arrival at its port minus tx_fclkN's arrival at its port, both from the same"
puts "core_clk edge, late and without OCV derates, over all lanes and both transitions. The rows give the"
puts [format "offsets after the rising and the falling edge of core_clk, against limits of %.1f to %.1f ps." \
  $window_low $window_high]
puts "Times are in ps."
puts ""
puts [format "%-5s %-4s %-6s %5s %9s %9s  %s" group edge corner lanes min max window]
foreach row $rows {
  lassign $row group edge count low high inside
  puts [format "%-5d %-4s %-6s %5d %9.1f %9.1f  %s" $group $edge $process $count $low $high \
    [expr {$inside ? "PASS" : "FAIL"}]]
}
puts ""
puts "Derated output slacks at $process, parasitics $parasitics."
puts "Worst output setup and hold slack over each group's lanes, for the paths launched by one core_clk"
puts "edge and captured by the same edge of tx_fclkN, timed as the functional constraints state them with"
puts "their derates, uncertainties, output delays and multicycle paths, and every clock propagated."
puts "Times are in ps."
puts ""
puts [format "%-5s %-4s %-6s %9s %9s  %s" group edge corner setup hold "worst setup path, worst hold path"]
dict for {group edges} $slacks {
  foreach edge {rise fall} {
    lassign [dict get $edges $edge max] setup setup_start setup_end
    lassign [dict get $edges $edge min] hold hold_start hold_end
    puts [format "%-5d %-4s %-6s %9.1f %9.1f  %s to %s, %s to %s" $group $edge $process $setup $hold \
      $setup_start $setup_end $hold_start $hold_end]
  }
}
puts ""
foreach line [concat $notes $failures] {
  puts $line
}
if {[llength $failures] > 0} {
  puts "check_tx_window: FAIL at $corner, [llength $failures] limits missed"
  exit 1
}
puts "check_tx_window: PASS at $corner"
