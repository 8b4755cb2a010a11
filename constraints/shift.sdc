# ------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints of dollarbird_vct
# ------------------------------------------------------------------

# Times are in ps and loads in fF, as in the ASAP7 libraries.

# ------------------------------------------------------------------
# Scan clock
# ------------------------------------------------------------------

# The scan muxes at the clock roots hand scan_clk to every domain, so it
# is the only clock of this mode.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

# ------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fake*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fake*]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Shift mode: the clock muxes select scan_clk.
set_case_analysis 1 [get_ports scan_mode]

# Shift mode: the scan flops take SI and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# The functional clocks stand still while the chains shift.
set_case_analysis 0 [get_ports {core_clk rx_fclk*}]

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set driven_ports [get_ports -filter "direction == input" {rx_* db_* cfg_* scan_* core_clk rst_*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $driven_ports
set_load 5  [get_ports {rx_* db_* cfg_* scan_* core_clk rst_*}]
set_load 10 [get_ports tx_*]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Tester ports
# ------------------------------------------------------------------

# The tester drives and strobes every data port with one timing, 2 ns
# from the mean arrival of scan_clk at the registers. The functional
# ports are held steady while the chains shift and only share it.
set scan_outside [at_mean_arrival scan_clk]

set tester_inputs  [get_ports -filter "direction == input" {scan_in* rx_data* rx_valid* db_* cfg_* rst_*}]
set tester_outputs [get_ports -filter "direction == output" {scan_out* tx_* db_* cfg_*}]

set_input_delay  {*}$scan_outside -max 2000 $tester_inputs
set_input_delay  {*}$scan_outside -min 0    $tester_inputs
set_output_delay {*}$scan_outside -max 2000 $tester_outputs
set_output_delay {*}$scan_outside -min 0    $tester_outputs
