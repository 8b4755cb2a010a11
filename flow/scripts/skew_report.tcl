# ------------------------------------------------------------------
# skew_report.tcl
# Per-group link skew table of one corner
# ------------------------------------------------------------------

# tclsh flow/scripts/skew_report.tcl CORNER RX_REPORT RX_LOG TX_LOG OUTPUT
#
# The figures are those of the project's receive spread and transmit
# window checks, run on the final database by make views. A target that
# is missed shows as FAIL in the table. A check that did not finish
# leaves no table or verdict, and then no report is written.
lassign $argv corner rx_report rx_log tx_log output
if {[llength $argv] != 5} {
  puts stderr "usage: skew_report.tcl CORNER RX_REPORT RX_LOG TX_LOG OUTPUT"
  exit 2
}
set process [dict get {slow SS fast FF} $corner]

proc refuse {message} {
  puts stderr "FAIL skew_report: $message"
  exit 1
}

proc read_lines {file_name} {
  if {![file isfile $file_name]} {
    refuse "no file $file_name"
  }
  set handle [open $file_name]
  set lines [split [read $handle] "\n"]
  close $handle
  return $lines
}

proc verdict {lines check} {
  set found {}
  foreach line $lines {
    if {[regexp "^$check: (PASS|FAIL) at $::corner" $line -> result]} {
      lappend found $result
    }
  }
  if {[llength $found] != 1} {
    refuse "$check gave [llength $found] verdicts at $::corner, one expected"
  }
  return [lindex $found 0]
}

set number {(-?[0-9]+\.[0-9])}

# ------------------------------------------------------------------
# Receive spread
# ------------------------------------------------------------------

set lines [read_lines $rx_report]
verdict [read_lines $rx_log] check_rx_spread
if {![regexp "^Receive capture of (\\S+) at $process, parasitics extracted, (\\S+)\\.$" [lindex $lines 0] \
        -> rx_database rx_parasitics]} {
  refuse "$rx_report is not of extracted parasitics at $process: [lindex $lines 0]"
}
if {![regexp {\(limit ([0-9]+) ps\)} [join $lines " "] -> spread_limit]} {
  refuse "$rx_report gives no spread limit"
}
set receive {}
foreach line $lines {
  set pattern "^(\[0-3\])\\s+$process\\s+(\[0-9\]+)(\\s+$number){4}\\s+$number\\s+$number\\s+$number\\s+(PASS|FAIL)$"
  if {[regexp $pattern $line -> group flops - - low high spread result]} {
    dict set receive $group [list $flops $low $high $spread $result]
  }
}
if {[lsort [dict keys $receive]] ne {0 1 2 3}} {
  refuse "$rx_report holds groups [lsort [dict keys $receive]], 0 to 3 expected"
}

# ------------------------------------------------------------------
# Transmit window and derated slacks
# ------------------------------------------------------------------

set lines [read_lines $tx_log]
verdict $lines check_tx_window
set text [join $lines "\n"]
if {![regexp "\nTransmit window of (\\S+) at $process, parasitics extracted, (\\S+)\\.\n" $text \
        -> tx_database tx_parasitics]} {
  refuse "$tx_log is not of extracted parasitics at $process"
}
if {![regexp "\nDerated output slacks at $process, parasitics extracted, (\\S+)\\.\n" $text \
        -> slack_parasitics]} {
  refuse "$tx_log has no derated slacks of extracted parasitics at $process"
}
if {$slack_parasitics ne $tx_parasitics} {
  refuse "$tx_log gives offsets with $tx_parasitics and slacks with $slack_parasitics"
}
if {![regexp {against limits of (-?[0-9.]+) to (-?[0-9.]+) ps} [join $lines " "] -> window_low window_high]} {
  refuse "$tx_log gives no window limits"
}

