# ------------------------------------------------------------------
# 6_final.tcl
# Final database, DEF, netlist and parasitics
# ------------------------------------------------------------------

set stage_corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl

# A metal-only ECO names its own routed database.
set final_input 5_5_trim
if {[info exists ::env(FLOW_FINAL_INPUT)]} {
  set final_input $::env(FLOW_FINAL_INPUT)
}
read_db $build_dir/$final_input.odb
set ::clock_tree_built 1
source [file dirname [info script]]/constraints.tcl
load_parasitics
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# The tree stage names each buffer of a transmit clock chain like the
# net that it drives, which a Verilog netlist cannot hold, so the
# buffers take a suffix here. Only names change.
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^tx_mux_chain[0-3]_[0-9]+$} [$inst getName]]} {
    $inst rename [$inst getName]_buffer
    incr renamed
  }
}
utl::info FLW 731 "Transmit chain buffers renamed: $renamed."

# The database and DEF are written before extraction, which drops the
# router's patches.
global_connect
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} \
  $build_dir/6_final.v
write_sdc -no_timestamp $build_dir/6_final.sdc

# ------------------------------------------------------------------
# Parasitics and reports
# ------------------------------------------------------------------

# The kit has one set of extraction rules, so one SPEF serves both
# corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# Both corners loaded together mix the forwarded clocks' latencies, so
# the lane paths from core_clk are cut for this report and judged one
# corner at a time at sign-off.
set_false_path -from [get_ports core_clk] -to [get_ports {tx_data* tx_valid*}]
report_tree $build_dir/reports/6_final_tree.txt
report_stage_timing $build_dir/reports/6_final_timing.txt
