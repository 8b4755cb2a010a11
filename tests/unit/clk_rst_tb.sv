// ------------------------------------------------------------------
// clk_rst_tb.sv
// Reset generation and cfg_clk restart of vct_clk_rst
// ------------------------------------------------------------------

`timescale 1ns/1ps

module clk_rst_tb;

  localparam real CorePeriod  = 1.176;
  localparam real RxPeriod    = 1.25;
  localparam int  ResetCycles = 16;
  localparam int  SettleCycles = 40;

  logic       core_clk   = 1'b0;
  logic [3:0] rx_fclk    = '0;
  logic       rst_core_n = 1'b0;
  logic       rst_cfg_n  = 1'b0;
  logic       rst_rx_n   = 1'b0;
  logic       clk_core;
  logic       clk_cfg;
  logic [3:0] clk_rx;
  logic       cfg_clk_out;
  logic       reset_core;
  logic       reset_cfg;
  logic       reset_cfg_core;
  logic       reset_rx_core;
  logic [3:0] reset_rx;

  int         seed   = 1;
  int         errors = 0;
  int         trials = 0;

  vct_clk_rst dut (
    .core_clk       (core_clk),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .rx_fclk0       (rx_fclk[0]),
    .rx_fclk1       (rx_fclk[1]),
    .rx_fclk2       (rx_fclk[2]),
    .rx_fclk3       (rx_fclk[3]),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .rst_rx_n       (rst_rx_n),
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .clk_rx         (clk_rx),
    .cfg_clk_out    (cfg_clk_out),
    .reset_core     (reset_core),
    .reset_cfg      (reset_cfg),
    .reset_cfg_core (reset_cfg_core),
    .reset_rx_core  (reset_rx_core),
    .reset_rx       (reset_rx)
  );

  // ------------------------------------------------------------------
  // Clocks with random phases
  // ------------------------------------------------------------------

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  always #(CorePeriod / 2) core_clk = ~core_clk;

  for (genvar n = 0; n < 4; n++) begin : g_rx_clock
    initial begin
      #0.001;
      #(($urandom % 1250) / 1000.0);
      forever #(RxPeriod / 2) rx_fclk[n] = ~rx_fclk[n];
    end
  end

  // ------------------------------------------------------------------
  // Monitors
  // ------------------------------------------------------------------

  int cfg_edges          = 0;
  int cfg_edges_in_reset = 0;
  bit saw_reset_core;
  bit saw_reset_cfg_core;
  bit saw_reset_rx_core;
  bit [3:0] saw_reset_rx;

  // Value of reset_cfg that the cfg_clk logic takes at this edge
  always @(posedge cfg_clk_out) begin
    cfg_edges++;
    if (reset_cfg === 1'b1) begin
      cfg_edges_in_reset++;
    end
  end

  always @(negedge core_clk) begin
    if (reset_core === 1'b1) begin
      saw_reset_core = 1'b1;
    end
    if (reset_cfg_core === 1'b1) begin
      saw_reset_cfg_core = 1'b1;
    end
    if (reset_rx_core === 1'b1) begin
      saw_reset_rx_core = 1'b1;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_rx_monitor
    always @(negedge clk_rx[n]) begin
      if (reset_rx[n] === 1'b1) begin
        saw_reset_rx[n] = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // One reset of exactly the minimum length
  // ------------------------------------------------------------------

  task automatic expect_true(input bit condition, input string what);
    if (!condition) begin
      $display("ERROR: trial %0d: %s", trials, what);
      errors++;
    end
  endtask

  task automatic trial(input bit core, input bit cfg, input bit rx, input bit from_power_up);
    int edges_at_start;
    int edges_in_reset_at_start;
    int edges_late;
    int edges_at_release;
    int edges_in_reset_at_release;

    trials++;
    if (!from_power_up) begin
      repeat (5 + $urandom % 30) @(posedge core_clk);
      #(($urandom % 1176) / 1000.0);
      rst_core_n = ~core;
      rst_cfg_n  = ~cfg;
      rst_rx_n   = ~rx;
    end
    saw_reset_core          = 1'b0;
    saw_reset_cfg_core      = 1'b0;
    saw_reset_rx_core       = 1'b0;
    saw_reset_rx            = '0;
    edges_at_start          = cfg_edges;
    edges_in_reset_at_start = cfg_edges_in_reset;

    #((ResetCycles - 3) * CorePeriod);
    edges_late = cfg_edges;
    #(3 * CorePeriod);
    edges_at_release          = cfg_edges;
    edges_in_reset_at_release = cfg_edges_in_reset;
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    rst_rx_n   = 1'b1;

    // While asserted
    if (core) begin
      expect_true(edges_at_release == edges_late, "cfg_clk still running at the end of the core reset");
      expect_true(cfg_clk_out === 1'b0, "cfg_clk_out not low in the core reset");
      if (!from_power_up) begin
        expect_true(edges_in_reset_at_release > edges_in_reset_at_start, "cfg_clk stopped before the cfg domain saw its reset");
      end
    end else begin
      expect_true(edges_at_release - edges_at_start >= ResetCycles / 2 - 1, "cfg_clk stopped without a core reset");
    end
    if (core || cfg) begin
      expect_true(saw_reset_cfg_core, "no cfg reset on the core side");
    end else begin
      expect_true(!saw_reset_cfg_core && edges_in_reset_at_release == edges_in_reset_at_start, "cfg reset without its port");
    end
    if (core || rx) begin
      expect_true(saw_reset_rx_core && saw_reset_rx == 4'hF, "no receive reset in some domain");
    end else begin
      expect_true(!saw_reset_rx_core && saw_reset_rx == 4'h0, "receive reset without its port");
    end
    expect_true(saw_reset_core == core, "core reset does not follow rst_core_n");

    // After release
    repeat (SettleCycles) @(posedge core_clk);
    if (core || cfg) begin
      expect_true(cfg_edges_in_reset - edges_in_reset_at_release >= 2, "cfg reset held for fewer than two cfg_clk edges");
    end
    expect_true(cfg_edges - edges_at_release >= SettleCycles / 2 - 4, "cfg_clk not running after release");
    expect_true({reset_core, reset_cfg, reset_cfg_core, reset_rx_core, reset_rx} === '0, "a reset output still high or unknown");
    $display("trial %0d: core %b cfg %b rx %b, %0d cfg_clk edges in reset after release", trials, core, cfg, rx,
             cfg_edges_in_reset - edges_in_reset_at_release);
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin
    #0.002;
    $display("start state: stop_delay %b divider %b stretch %b", dut.stop_delay, dut.cfg_divider, dut.cfg_stretch);
    trial(1'b1, 1'b1, 1'b1, 1'b1);
    for (int i = 0; i < 6; i++) begin
      trial(1'b1, 1'b1, 1'b0, 1'b0);
    end
    for (int i = 0; i < 2; i++) begin
      trial(1'b0, 1'b1, 1'b0, 1'b0);
      trial(1'b0, 1'b0, 1'b1, 1'b0);
      trial(1'b1, 1'b0, 1'b0, 1'b0);
      trial(1'b1, 1'b1, 1'b1, 1'b0);
    end
    $display("clk_rst_tb: %0d trials, %0d errors", trials, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
