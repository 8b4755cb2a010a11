# ------------------------------------------------------------------
# func.sdc
# Functional mode constraints of dollarbird_vct
# ------------------------------------------------------------------

# Times are in ps and loads in fF, as in the ASAP7 libraries.

# ------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------

create_clock -name core_clk -period 1176 [get_ports core_clk]

set_clock_uncertainty -setup 35.3 [get_clocks core_clk]

# ------------------------------------------------------------------
# Configuration clock
# ------------------------------------------------------------------

# Divide-by-2 of core_clk on the buffer behind the divider flop, since a
# generated clock on the flop's own output stops the tree builder.
create_generated_clock -name cfg_clk \
  -source    [get_ports core_clk] \
  -divide_by 2 \
  [get_pins u_clk_rst.u_divider_buf.u_cell/Y]

# Forwarded copy on the north edge, which clocks the AXI4-Lite master
create_generated_clock -name cfg_clk_out \
  -source       [get_pins u_clk_rst.u_divider_buf.u_cell/Y] \
  -master_clock cfg_clk \
  -divide_by    1 \
  [get_ports cfg_clk_out]

set_clock_uncertainty -setup 70.6 [get_clocks {cfg_clk cfg_clk_out}]

# ------------------------------------------------------------------
# Transmit clocks
# ------------------------------------------------------------------

# Copies of core_clk that leave through the same DDR mux cell as their lanes
foreach group {0 1 2 3} {
  create_generated_clock -name tx_fclk$group \
    -source       [get_ports core_clk] \
    -master_clock core_clk \
    -divide_by    1 \
    [get_ports tx_fclk$group]
}

set_clock_uncertainty -setup 35.3 [get_clocks tx_fclk*]

# ------------------------------------------------------------------
# Receive clocks
# ------------------------------------------------------------------

foreach group {0 1 2 3} {
  create_clock -name rx_fclk$group -period 1250 [get_ports rx_fclk$group]
}

set_clock_uncertainty -setup 37.5 [get_clocks rx_fclk*]

# ------------------------------------------------------------------
# Hold uncertainty and variation
# ------------------------------------------------------------------

set_clock_uncertainty -hold 8 [all_clocks]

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

# Functional mode: the clock muxes select the functional clocks.
set_case_analysis 0 [get_ports scan_mode]

# Functional mode: the scan flops take D and the clock gates follow ENA.
set_case_analysis 0 [get_ports scan_en]

# The scan clock stands still in functional mode.
set_case_analysis 0 [get_ports scan_clk]

