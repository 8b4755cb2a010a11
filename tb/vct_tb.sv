// ------------------------------------------------------------------
// vct_tb.sv
// Top-level testbench of Dollarbird-VCT
// ------------------------------------------------------------------

`timescale 1ns/1ps

module vct_tb;

  import vct_tb_pkg::*;
  import vct_tb_test_pkg::*;

  // ------------------------------------------------------------------
  // Ports of the block
  // ------------------------------------------------------------------

  logic         core_clk    = 1'b0;
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic         rst_rx_n;
  logic         cfg_clk_out;

  logic [3:0]   rx_fclk;
  logic [3:0]   rx_valid;
  logic [31:0]  rx_data [4];
  logic [3:0]   tx_fclk;
  logic [3:0]   tx_valid;
  logic [31:0]  tx_data [4];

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

  logic         scan_clk    = 1'b0;
  logic         scan_mode   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [15:0]  scan_in     = '0;
  logic [15:0]  scan_out;

  dollarbird_vct dut (
    .core_clk       (core_clk),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .rst_rx_n       (rst_rx_n),
    .cfg_clk_out    (cfg_clk_out),
    .rx_fclk0       (rx_fclk[0]),
    .rx_valid0      (rx_valid[0]),
    .rx_data0       (rx_data[0]),
    .rx_fclk1       (rx_fclk[1]),
    .rx_valid1      (rx_valid[1]),
    .rx_data1       (rx_data[1]),
    .rx_fclk2       (rx_fclk[2]),
    .rx_valid2      (rx_valid[2]),
    .rx_data2       (rx_data[2]),
    .rx_fclk3       (rx_fclk[3]),
    .rx_valid3      (rx_valid[3]),
    .rx_data3       (rx_data[3]),
    .tx_fclk0       (tx_fclk[0]),
    .tx_valid0      (tx_valid[0]),
    .tx_data0       (tx_data[0]),
    .tx_fclk1       (tx_fclk[1]),
    .tx_valid1      (tx_valid[1]),
    .tx_data1       (tx_data[1]),
    .tx_fclk2       (tx_fclk[2]),
    .tx_valid2      (tx_valid[2]),
    .tx_data2       (tx_data[2]),
    .tx_fclk3       (tx_fclk[3]),
    .tx_valid3      (tx_valid[3]),
    .tx_data3       (tx_data[3]),
    .db_cmd_valid   (db_cmd_valid),
    .db_cmd_ready   (db_cmd_ready),
    .db_cmd_write   (db_cmd_write),
    .db_cmd_addr    (db_cmd_addr),
    .db_cmd_id      (db_cmd_id),
    .db_wdata       (db_wdata),
    .db_rdata_valid (db_rdata_valid),
    .db_rdata_id    (db_rdata_id),
    .db_rdata       (db_rdata),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_bresp      (cfg_bresp),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_araddr     (cfg_araddr),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------
  // Agents
  // ------------------------------------------------------------------

  vct_rx_group rx_group0 (.group(0), .rx_fclk(rx_fclk[0]), .rx_valid(rx_valid[0]), .rx_data(rx_data[0]));
  vct_rx_group rx_group1 (.group(1), .rx_fclk(rx_fclk[1]), .rx_valid(rx_valid[1]), .rx_data(rx_data[1]));
  vct_rx_group rx_group2 (.group(2), .rx_fclk(rx_fclk[2]), .rx_valid(rx_valid[2]), .rx_data(rx_data[2]));
  vct_rx_group rx_group3 (.group(3), .rx_fclk(rx_fclk[3]), .rx_valid(rx_valid[3]), .rx_data(rx_data[3]));

  vct_tx_group tx_group0 (.group(0), .tx_fclk(tx_fclk[0]), .tx_valid(tx_valid[0]), .tx_data(tx_data[0]));
  vct_tx_group tx_group1 (.group(1), .tx_fclk(tx_fclk[1]), .tx_valid(tx_valid[1]), .tx_data(tx_data[1]));
  vct_tx_group tx_group2 (.group(2), .tx_fclk(tx_fclk[2]), .tx_valid(tx_valid[2]), .tx_data(tx_data[2]));
  vct_tx_group tx_group3 (.group(3), .tx_fclk(tx_fclk[3]), .tx_valid(tx_valid[3]), .tx_data(tx_data[3]));

  vct_die_model die (.core_clk(core_clk));

  vct_bank_model bank (
    .core_clk       (core_clk),
    .rst_core_n     (rst_core_n),
    .db_cmd_valid   (db_cmd_valid),
    .db_cmd_ready   (db_cmd_ready),
    .db_cmd_write   (db_cmd_write),
    .db_cmd_addr    (db_cmd_addr),
    .db_cmd_id      (db_cmd_id),
    .db_wdata       (db_wdata),
    .db_rdata_valid (db_rdata_valid),
    .db_rdata_id    (db_rdata_id),
    .db_rdata       (db_rdata)
  );

  vct_axi_master axi (
    .cfg_clk_out (cfg_clk_out),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_bresp   (cfg_bresp),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_araddr  (cfg_araddr),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp)
  );

  // ------------------------------------------------------------------
  // Clock, confirmation and reset-time checks
  // ------------------------------------------------------------------

  bit clock_enable = 1'b0;

  initial begin
    wait (clock_enable);
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle++;
    if (edge_record_enable)
      core_edge_times.push_back(now_ns());
    confirm_requests();
    -> core_tick;
  end

  assign rst_core_n = !reset_core_low;
  assign rst_cfg_n  = !reset_cfg_low;
  assign rst_rx_n   = !reset_rx_low;

  int core_reset_cycles = 0;
  int cfg_reset_cycles  = 0;

  always @(negedge core_clk) begin
    core_reset_cycles = rst_core_n ? 0 : core_reset_cycles + 1;
    cfg_reset_cycles  = rst_cfg_n ? 0 : cfg_reset_cycles + 1;
    if (checks_enable) begin
      if ((core_reset_cycles > RESET_GRACE || cfg_reset_cycles > RESET_GRACE) &&
          (cfg_awready !== 1'b0 || cfg_wready !== 1'b0 || cfg_arready !== 1'b0))
        fail("an AXI4-Lite ready is not low while a reset is asserted");

      // The configuration domain takes its reset on cfg_clk edges, so the
      // divider may run on for up to the minimum reset length.
      if (core_reset_cycles > RESET_CYCLES && cfg_clk_out !== 1'b0)
        fail("cfg_clk_out is not low while rst_core_n is asserted");
    end
  end

  // ------------------------------------------------------------------
  // Scan clock and the forwarded configuration clock
  // ------------------------------------------------------------------

  // scan_clk runs at its 10 ns period with scan_mode low, where it must
  // have no effect on any clock of the block
  initial begin
    wait (scan_clock_enable);
    #1.3;
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  end

  real core_rise_time     = -1.0;
  real cfg_edge_time      = -1.0;
  bit  cfg_reset_interval = 1'b1;

  always @(posedge core_clk)
    core_rise_time = $realtime;

  always @(negedge rst_core_n)
    cfg_reset_interval = 1'b1;

  // cfg_clk_out is core_clk divided by two, with both edges on rising edges
  // of core_clk. Only a core reset may stretch a low phase.
  always @(cfg_clk_out) begin
    if (checks_enable && !$isunknown(cfg_clk_out)) begin
      if ($realtime - core_rise_time > 0.0005)
        fail($sformatf("cfg_clk_out %s %0.3f ns after a rising edge of core_clk", cfg_clk_out ? "rises" : "falls",
                       $realtime - core_rise_time));
      else if (cfg_edge_time >= 0.0 && (!cfg_clk_out || !cfg_reset_interval) &&
               ($realtime - cfg_edge_time > core_period_ns + 0.0005 ||
                $realtime - cfg_edge_time < core_period_ns - 0.0005))
        fail($sformatf("cfg_clk_out stays %s for %0.3f ns instead of one core_clk period", cfg_clk_out ? "low" : "high",
                       $realtime - cfg_edge_time));
      cfg_edge_time = $realtime;
      if (cfg_clk_out)
        cfg_reset_interval = !rst_core_n;
    end
  end

  // ------------------------------------------------------------------
  // Main sequence
  // ------------------------------------------------------------------

  vct_tests tests = new;

  initial begin
    real period;
    int  seed;
    if ($value$plusargs("period_ns=%f", period))
      core_period_ns = period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if ($value$plusargs("seed=%d", seed))
      run_seed = seed;
    trace_enable = $test$plusargs("trace");
    scan_clock_enable = test_name inside {"basic", "axi", "reset_cfg", "reset_all", "random"};
    random_seed(run_seed * 7919 + test_name.len());
    for (int g = 0; g < 4; g++)
      rx_offset_ps[g] = random_range(100, 1150);
    $display("test %s, seed %0d, core_clk period %0.3f ns, rx_fclk offsets %0d %0d %0d %0d ps", test_name, run_seed,
             core_period_ns, rx_offset_ps[0], rx_offset_ps[1], rx_offset_ps[2], rx_offset_ps[3]);

    episode_active = 1'b1;
    episode_core   = 1'b1;
    if (trace_enable)
      $display("TRACE %0.3f RESET core low\nTRACE %0.3f RESET rx low\nTRACE %0.3f RESET cfg low", now_ns(), now_ns(),
               now_ns());
    clock_enable   = 1'b1;
    tests.cycles(RESET_GRACE + 4);
    checks_enable  = 1'b1;
    tests.cycles(RESET_CYCLES);
    tests.release_resets(1'b1, 1'b1, 1'b1);
    tests.wait_restart("first link start");
    tests.link_up();

    tests.run(test_name);

    tests.wait_quiet("end of run");
    tests.check_idle_status("end of run");
    board.final_check();
    $display("%0d requests sent, %0d responses and %0d data-bank commands checked, %0d transmit flits, %0d restarts, %0d requests lost to resets, %0d read returns later than 16 cycles",
             request_count, board.matched_responses, board.matched_commands, tx_flits, restart_count, lost_requests,
             bank_late_returns);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", error_count);
    $finish;
  end

  // ------------------------------------------------------------------
  // Watchdog
  // ------------------------------------------------------------------

  initial begin
    #400000.0;
    $display("BENCH FAIL watchdog: run %s still going after 400 us", test_name);
    $finish;
  end

endmodule
