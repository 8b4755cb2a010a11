# ------------------------------------------------------------------
# dollarbird_vct_tables.toml
# Modes, macros and project tables of every configuration
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------
# Port budgets of the project's own
# ------------------------------------------------------------------

# Shift mode: the tester drives and strobes every data port 2 ns from the
# mean arrival of scan_clk at the registers. The scan ports shift through
# it, and the functional ports are held steady and share it. The SDC puts
# -max 2000 and -min 0 on every such input and output. A [0.0, 0.0]
# input budget fails the sdc check ("max above 0"), and functional
# outputs without a delay fail constrained, so every port needs this entry.
[[timing.port]]
name      = ["scan_in*", "scan_out*", "rx_data*", "rx_valid*", "tx_*", "db_*", "cfg_*", "rst_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Functional mode: the chains idle and the last flop of each is timed to
# its scan_out port with the data-bank budget from the mean core_clk arrival.
# scan_in is held low by case analysis in this mode and needs no entry.
[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.470]

# ------------------------------------------------------------------
# Registers clocked apart from the mean for pin timing
# ------------------------------------------------------------------

# Only the whole run can confirm these (the clocks check). Drop either
# table if that run shows its registers within the kit's 30 ps of the mean.
[[timing.offset]]
name   = ["u_link_rx*.rise_*", "u_link_rx*.fall_*"]
reason = "receive capture flops hang on a short branch after the scan mux and are timed against rx_fclkN at its pin (F9)"

[[timing.offset]]
name   = ["u_clk_rst.cfg_divider*"]
reason = "the cfg_clk divider is clocked at the root of the core tree, so that cfg_clk's insertion keeps within its budget; it reaches a port only as the last flop of its scan chain"

[[timing.offset]]
name   = ["u_link_tx*.high_*", "u_link_tx*.low_*"]
reason = "transmit output flops share one leaf with their forwarded clock's mux and are timed against tx_fclkN at its pin (F8)"

# ------------------------------------------------------------------
# Allowed structure
# ------------------------------------------------------------------

# The AXI4-Lite port takes whole words: byte address bits 1:0 are
# ignored, CONTROL's only writable bits are 1:0 in byte 0, and the other
# byte strobes select bytes with no writable bit (interface datasheet,
# register map).
[[allow]]
what   = "unread_input"
names  = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_wdata[2]", "cfg_wdata[3]",
          "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]",
          "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]",
          "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]",
          "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]",
          "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]",
          "cfg_wdata[30]", "cfg_wdata[31]", "cfg_wstrb[1]", "cfg_wstrb[2]", "cfg_wstrb[3]"]
reason = "byte address bits, data bits and strobes of the AXI4-Lite write and read ports that no register reads"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# Each receive group's scan chain ends on a flop of that group, whose
# output reaches only its scan_out port. That port carries data in shift
# mode alone, where every domain runs on scan_clk; in func mode it is
# timed against core_clk only to bound it. This entry comes first, so
# that the elastic-buffer words at a chain's end meet it before the
# qualified entry below.
[[crossing]]
scheme = "other"
from   = ["u_link_rx*", "u_clk_rst.g_rx_reset*"]
to     = ["scan_out"]
modes  = ["func"]
reason = "last flop of a receive group's scan chain (a link or reset synchronizer flop of that group) to its scan_out port, which carries data in shift mode only"

# write_gray[3] or read_gray[3] can be merged by synthesis with the top
# bit of the binary pointer, so the source names cover both registers and
# the sink names select the synchronizer.
[[crossing]]
scheme = "synchroniser"
from   = ["u_link_rx*.write_*"]
to     = ["u_link_rx*.u_write_sync.sync_first"]
modes  = ["func"]
reason = "Gray write pointer of each elastic buffer, one two-flop synchronizer per bit into core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_rx*.read_*"]
to     = ["u_link_rx*.u_read_sync.sync_first"]
modes  = ["func"]
reason = "Gray read pointer of each elastic buffer, one two-flop synchronizer per bit into its receive clock"

[[crossing]]
scheme = "qualified"
from   = ["u_link_rx*.buffer"]
modes  = ["func"]
reason = "elastic-buffer words, read on core_clk only below the synchronized write pointer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n", "rst_rx_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each through a two-flop synchronizer in every domain that it resets"

# ------------------------------------------------------------------
# Scan, added by the flow
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
