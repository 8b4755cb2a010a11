# ------------------------------------------------------------------
# check_clock_tree.tcl
# Insertion delay and skew of core_clk and cfg_clk
# ------------------------------------------------------------------

set insertion_limit   {core_clk 350.0 cfg_clk 420.0}
set skew_limit        80.0

proc refuse {message} {
  puts "FAIL check_clock_tree: $message"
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
# tree. The figures are nominal, without the OCV derates, which the
# sign-off timing applies on its own.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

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
# Arrivals
# ------------------------------------------------------------------

# Latest arrival in ps at a pin for each {clock edge transition}, from
# the clock network alone.
proc clock_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^(?:\d+ )?\S+ [\^v]max (\S+) ([\^v]) \(clock (prop|ideal)\)} [$path tag] -> clock edge kind]} {
        continue
      }
      if {$kind ne "prop"} {
        refuse "$clock is ideal at [get_full_name $pin]"
      }
      set key [list $clock [expr {$edge eq "^" ? "rise" : "fall"}] $transition]
      set time [expr {[$path arrival] * 1e12}]
      if {![dict exists $found $key] || $time > [dict get $found $key]} {
        dict set found $key $time
      }
    }
    $paths finish
  }
  return $found
}

proc edge_time {clock edge} {
  return [expr {[[sta::find_clock $clock] time $edge] * 1e12}]
}

# ------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------

# A sink is the clock pin of a flop or of an SRAM macro. Clock gates and
# the lane muxes of the transmit groups carry the clock on, so they are
# no sinks. The active edge follows from the cell: SDFL and DFFL take the
# falling edge.
proc is_macro {cell} {
  return [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
}

set sink_pins [all_registers -clock_pins]
foreach cell [get_cells *] {
  if {![is_macro $cell]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock] && $pin ni $sink_pins} {
      lappend sink_pins $pin
    }
  }
}

# A register whose output defines a generated clock (the cfg_clk
# divider) starts that clock's path. Its clock pin is part of cfg_clk's
# insertion and is balanced as such, so it is no core_clk sink.
set generators {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      continue
    }
    foreach start [get_fanin -to $source -flat -startpoints_only] {
      if {![get_property $start is_port]} {
        dict set generators [get_full_name $start] [get_name $clock]
      }
    }
  }
}

set latency {core_clk {} cfg_clk {}}
set flop_latency {core_clk {} cfg_clk {}}
set macro_latency {core_clk {} cfg_clk {}}
set unclocked {}
set tied {}