# The scan inputs are held low in functional mode.
set_case_analysis 0 [get_ports scan_in*]

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set driven_ports [get_ports -filter "direction == input" {rx_* db_* cfg_* scan_* core_clk rst_*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $driven_ports
set_load 5  [get_ports {rx_* db_* cfg_* scan_* core_clk rst_*}]
set_load 10 [get_ports tx_*]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Link receive
# ------------------------------------------------------------------

# Each lane is valid from 300 ps after an edge of its forwarded clock at
# the pin until 80 ps after the next edge.
foreach group {0 1 2 3} {
  set lanes [get_ports [list rx_data$group* rx_valid$group]]

  set_input_delay -clock rx_fclk$group -max 300                        $lanes
  set_input_delay -clock rx_fclk$group -min 80                         $lanes
  set_input_delay -clock rx_fclk$group -max 300 -clock_fall -add_delay $lanes
  set_input_delay -clock rx_fclk$group -min 80  -clock_fall -add_delay $lanes
}

# ------------------------------------------------------------------
# Link transmit
# ------------------------------------------------------------------

# Each lane changes within 45 ps of either edge of its forwarded clock at
# the pins.
foreach group {0 1 2 3} {
  set lanes [get_ports [list tx_data$group* tx_valid$group]]

  set_output_delay -clock tx_fclk$group -max -45                        $lanes
  set_output_delay -clock tx_fclk$group -min 45                         $lanes
  set_output_delay -clock tx_fclk$group -max -45 -clock_fall -add_delay $lanes
  set_output_delay -clock tx_fclk$group -min 45  -clock_fall -add_delay $lanes
}

# A lane changes when core_clk switches its mux select, on the same edge
# that leaves as the forwarded clock, and the compute die takes each half
# against that edge. The path from the clock port is therefore checked on
# one edge: setup moves back a cycle and hold stays with it. The paths
# from the output registers keep the default relation, since each
# register changes only while its mux input is deselected. The link_tx
# unit bench asserts both: lanes change only at clock edges, and no
# output register changes while its mux input is selected.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  # Undo the placement stage's cut when this file is read again
  unset_path_exceptions -from [get_ports core_clk] -to [get_ports {tx_data* tx_valid*}]

  foreach group {0 1 2 3} {
    # Lanes against the rising edge that switched them
    set_multicycle_path -setup 0  -rise_from [get_ports core_clk] -rise_to [get_clocks tx_fclk$group]
    # Lanes against the rising edge that switched them
    set_multicycle_path -hold  -1 -rise_from [get_ports core_clk] -rise_to [get_clocks tx_fclk$group]
    # Lanes against the falling edge that switched them
    set_multicycle_path -setup 0  -fall_from [get_ports core_clk] -fall_to [get_clocks tx_fclk$group]
    # Lanes against the falling edge that switched them
    set_multicycle_path -hold  -1 -fall_from [get_ports core_clk] -fall_to [get_clocks tx_fclk$group]
  }
} else {
  # Before the tree core_clk reaches the lane muxes over one unbuffered
  # net, which tells nothing about the window, so these paths wait for
  # the tree. Placement still times the output registers.
  set_false_path -from [get_ports core_clk] -to [get_ports {tx_data* tx_valid*}]
}

# ------------------------------------------------------------------
# Data-bank port
# ------------------------------------------------------------------

# The neighbor shares core_clk, so its budget counts from the mean
# arrival at this block's registers.
set core_outside [at_mean_arrival core_clk]

set bank_inputs  [get_ports -filter "direction == input"  db_*]
set bank_outputs [get_ports -filter "direction == output" db_*]

set_input_delay  {*}$core_outside -max 470 $bank_inputs
set_input_delay  {*}$core_outside -min 0   $bank_inputs
set_output_delay {*}$core_outside -max 470 $bank_outputs
set_output_delay {*}$core_outside -min 0   $bank_outputs

# ------------------------------------------------------------------
# AXI4-Lite
# ------------------------------------------------------------------

# The master runs on cfg_clk_out, the forwarded cfg_clk, and the budget
# counts from the mean arrival of cfg_clk at this block's registers.
set cfg_outside [at_mean_arrival cfg_clk]

set cfg_inputs  [get_ports -filter "direction == input"  cfg_*]
set cfg_outputs [get_ports -filter "direction == output" {cfg_a* cfg_w* cfg_b* cfg_r*}]

set_input_delay  {*}$cfg_outside -max 1180 $cfg_inputs
set_input_delay  {*}$cfg_outside -min 0    $cfg_inputs
set_output_delay {*}$cfg_outside -max 1180 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0    $cfg_outputs

# ------------------------------------------------------------------
# Scan outputs
# ------------------------------------------------------------------

# The chains do not shift in functional mode, and the last flop of each
# is timed to its port with the data-bank port's budget.
set_output_delay {*}$core_outside -max 470 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0   [get_ports scan_out*]

# ------------------------------------------------------------------
# Receive crossings
# ------------------------------------------------------------------

# The elastic buffers pass Gray pointers through two-flop synchronizers,
# and a word is read only after its write pointer has crossed. Every
# path between a receive clock and core_clk is bounded to one core_clk
# period without clock latency, so that pointer bits and words settle
# within one cycle of the capturing clock.
foreach group {0 1 2 3} {
  # Write pointer and words into core_clk
  set_max_delay 1176 -ignore_clock_latency -from [get_clocks rx_fclk$group] -to [get_clocks core_clk]
  # Asynchronous clocks have no hold relation
  set_false_path -hold -from [get_clocks rx_fclk$group] -to [get_clocks core_clk]
  # Read pointer back into the receive clock
  set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_fclk$group]
  # Asynchronous clocks have no hold relation
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fclk$group]
}

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------

set reset_ports [get_ports rst_*]

# A zero delay gives the timer a start for the bound below.
set_input_delay -clock core_clk 0 $reset_ports

# The reset ports are asynchronous and enter every domain through a
# two-flop synchronizer, so their paths are bounded to one core_clk
# period without clock latency.
set_max_delay 1176 -ignore_clock_latency -from $reset_ports

# An asynchronous input has no hold relation.
set_false_path -hold -from $reset_ports
