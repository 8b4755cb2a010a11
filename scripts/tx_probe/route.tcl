# ------------------------------------------------------------------
# route.tcl
# Route and extraction of the probed group
# ------------------------------------------------------------------

set probe_dir    $::env(PROBE_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_db $probe_dir/probe.odb
foreach vt {LVT SLVT} {
  foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
source $platform_dir/setRC.tcl
create_clock -name core_clk -period 1176 [get_ports core_clk]

# Clock nets route on M4 to M7, as in the flow
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^(t[0-9]|leaf|c[0-9]+)$} [$net getName]]} {
    $net setSigType CLOCK
  }
}
set_routing_layers -signal M2-M7 -clock M4-M7
global_route
detailed_route -verbose 0
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
write_db $probe_dir/routed.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $probe_dir/routed.spef
