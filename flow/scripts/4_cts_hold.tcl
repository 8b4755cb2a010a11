# ------------------------------------------------------------------
# 4_cts_hold.tcl
# Hold repair after the tree, one mode a session
# ------------------------------------------------------------------

# Both corners are loaded, so that a hold buffer never breaks setup at
# SS: repaired with FF alone, the trunk of db_cmd_ready took buffers
# that missed setup by 263 ps. The divider now takes its clock beside
# the root mux, so the corners' latencies that a generated clock mixes
# differ by about 25 ps up to it. The margin of 10 ps covers the change
# from estimated to extracted parasitics.
if {![info exists hold_mode]} {
  set hold_mode func
}
set stage_corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/eco_common.tcl

set hold_input  [dict get {func 4_2_cts_setup shift 4_3_cts_hold} $hold_mode]
set hold_output [dict get {func 4_3_cts_hold shift 4_cts} $hold_mode]
read_db $build_dir/$hold_input.odb
set ::clock_tree_built 1
if {$hold_mode eq "func"} {
  source [file dirname [info script]]/constraints.tcl
} else {
  read_sdc constraints/shift.sdc
}
load_parasitics
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_dont_use $flow_dont_use
estimate_parasitics -placement

# The lane paths from core_clk (and from scan_clk in shift) are the
# transmit window, judged at sign-off, and not repaired by buffering a
# clock as data.
if {$hold_mode eq "func"} {
  set_false_path -from [get_ports core_clk] -to [get_ports {tx_data* tx_valid*}]
}

# Shift repair cannot see functional setup. In run R09 it put a hold
# buffer between db_cmd_ready and its port buffer, for one flop that
# missed shift hold by 18 ps, and every clock gate enable behind the
# port lost 62 ps of functional setup. The nets of the functional
# inputs and their port buffers are therefore left alone in shift, and
# the repair goes nearer the failing flops.
set held_nets {}
if {$hold_mode eq "shift"} {
  set held_nets [input_nets {^(rx_data|rx_valid|db_|cfg_|rst_)}]
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
}

# In shift every domain runs on scan_clk, so the receive groups'
# pointer synchronizers become ordinary paths whose hold is checked at
# the kit's scan flop's D pin whatever scan_en holds. They get delay
# here, within the crossings' bound of the functional mode.
repair_timing -hold -hold_margin 10 -setup_margin 0
foreach net $held_nets {
  $net setDoNotTouch 0
}
global_connect
detailed_placement
check_placement
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
write_db $build_dir/$hold_output.odb
