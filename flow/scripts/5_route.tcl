# ------------------------------------------------------------------
# 5_route.tcl
# Antennas, detailed routing and fill
# ------------------------------------------------------------------

set stage_corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl

read_db $build_dir/5_1_grt.odb
set ::clock_tree_built 1
source [file dirname [info script]]/constraints.tcl
load_parasitics
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_dont_use $flow_dont_use

# Both corners loaded together mix the forwarded clocks' latencies, so
# the lane paths from core_clk stay cut here as in the tree stage and
# are judged one corner at a time at sign-off.
set_false_path -from [get_ports core_clk] -to [get_ports {tx_data* tx_valid*}]

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# The ASAP7 technology LEF states no antenna rules, so the check finds
# nothing to repair. It runs anyway, for a kit that has them.
if {[check_antennas]} {
  repair_antennas -iterations 5 -ratio_margin 30
}

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

# Signal layers come from the setup, M2 to M7, with pins reached on M1.
detailed_route \
  -output_drc $build_dir/reports/5_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# The routed database is kept before fill, so that a failing fill does
# not cost the detailed route.
write_db $build_dir/5_route_unfilled.odb

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Plain fillers only, since decap cells beside routed wires can break
# spacing. Rows hold LVT and SLVT cells, and the filler must match its
# neighbors' implant, so both flavors are offered.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement
check_antennas -report_file $build_dir/reports/5_route_antennas.txt

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage_timing $build_dir/reports/5_route_timing.txt
