# ------------------------------------------------------------------
# 5_1_grt.tcl
# Global route and repair on its parasitics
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
set_dont_use $flow_dont_use

# Both corners loaded together mix the forwarded clocks' latencies, so
# the lane paths from core_clk stay cut here as in the tree stage and
# are judged one corner at a time at sign-off.
set_false_path -from [get_ports core_clk] -to [get_ports {tx_data* tx_valid*}]

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# The router stops with an error on any overflow left after its
# congestion iterations, and the congestion report stays for reading.
global_route \
  -congestion_iterations 30 \
  -congestion_report_file $build_dir/reports/5_1_grt_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_stage_timing $build_dir/reports/5_1_grt_timing_before.txt

# ------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------

# Long nets of the tag pipeline lose up to 380 ps against the placement
# estimate once they take real layers and detours, so setup is repaired
# again here. A full repair_design on these parasitics ran over five
# minutes on one thread without finishing its first pass, so only the
# timing repair runs, which buffers and sizes the failing paths' nets.
# Two rounds of repair, each followed by an incremental route of the
# nets that the repair and the legalizer changed, as the stock flow
# does. Routed again from the start, the design lost its repair: the
# high-fanout payload nets of the tag pipeline took other trees and the
# worst path went from +0.1 back to -152 ps.
foreach round {1 2} {
  repair_timing -setup -setup_margin 0
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $build_dir/reports/5_1_grt_congestion_$round.rpt
  estimate_parasitics -global_routing
  utl::info FLW 720 "Global route repair round $round: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps."
}
global_connect

# Hold is not repaired here: on global-route parasitics the repair ran
# over 15 minutes without finishing its first pass. The tree stage
# repairs hold at FF with a 10 ps margin, and what the routed layout
# still misses is repaired by ECO on the extracted parasitics.

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

write_db $build_dir/5_1_grt.odb
estimate_parasitics -global_routing
report_stage_timing $build_dir/reports/5_1_grt_timing.txt
