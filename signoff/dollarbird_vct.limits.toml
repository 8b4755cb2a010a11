# ------------------------------------------------------------------
# dollarbird_vct.limits.toml
# Dollarbird-VCT signoff limits of the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000            # ceiling: twice the planned 50,000 instances

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.176      # crossings and asynchronous inputs, one core_clk period

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.0353]

[[timing.clock]]
name           = ["tx_fclk*"]
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.0353]

[[timing.clock]]
name           = ["cfg_clk", "cfg_clk_out"]
modes          = ["func"]
period_ns      = 2.353
uncertainty_ns = [0.008, 0.0706]

[[timing.clock]]
name           = ["rx_fclk*"]
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# link receive, against the forwarded clock at its pin
[[timing.port]]
name       = ["rx_data*", "rx_valid*"]
modes      = ["func"]
input_ns   = [0.080, 0.300]
both_edges = true
against    = "pin"

# link transmit, edge aligned to the forwarded clock
[[timing.port]]
name       = ["tx_data*", "tx_valid*"]
modes      = ["func"]
output_ns  = [0.045, -0.045]
both_edges = true
against    = "pin"

# data-bank port
[[timing.port]]
name      = ["db_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# AXI4-Lite on cfg_clk
[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 1.180]
output_ns = [0.0, 1.180]

# ------------------------------------------------------------------
# Drivers and loads, every mode
# ------------------------------------------------------------------

[[timing.port]]
name    = ["tx_*"]
load_ff = 10.0

[[timing.port]]
name    = ["rx_*", "db_*", "cfg_*", "scan_*", "core_clk", "rst_*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
macro_mw.fakeram7_256x256   = 3.0
macro_mw.fakeram7_64x256    = 2.0
macro_mw.fakeregfile_128x64 = 0.8
macro_mw.fakeregfile_64x64  = 0.8

# ------------------------------------------------------------------
# Sustained rates
# ------------------------------------------------------------------

[[goal]]
figure = "bench_tag_accesses_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_rx_flits_per_fclk_cycle"
min    = 1.0

[[goal]]
figure = "bench_tx_flits_per_fclk_cycle"
min    = 1.0

# ------------------------------------------------------------------
# Miss-token latency
# ------------------------------------------------------------------

# Core cycles from the receive crossing's output to the transmit port
# flops, without contention
[[goal]]
figure = "bench_miss_token_cycles"
max    = 8

# ------------------------------------------------------------------
# Outline at RTL freeze
# ------------------------------------------------------------------

# Die 266.976 x 169.020 um, from 54% starting utilization at 1.6:1
[[goal]]
figure = "die_area_um2"
min    = 45124.0
max    = 45125.0