# Spare flops have their clock pin on a tie cell. They are counted apart,
# and any other pin that no clock reaches still fails.
proc tie_driven {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [regexp {^TIE(HI|LO)x} [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
foreach pin $sink_pins {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set is_macro [is_macro $cell]
  if {$is_macro || [regexp {^(SDF|DFF)H} $master]} {
    set active rise
  } elseif {[regexp {^(SDF|DFF)L} $master]} {
    set active fall
  } else {
    refuse "[get_full_name $pin] of $master is no known sink"
  }

  if {[dict exists $generators [get_full_name $pin]]} {
    continue
  }

  set clocks {}
  dict for {key time} [clock_arrivals $pin] {
    lassign $key clock edge transition
    if {$transition eq $active} {
      dict set clocks $clock [expr {$time - [edge_time $clock $edge]}]
    }
  }
  if {[dict size $clocks] == 0} {
    if {[tie_driven $pin]} {
      lappend tied [get_full_name $pin]
    } else {
      lappend unclocked [get_full_name $pin]
    }
    continue
  }
  foreach clock {core_clk cfg_clk} {
    if {![dict exists $clocks $clock]} {
      continue
    }
    if {[dict size $clocks] > 1} {
      refuse "[get_full_name $pin] is reached by [dict keys $clocks]"
    }
    set entry [list [dict get $clocks $clock] [get_full_name $pin]]
    dict lappend latency $clock $entry
    if {$is_macro} {
      dict lappend macro_latency $clock $entry
    } else {
      dict lappend flop_latency $clock $entry
    }
  }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

puts ""
puts "Clock tree of [file tail $database] at the $corner corner, parasitics $parasitics."
if {[regexp {^[0-3]_} [file tail $database]]} {
  puts "NOTE [file tail $database] precedes the clock tree. Its clocks are propagated over unbuffered"
  puts "     nets, so the figures below describe no tree and miss the targets."
}
puts "Insertion is the latency of a sink's active edge from the core_clk port to the sink's clock pin"
puts "(through the divider for cfg_clk), taken as the late arrival without OCV derates. Skew is the"
puts "largest minus the smallest insertion over the sinks of one clock. Sinks are the clock pins of"
puts "every flop and of the SRAM macros. The macro pins are included because the tag read and every"
puts "macro write are timed between macro and flop within the same skew budget. Clock gates and the"
puts "transmit lane muxes pass the clock on and are not sinks, and so is the divider flop, whose"
puts "clock pin starts cfg_clk. Its arrival is listed below. Times are in ps."
dict for {name clock} $generators {
  set arrivals [clock_arrivals [get_pins $name]]
  set times {}
  dict for {key time} $arrivals {
    lassign $key source edge transition
    if {$edge eq "rise" && $transition eq "rise"} {
      lappend times [expr {$time - [edge_time $source rise]}]
    }
  }
  if {[llength $times] > 0} {
    puts [format "Divider %s, start of %s: %.1f ps." $name $clock [tcl::mathfunc::max {*}$times]]
  }
}
puts ""
puts [format "%-10s %7s %9s %9s %9s %9s %9s %9s %9s" clock sinks min max skew "flop min" "flop max" \
  "macro min" "macro max"]

set failures 0
proc result {passed name detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

set lines {}
set all_times {}
foreach clock {core_clk cfg_clk} {
  set entries [lsort -real -index 0 [dict get $latency $clock]]
  if {[llength $entries] == 0} {
    refuse "no sink is reached by $clock"
  }
  set earliest [lindex $entries 0]
  set latest   [lindex $entries end]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set ranges {}
  foreach kind [list $flop_latency $macro_latency] {
    set times [lsort -real -index 0 [dict get $kind $clock]]
    if {[llength $times] > 0} {
      lappend ranges [format %.1f [lindex $times 0 0]] [format %.1f [lindex $times end 0]]
    } else {
      lappend ranges - -
    }
  }
  puts [format "%-10s %7d %9.1f %9.1f %9.1f %9s %9s %9s %9s" $clock [llength $entries] \
    [lindex $earliest 0] [lindex $latest 0] $skew {*}$ranges]
  lappend lines [list $clock $earliest $latest $skew]
  lappend all_times [lindex $earliest 0] [lindex $latest 0]
}
puts ""

foreach line $lines {
  lassign $line clock earliest latest skew
  set limit [dict get $insertion_limit $clock]
  result [expr {[lindex $latest 0] <= $limit}] "insertion $clock" \
    [format "%.1f ps at %s, limit %.0f ps" [lindex $latest 0] [lindex $latest 1] $limit]
  result [expr {$skew <= $skew_limit}] "skew $clock" \
    [format "%.1f ps, %s to %s, limit %.0f ps" $skew [lindex $earliest 1] [lindex $latest 1] $skew_limit]
}

# Paths between cfg_clk and core_clk are single-cycle paths, so the
# cfg_clk sinks must end within the skew limit of the core_clk sinks too.
set span [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]
result [expr {$span <= $skew_limit}] "skew cfg_clk to core_clk" \
  [format "%.1f ps over the sinks of both clocks, limit %.0f ps" $span $skew_limit]

puts "NOTE [llength $tied] register clock pins are tied off by a tie cell (spare flops) [lrange $tied 0 1]"
result [expr {[llength $unclocked] == 0}] unclocked_sinks \
  "[llength $unclocked] register clock pins reached by no clock [lrange $unclocked 0 3]"

if {$failures > 0} {
  puts "check_clock_tree: FAIL at $corner, $failures targets missed"
  exit 1
}
puts "check_clock_tree: PASS at $corner"
