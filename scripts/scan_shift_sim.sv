// ------------------------------------------------------------------
// scan_shift_sim.sv
// Shift-mode harness of the stitched netlist
// ------------------------------------------------------------------

module scan_shift_sim;

  // ------------------------------------------------------------------
  // Ports of dollarbird_vct
  // ------------------------------------------------------------------

  logic         core_clk;
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic         rst_rx_n;
  logic         cfg_clk_out;
  logic         rx_fclk0;
  logic         rx_valid0;
  logic [31:0]  rx_data0;
  logic         rx_fclk1;
  logic         rx_valid1;
  logic [31:0]  rx_data1;
  logic         rx_fclk2;
  logic         rx_valid2;
  logic [31:0]  rx_data2;
  logic         rx_fclk3;
  logic         rx_valid3;
  logic [31:0]  rx_data3;
  logic         tx_fclk0;
  logic         tx_valid0;
  logic [31:0]  tx_data0;
  logic         tx_fclk1;
  logic         tx_valid1;
  logic [31:0]  tx_data1;
  logic         tx_fclk2;
  logic         tx_valid2;
  logic [31:0]  tx_data2;
  logic         tx_fclk3;
  logic         tx_valid3;
  logic [31:0]  tx_data3;
  logic         db_cmd_valid;
  logic         db_cmd_ready;
  logic         db_cmd_write;
  logic [14:0]  db_cmd_addr;
  logic [8:0]   db_cmd_id;
  logic [255:0] db_wdata;
  logic         db_rdata_valid;
  logic [9:0]   db_rdata_id;
  logic [255:0] db_rdata;
  logic         cfg_awvalid;
  logic         cfg_awready;
  logic [11:0]  cfg_awaddr;
  logic         cfg_wvalid;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_bvalid;
  logic         cfg_bready;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid;
  logic         cfg_arready;
  logic [11:0]  cfg_araddr;
  logic         cfg_rvalid;
  logic         cfg_rready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         scan_clk;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  dollarbird_vct dut (.*);

  // ------------------------------------------------------------------
  // Shift mode
  // ------------------------------------------------------------------

  // The functional clocks stand still and every other input is held,
  // as the tester does while the chains shift.
  initial begin
    {core_clk, rx_fclk0, rx_fclk1, rx_fclk2, rx_fclk3} = '0;
    {rst_core_n, rst_cfg_n, rst_rx_n} = '1;
    {rx_valid0, rx_valid1, rx_valid2, rx_valid3} = '0;
    {rx_data0, rx_data1, rx_data2, rx_data3} = '0;
    {db_cmd_ready, db_rdata_valid, db_rdata_id, db_rdata} = '0;
    {cfg_awvalid, cfg_awaddr, cfg_wvalid, cfg_wdata, cfg_wstrb} = '0;
    {cfg_bready, cfg_arvalid, cfg_araddr, cfg_rready} = '0;
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    scan_clk  = 1'b0;
    scan_in   = '0;
  end

  // ------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------

  // scan_in changes 1 ns after each rising edge of scan_clk, and
  // scan_out is sampled 1 ns before the next rising edge, at 100 MHz.
  logic [15:0] pattern [65536];
  string       pattern_file;
  int          cycles;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)
        || cycles > 65536) begin
      $display("ERROR +pattern and +cycles of at most 65536 are required");
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);

    #10;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_clk = 1'b1;
      #1 scan_in = pattern[cycle];
      #4 scan_clk = 1'b0;
      #4 $display("SHIFT %0d %04h %04h", cycle, scan_in, scan_out);
      #1;
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
