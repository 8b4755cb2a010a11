# ------------------------------------------------------------------
# 4_cts_report.tcl
# Tree and timing reports of the repaired tree, at both corners
# ------------------------------------------------------------------

set stage_corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
source [file dirname [info script]]/constraints.tcl
load_parasitics
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set_false_path -from [get_ports core_clk] -to [get_ports {tx_data* tx_valid*}]
report_tree $build_dir/reports/4_cts_tree_repaired.txt
report_stage_timing $build_dir/reports/4_cts_timing.txt
