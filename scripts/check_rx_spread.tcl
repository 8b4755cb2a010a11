# ------------------------------------------------------------------
# check_rx_spread.tcl
# Capture spread of each receive group
# ------------------------------------------------------------------

set spread_limit  40.0
set capture_flops 66

proc refuse {message} {
  puts "FAIL check_rx_spread: $message"
  exit 1
}

# ------------------------------------------------------------------
# Session
# ------------------------------------------------------------------

foreach variable {CHECK_DB CHECK_CORNER CHECK_BUILD CHECK_REPORT} {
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

source [file dirname [info script]]/arrivals.tcl

proc latest {arrivals clock {transition *}} {
  set times {}
  dict for {key time} $arrivals {
    if {[lindex $key 0] eq $clock && [string match $transition [lindex $key 2]]} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [tcl::mathfunc::max {*}$times]
}

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

# The capture flops of a group are the registers whose data pin the
# group's lanes reach. Data minus clock of one flop is the delay from its
# lane's port to its D pin less the delay from rx_fclkN's port to its
# clock pin, for the edge that the flop takes.
set rows {}
set failures {}
for {set group 0} {$group < 4} {incr group} {
  set clock rx_fclk$group
  set lanes [get_ports [list rx_data$group* rx_valid$group]]
  if {[llength $lanes] != 33} {
    refuse "group $group has [llength $lanes] lanes"
  }
  set data_pins {}
  foreach pin [get_fanout -from $lanes -endpoints_only -flat] {
    if {![get_property $pin is_port] && [get_property $pin lib_pin_name] eq "D"
        && [regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend data_pins $pin
    }
  }
  if {[llength $data_pins] != $capture_flops} {
    lappend failures "FAIL capture_flops group $group: [llength $data_pins] registers behind the lanes,\
      $capture_flops expected"
  }

  set differences {}
  set data_delays {}
  set clock_delays {}
  foreach data_pin $data_pins {
    set name [get_full_name $data_pin]
    set starts [get_fanin -to $data_pin -startpoints_only -flat]
    if {[llength $starts] != 1 || ![get_property [lindex $starts 0] is_port]} {
      refuse "$name is reached from [llength $starts] startpoints, one lane port expected"
    }
    set port_pin [lindex $starts 0]

    set cell [get_cells -of_objects $data_pin]
    set master [get_property $cell ref_name]
    if {[regexp {^(SDF|DFF)H} $master]} {
      set active rise
    } elseif {[regexp {^(SDF|DFF)L} $master]} {
      set active fall
    } else {
      refuse "$name of $master is no known capture flop"
    }
    set clock_pins [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    if {[llength $clock_pins] != 1} {
      refuse "[get_full_name $cell] has [llength $clock_pins] clock pins"
    }

    set at_port  [latest [late_arrivals $port_pin 0] $clock]
    set at_data  [latest [late_arrivals $data_pin 0] $clock]
    set at_clock [latest [late_arrivals [lindex $clock_pins 0] 1] $clock $active]
    if {$at_port eq "" || $at_data eq "" || $at_clock eq ""} {
      refuse "$name has no $clock arrival at its port, data pin or clock pin"
    }
    set data_delay [expr {$at_data - $at_port}]
    lappend data_delays $data_delay
    lappend clock_delays $at_clock
    lappend differences [list [expr {$data_delay - $at_clock}] $name]
  }
  if {[llength $differences] == 0} {
    refuse "group $group has no capture flop"
  }

  set differences [lsort -real -index 0 $differences]
  set low  [lindex $differences 0]
  set high [lindex $differences end]
  set spread [expr {[lindex $high 0] - [lindex $low 0]}]
  set passed [expr {$spread <= $spread_limit}]
  lappend rows [list $group [llength $differences] \
    [tcl::mathfunc::min {*}$data_delays] [tcl::mathfunc::max {*}$data_delays] \
    [tcl::mathfunc::min {*}$clock_delays] [tcl::mathfunc::max {*}$clock_delays] \
    [lindex $low 0] [lindex $high 0] $spread $passed]
  if {!$passed} {
    lappend failures [format "FAIL spread group %d: %.1f ps, %s (%.1f) to %s (%.1f), limit %.0f ps" \
      $group $spread [lindex $low 1] [lindex $low 0] [lindex $high 1] [lindex $high 0] $spread_limit]
  }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set process [dict get {slow SS fast FF} $corner]
set report {}
lappend report "Receive capture of [file tail $database] at $process, parasitics $parasitics."
if {[regexp {^[0-3]_} [file tail $database]]} {
  lappend report "[file tail $database] precedes the clock tree, so its receive clocks reach the capture flops"
  lappend report "over unbuffered nets and these figures describe no built tree."
}
lappend report "Data is the delay from a lane's port to the capture flop's D pin, and clock the delay from"
lappend report "rx_fclkN's port to the flop's clock pin for the edge that it takes, both late and without OCV"
lappend report "derates. Data minus clock is formed per flop, and the spread is its range over the group's"
lappend report "capture flops (limit [format %.0f $spread_limit] ps). Times are in ps."
lappend report ""
lappend report [format "%-5s %-6s %5s %9s %9s %9s %9s %10s %10s %7s  %s" \
  group corner flops "data min" "data max" "clock min" "clock max" "d-c min" "d-c max" spread result]
foreach row $rows {
  lassign $row group flops data_low data_high clock_low clock_high low high spread passed
  lappend report [format "%-5d %-6s %5d %9.1f %9.1f %9.1f %9.1f %10.1f %10.1f %7.1f  %s" \
    $group $process $flops $data_low $data_high $clock_low $clock_high $low $high $spread \
    [expr {$passed ? "PASS" : "FAIL"}]]
}

file mkdir [file dirname $::env(CHECK_REPORT)]
set handle [open $::env(CHECK_REPORT) w]
puts $handle [join $report "\n"]
close $handle
puts ""
puts [join $report "\n"]
puts ""
foreach line $failures {
  puts $line
}
if {[llength $failures] > 0} {
  puts "check_rx_spread: FAIL at $corner, [llength $failures] targets missed"
  exit 1
}
puts "check_rx_spread: PASS at $corner"
