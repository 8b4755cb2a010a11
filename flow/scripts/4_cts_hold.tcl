# ------------------------------------------------------------------
# 4_cts_hold.tcl
# Hold repair after the tree, with the fast corner alone
# ------------------------------------------------------------------

# With both corners loaded, a generated clock takes the slow corner's
# latency up to its source at FF too, so hold is repaired here with FF
# alone, as sign-off times it, one corner at a time. The repair keeps a
# margin of 10 ps for the change from estimated to extracted parasitics.
set stage_corners {fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl

read_db $build_dir/4_2_cts_setup.odb
set ::clock_tree_built 1
source [file dirname [info script]]/constraints.tcl
load_parasitics
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_dont_use $flow_dont_use
estimate_parasitics -placement

# The lane paths from core_clk are the transmit window, judged at
# sign-off, and not repaired by buffering the clock as data.
set_false_path -from [get_ports core_clk] -to [get_ports {tx_data* tx_valid*}]

repair_timing -hold -hold_margin 10
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/4_cts.odb
