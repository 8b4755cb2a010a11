# ------------------------------------------------------------------
# place.tcl
# Electrical and timing repair, detailed placement
# ------------------------------------------------------------------

# Placement repairs setup only, at the slow corner.
set stage_corners {slow}
source [file dirname [info script]]/setup.tcl

read_db $build_dir/3_1_place_gp.odb
source [file dirname [info script]]/constraints.tcl
load_parasitics
set_dont_use $flow_dont_use
estimate_parasitics -placement

# ------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------

repair_design
global_connect

# ------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_design
global_connect

# ------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
set report_file $build_dir/reports/3_place_timing.txt
report_worst_slack -max -digits 1 > $report_file
report_tns -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -format summary -digits 1 >> $report_file
report_checks -path_delay max -digits 1 -fields {slew cap fanout} >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area >> $report_file

write_db $build_dir/3_place.odb
