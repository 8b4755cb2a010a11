// ------------------------------------------------------------------
// vct_clk_rst.sv
// Clock roots, cfg_clk divider and reset synchronizers
// ------------------------------------------------------------------

module vct_clk_rst (
  input  logic       core_clk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       rx_fclk0,
  input  logic       rx_fclk1,
  input  logic       rx_fclk2,
  input  logic       rx_fclk3,
  input  logic       rst_core_n,
  input  logic       rst_cfg_n,
  input  logic       rst_rx_n,
  output logic       clk_core,
  output logic       clk_cfg,
  output logic [3:0] clk_rx,
  output logic       cfg_clk_out,
  output logic       reset_core,
  output logic       reset_cfg,
  output logic       reset_cfg_core,
  output logic       reset_rx_core,
  output logic [3:0] reset_rx
);

  // ------------------------------------------------------------------
  // Core clock and reset
  // ------------------------------------------------------------------

  vct_clock_mux u_core_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_core)
  );

  vct_reset_sync u_core_reset_sync (
    .clk           (clk_core),
    .reset_n_async (rst_core_n),
    .reset         (reset_core)
  );

  // ------------------------------------------------------------------
  // cfg_clk divider
  // ------------------------------------------------------------------

  // The divider never stops, so the cfg_clk domain takes its reset
  // whatever state it powers up in. Each change of the core reset holds
  // it low for one core cycle, which fixes its phase from then on: the
  // rising edge after the hold loads reset_cfg.
  logic       reset_core_q;
  logic       divider_hold;
  logic       cfg_divider;
  logic       cfg_clk_divided;

  always_ff @(posedge clk_core) begin
    reset_core_q <= reset_core;
  end

  assign divider_hold = reset_core ^ reset_core_q;

  always_ff @(posedge clk_core) begin
    if (divider_hold) begin
      cfg_divider <= 1'b0;
    end else begin
      cfg_divider <= ~cfg_divider;
    end
  end

  // cfg_clk is defined on this buffer's output, not on the divider flop
  vct_clock_buffer u_divider_buf (
    .clk_in  (cfg_divider),
    .clk_out (cfg_clk_divided)
  );

  vct_clock_mux u_cfg_mux (
    .clk_func  (cfg_clk_divided),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_cfg)
  );

  // ------------------------------------------------------------------
  // Forwarded cfg_clk
  // ------------------------------------------------------------------

  // Only the forwarded copy stops in a core reset. Its gate enable is
  // reset_core_q inverted, which changes only at an edge that holds the
  // divider low, so the gate's latch is open whenever it changes, and a
  // four-state start has a defined copy once the divider is defined.
  logic cfg_forward_run;
  logic cfg_clk_gated;
  logic cfg_forward_enable;
  logic cfg_clk_forward;

  assign cfg_forward_run = ~reset_core_q;

  ICGx1_ASAP7_75t_L u_cfg_out_icg (
    .CLK  (clk_cfg),
    .ENA  (cfg_forward_run),
    .SE   (1'b0),
    .GCLK (cfg_clk_gated)
  );

  // The forwarded copy stays low in scan mode, as the transmit clocks
  // do, so that no clock leaves as data during shift.
  assign cfg_forward_enable = ~scan_mode;

  AND2x2_ASAP7_75t_L u_cfg_out_gate (
    .A (cfg_clk_gated),
    .B (cfg_forward_enable),
    .Y (cfg_clk_forward)
  );

  vct_clock_buffer u_cfg_out_buf (
    .clk_in  (cfg_clk_forward),
    .clk_out (cfg_clk_out)
  );

  // ------------------------------------------------------------------
  // cfg_clk domain reset
  // ------------------------------------------------------------------

  // Generated on clk_core from both reset ports and stretched by seven
  // core cycles, so that the cfg_clk domain still sees it at three or
  // more cfg_clk edges after both reset ports are released.
  logic       cfg_port_reset;
  logic       cfg_request;
  logic [2:0] cfg_stretch;

  vct_reset_sync u_cfg_reset_sync (
    .clk           (clk_core),
    .reset_n_async (rst_cfg_n),
    .reset         (cfg_port_reset)
  );

  assign cfg_request = reset_core | cfg_port_reset;

  always_ff @(posedge clk_core) begin
    if (cfg_request) begin
      cfg_stretch <= '1;
    end else if (cfg_stretch != '0) begin
      cfg_stretch <= cfg_stretch - 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    reset_cfg_core <= cfg_request | (cfg_stretch != '0);
  end

  always_ff @(posedge clk_cfg) begin
    reset_cfg <= reset_cfg_core;
  end

  // ------------------------------------------------------------------
  // Receive reset, core side
  // ------------------------------------------------------------------

  logic rx_port_reset;

  vct_reset_sync u_rx_core_reset_sync (
    .clk           (clk_core),
    .reset_n_async (rst_rx_n),
    .reset         (rx_port_reset)
  );

  always_ff @(posedge clk_core) begin
    reset_rx_core <= reset_core | rx_port_reset;
  end

  // ------------------------------------------------------------------
  // Receive clocks
  // ------------------------------------------------------------------

  vct_clock_mux u_rx0_mux (
    .clk_func  (rx_fclk0),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_rx[0])
  );

  vct_clock_mux u_rx1_mux (
    .clk_func  (rx_fclk1),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_rx[1])
  );

  vct_clock_mux u_rx2_mux (
    .clk_func  (rx_fclk2),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_rx[2])
  );

  vct_clock_mux u_rx3_mux (
    .clk_func  (rx_fclk3),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_rx[3])
  );

  // ------------------------------------------------------------------
  // Receive group resets
  // ------------------------------------------------------------------

  for (genvar n = 0; n < 4; n++) begin : g_rx_reset
    logic reset_by_rx;
    logic reset_by_core;

    vct_reset_sync u_rx_reset_sync (
      .clk           (clk_rx[n]),
      .reset_n_async (rst_rx_n),
      .reset         (reset_by_rx)
    );

    vct_reset_sync u_core_reset_sync (
      .clk           (clk_rx[n]),
      .reset_n_async (rst_core_n),
      .reset         (reset_by_core)
    );

    assign reset_rx[n] = reset_by_rx | reset_by_core;
  end

endmodule
