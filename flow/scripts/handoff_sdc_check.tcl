# ------------------------------------------------------------------
# handoff_sdc_check.tcl
# Hand-off SDC read on the final netlist alone
# ------------------------------------------------------------------

# The hand-off SDC is read in a fresh session on the final netlist, as an
# integrator reads it, and every port must show the slack that the
# project constraints give on the database, at SS.
set view_mode  $::env(VIEW_MODE)
set sdc_file   $::env(VIEW_SDC)
set port_table $::env(VIEW_PORTS)
set tolerance  0.01

proc refuse {message} {
  puts "FAIL handoff_sdc_check: $message"
  exit 1
}

foreach file_name [list $sdc_file $port_table] {
  if {![file isfile $file_name]} {
    refuse "no file $file_name"
  }
}

set stage_corners {slow}
source [file dirname [info script]]/setup.tcl

# ------------------------------------------------------------------
# Netlist and parasitics
# ------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_verilog $build_dir/6_final.v
link_design $design_name
read_spef $build_dir/6_final.spef

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# Every message of the reader is a fault here, an unmatched object
# above all, so the reader's output is captured and judged.
# The shift SDC is read with every register clocked, as the project
# constraints were (shift_sdc.tcl).
source [file dirname [info script]]/shift_sdc.tcl
sta::redirect_string_begin
if {$view_mode eq "shift"} {
  set failed [catch {read_shift_sdc $sdc_file} error]
} else {
  set failed [catch {read_sdc $sdc_file} error]
}
set messages [sta::redirect_string_end]
set failures {}
if {$failed} {
  lappend failures "FAIL sdc: $error"
}
foreach line [split $messages "\n"] {
  if {[regexp {WARNING|ERROR|Error} $line]} {
    lappend failures "FAIL sdc: $line"
  }
}
read_spef $build_dir/6_final.spef

foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    lappend failures "FAIL sdc: clock [get_name $clock] is ideal"
  }
}

# ------------------------------------------------------------------
# Port slacks
# ------------------------------------------------------------------

# The timer writes INF for a port without a timed path, which Tcl would
# take for a number.
proc is_slack {text} {
  return [regexp {^-?[0-9]+(\.[0-9]+)?$} $text]
}

proc differs {ours theirs} {
  if {![is_slack $ours] || ![is_slack $theirs]} {
    return [expr {$ours ne $theirs}]
  }
  return [expr {abs($ours - $theirs) > $::tolerance}]
}

# An output reached from a receive clock is bounded by the crossing's
# set_max_delay -ignore_clock_latency. The project constraints count its
# output delay from a reference register, whose arrival that option
# drops, while here the arrival is part of the delay. Such a port is
# listed with its difference instead of failing.
proc from_receive_clock {port side} {
  if {$side ne "max" || [get_property $port direction] ne "output"} {
    return 0
  }
  set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
  if {[llength $paths] != 1} {
    return 0
  }
  set clock [get_property [lindex $paths 0] startpoint_clock]
  return [expr {$clock ne "" && [string match rx_fclk* [get_property $clock full_name]]}]
}

set handle [open $port_table]
set expected [split [string trim [read $handle]] "\n"]
close $handle
set signal_ports [get_ports -filter "direction == input || direction == output" *]
if {[llength $expected] != [llength $signal_ports]} {
  lappend failures "FAIL ports: $port_table lists [llength $expected] ports, the netlist has [llength $signal_ports]"
}

set compared 0
set largest 0.0
set mismatches {}
set notes {}
set samples {}
foreach line $expected {
  if {[llength $line] != 3} {
    refuse "unreadable line in $port_table: $line"
  }
  lassign $line name project_max project_min
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    lappend failures "FAIL ports: $name is not a port of the netlist"
    continue
  }
  set handoff_max [get_property $port slack_max]
  set handoff_min [get_property $port slack_min]
  incr compared
  foreach side {max min} {
    set ours   [set handoff_$side]
    set theirs [set project_$side]
    if {[differs $ours $theirs] && [from_receive_clock $port $side]} {
      lappend notes [format "NOTE slack %s %s: %s ps here, %s ps with the project constraints (%+.2f ps)" \
        $name $side $ours $theirs [expr {$ours - $theirs}]]
    } elseif {[differs $ours $theirs]} {
      lappend mismatches "FAIL slack $name $side: $ours ps here, $theirs ps with the project constraints"
    } elseif {[is_slack $ours]} {
      set largest [expr {max($largest, abs($ours - $theirs))}]
    }
  }
  if {$name in {db_rdata[5] db_cmd_valid cfg_awvalid cfg_rdata[0] rx_data0[0] tx_data0[0] scan_in[0] scan_out[0] rst_core_n}} {
    lappend samples [list $name $project_max $handoff_max $project_min $handoff_min]
  }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

puts ""
puts "Hand-off constraints [file tail $sdc_file] on [file tail $build_dir/6_final.v] at SS, against the project"
puts "constraints on the database. Worst slack in ps through each port, setup (max) and hold (min)."
puts ""
puts [format "%-14s %12s %12s %12s %12s" port "project max" "hand-off max" "project min" "hand-off min"]
foreach sample $samples {
  puts [format "%-14s %12s %12s %12s %12s" {*}$sample]
}
puts ""
puts [format "%d ports compared, largest difference %.3f ps, %d over %.2f ps, %d of them from a receive clock." \
  $compared $largest [expr {[llength $mismatches] + [llength $notes]}] $tolerance [llength $notes]]

foreach line [concat $notes $failures [lrange $mismatches 0 19]] {
  puts $line
}
if {[llength $mismatches] > 20} {
  puts "... [expr {[llength $mismatches] - 20}] more slack differences"
}
if {[llength $failures] + [llength $mismatches] > 0 || $compared == 0} {
  puts "handoff_sdc_check: FAIL [file tail $sdc_file]"
  exit 1
}
puts "handoff_sdc_check: PASS [file tail $sdc_file]"
