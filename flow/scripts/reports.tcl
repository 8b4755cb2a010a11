# ------------------------------------------------------------------
# reports.tcl
# Clock tree and timing reports of the later stages
# ------------------------------------------------------------------

# Latency of each register's active edge per clock and corner, from the
# sign-off arrival helper that the SDC sources. Macros are left out.
proc report_tree {file_name} {
  set report [open $file_name w]
  puts $report [format "%-14s %-6s %6s %8s %8s %8s %8s" clock corner sinks min_ps max_ps mean_ps skew_ps]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict lappend times $corner [expr {$seconds * 1e12}]
      }
    }
    dict for {corner values} $times {
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $report [format "%-14s %-6s %6d %8.1f %8.1f %8.1f %8.1f" \
        $clock $corner [llength $values] $low $high $mean [expr {$high - $low}]]
    }
  }
  close $report
}

proc report_stage_timing {file_name} {
  report_worst_slack -max -digits 1 > $file_name
  report_worst_slack -min -digits 1 >> $file_name
  report_tns -max -digits 1 >> $file_name
  report_tns -min -digits 1 >> $file_name
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -format summary -digits 1 >> $file_name
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -format summary -digits 1 >> $file_name
  report_checks -path_delay max -digits 1 -fields {slew cap fanout} >> $file_name
  report_checks -path_delay min -digits 1 -fields {slew cap fanout} >> $file_name
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file_name
  report_design_area >> $file_name
}
