# ------------------------------------------------------------------
# constraints.tcl
# Functional constraints with the scan controls free
# ------------------------------------------------------------------

read_sdc $::env(FLOW_SDC)

# The flow leaves scan_en and scan_mode free, so that the scan paths and
# the clock muxes are timed and repaired along with the functional
# paths. Sign-off holds them by case analysis in each mode. scan_clk and
# scan_in are freed as well, since repair never buffers a constant net.
unset_case_analysis [get_ports {scan_en scan_mode scan_clk scan_in*}]