# Every row of either table must parse, and each group and edge must
# appear exactly once in each.
set offset_pattern "^(\[0-3\])\\s+(rise|fall)\\s+$process\\s+(\[0-9\]+)\\s+$number\\s+$number\\s+(PASS|FAIL)$"
set slack_pattern  "^(\[0-3\])\\s+(rise|fall)\\s+$process\\s+$number\\s+$number\\s+\\S+ to \\S+, \\S+ to \\S+$"
set offsets {}
set slacks  {}
foreach line $lines {
  if {![regexp {^[0-3]\s+(rise|fall)\s} $line]} {
    continue
  }
  if {[regexp $offset_pattern $line -> group edge lanes low high window]} {
    if {[dict exists $offsets $group $edge]} {
      refuse "$tx_log has two offset rows for group $group $edge"
    }
    dict set offsets $group $edge [list $lanes $low $high $window]
  } elseif {[regexp $slack_pattern $line -> group edge setup hold]} {
    if {[dict exists $slacks $group $edge]} {
      refuse "$tx_log has two slack rows for group $group $edge"
    }
    dict set slacks $group $edge [list $setup $hold]
  } else {
    refuse "$tx_log has an unparsed row: $line"
  }
}
foreach group {0 1 2 3} {
  foreach edge {rise fall} {
    if {![dict exists $offsets $group $edge]} {
      refuse "$tx_log gives no offsets for group $group $edge"
    }
    if {![dict exists $slacks $group $edge]} {
      refuse "$tx_log gives no derated slacks for group $group $edge"
    }
  }
}
if {$rx_database ne $tx_database || $rx_parasitics ne $tx_parasitics} {
  refuse "the checks read $rx_database with $rx_parasitics and $tx_database with $tx_parasitics"
}

# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

set report {}
lappend report "Generated by make views (flow/scripts/skew_report.tcl) from the receive spread and transmit window checks"
lappend report ""
lappend report "Link skew of dollarbird_vct at $process, $rx_database with extracted parasitics ($rx_parasitics)."
lappend report ""
lappend report "A receive row gives, over the group's capture flops, data arrival minus clock arrival: the delay"
lappend report "from the lane's port to the flop's D pin less the delay from rx_fclkN's port to its clock pin, for"
lappend report "the edge that the flop takes. Its range is the spread. Arrivals are late and without OCV derates."
lappend report ""
lappend report "A transmit row covers the paths launched by one edge of core_clk. Its min, max and range are"
lappend report "nominal offsets: each lane's late arrival at its port less tx_fclkN's late arrival at its port,"
lappend report "from that edge, over all lanes and both transitions, without OCV derates. The window is the"
lappend report "+/-45 ps of the interface less the setup and hold uncertainty. The setup and hold columns are"
lappend report "the worst derated output slacks over the group's lanes, for the paths from that core_clk edge"
lappend report "to the same edge of tx_fclkN, timed as the functional constraints state them (5% OCV derates,"
lappend report "uncertainty, output delays and multicycle paths, clocks propagated). They are computed with the"
lappend report "flow's extraction of the final layout, not with sign-off's own extraction, so they need not"
lappend report "match sign-off's figures exactly. A transmit row passes only when its offsets lie in the window"
lappend report "and both slacks are zero or more. Times are in ps."
lappend report ""

set format "%-9s %-5s %6s %8s %8s %8s  %-16s %s"
lappend report [format $format group edge sinks min max range limit result]
foreach group {0 1 2 3} {
  lassign [dict get $receive $group] flops low high spread result
  lappend report [format $format rx_fclk$group both $flops $low $high $spread "spread $spread_limit" $result]
}
lappend report ""

# A slack printed as -0.0 is below zero, so the sign is read from the text.
set format "%-9s %-5s %6s %8s %8s %8s  %-16s %8s %8s  %s"
lappend report [format $format group edge lanes min max range window setup hold result]
foreach group {0 1 2 3} {
  foreach edge {rise fall} {
    lassign [dict get $offsets $group $edge] lanes low high window
    lassign [dict get $slacks $group $edge] setup hold
    set passed [expr {$window eq "PASS" && ![string match -* $setup] && ![string match -* $hold]}]
    lappend report [format $format tx_fclk$group $edge $lanes $low $high \
      [format %.1f [expr {$high - $low}]] [format "%+.1f to %+.1f" $window_low $window_high] \
      $setup $hold [expr {$passed ? "PASS" : "FAIL"}]]
  }
}

set handle [open $output w]
puts $handle [join $report "\n"]
close $handle
puts [join $report "\n"]
