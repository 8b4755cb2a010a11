# ------------------------------------------------------------------
# time.tcl
# Window slacks of the probed group at one corner
# ------------------------------------------------------------------

set probe_dir    $::env(PROBE_DIR)
set corner       $::env(PROBE_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_db $probe_dir/probe.odb
foreach vt {LVT SLVT} {
  foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The transmit section of the functional constraints, for group 3
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35.3 [get_clocks core_clk]
create_generated_clock -name tx_fclk3 -source [get_ports core_clk] -master_clock core_clk -divide_by 1 \
  [get_ports tx_fclk3]
set_clock_uncertainty -setup 35.3 [get_clocks tx_fclk3]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk hi* lo*}]
set_load 5 [get_ports {core_clk hi* lo*}]
set_load 10 [get_ports tx_*]
set_input_delay -clock core_clk 300 [get_ports {hi* lo*}]

set lanes [get_ports {tx_data3* tx_valid3}]
set_output_delay -clock tx_fclk3 -max -45 $lanes
set_output_delay -clock tx_fclk3 -min 45 $lanes
set_output_delay -clock tx_fclk3 -max -45 -clock_fall -add_delay $lanes
set_output_delay -clock tx_fclk3 -min 45 -clock_fall -add_delay $lanes

# Each half is taken against the edge that launched it
foreach edge {rise fall} {
  set_multicycle_path -setup 0  -${edge}_from [get_clocks core_clk] -${edge}_to [get_clocks tx_fclk3]
  set_multicycle_path -hold  -1 -${edge}_from [get_clocks core_clk] -${edge}_to [get_clocks tx_fclk3]
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

if {$::env(PROBE_ROUTED)} {
  read_spef $probe_dir/routed.spef
  set parasitics routed
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# ------------------------------------------------------------------
# Slacks
# ------------------------------------------------------------------

# Per edge: the worst setup and hold over the lanes, their sum, the
# worst check with the clock centered (setup gains 0.95 and hold loses
# 1.05 of each picosecond that the clock moves later), and that move.
foreach edge {rise fall} {
  set worst_setup 1e9
  set worst_hold  1e9
  foreach port [get_ports {tx_data3* tx_valid3}] {
    set setup [get_property [lindex [find_timing_paths -path_delay max -${edge}_from [get_clocks core_clk] \
      -to $port] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -${edge}_from [get_clocks core_clk] \
      -to $port] 0] slack]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold  [expr {min($worst_hold, $hold)}]
  }
  puts [format "EDGE %-9s %s %-4s setup %6.1f hold %6.1f sum %6.1f centered %6.1f move %6.1f" \
    $parasitics $corner $edge $worst_setup $worst_hold [expr {$worst_setup + $worst_hold}] \
    [expr {(1.05 * $worst_setup + 0.95 * $worst_hold) / 2}] [expr {($worst_hold - $worst_setup) / 2}]]
  report_checks -path_delay max -${edge}_from [get_clocks core_clk] -to [get_ports {tx_data3* tx_valid3}] \
    -format full_clock_expanded -digits 1
  report_checks -path_delay min -${edge}_from [get_clocks core_clk] -to [get_ports {tx_data3* tx_valid3}] \
    -format full_clock_expanded -digits 1
}
