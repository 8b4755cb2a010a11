// ------------------------------------------------------------------
// cfg_tb.sv
// AXI4-Lite registers, counters and resets of vct_cfg
// ------------------------------------------------------------------

`timescale 1ns/1ps

module cfg_tb;

  localparam real        CorePeriod   = 1.176;
  localparam real        RxPeriod     = 1.25;
  localparam logic [1:0] Okay         = 2'b00;
  localparam logic [1:0] DecodeError  = 2'b11;
  localparam logic [31:0] BlockId     = 32'h5643_5401;

  logic        core_clk   = 1'b0;
  logic        rx_fclk    = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n  = 1'b0;
  logic        rst_rx_n   = 1'b0;
  logic        clk_core;
  logic        clk_cfg;
  logic [3:0]  clk_rx;
  logic        cfg_clk_out;
  logic        reset_core;
  logic        reset_cfg;
  logic        reset_cfg_core;
  logic        reset_rx_core;
  logic [3:0]  reset_rx;

  logic        cfg_awvalid = 1'b0;
  logic        cfg_awready;
  logic [11:0] cfg_awaddr  = '0;
  logic        cfg_wvalid  = 1'b0;
  logic        cfg_wready;
  logic [31:0] cfg_wdata   = '0;
  logic [3:0]  cfg_wstrb   = '0;
  logic        cfg_bvalid;
  logic        cfg_bready  = 1'b0;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid = 1'b0;
  logic        cfg_arready;
  logic [11:0] cfg_araddr  = '0;
  logic        cfg_rvalid;
  logic        cfg_rready  = 1'b0;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;

  logic        init_done    = 1'b1;
  logic        link_running = 1'b0;
  logic [6:0]  pmt_used     = 7'h5A;
  logic [4:0]  queue_used   = 5'h13;
  logic [6:0]  vb_free      = 7'h66;
  logic [7:0]  events       = '0;
  logic [2:0]  link_errors  = '0;
  logic        issue_enable;
  logic        count_enable;

  longint      expected_count [8];
  int          errors = 0;
  int          checks = 0;

  vct_clk_rst u_clk_rst (
    .core_clk       (core_clk),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .rx_fclk0       (rx_fclk),
    .rx_fclk1       (rx_fclk),
    .rx_fclk2       (rx_fclk),
    .rx_fclk3       (rx_fclk),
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

  vct_cfg dut (
    .clk_cfg          (clk_cfg),
    .reset_cfg        (reset_cfg),
    .clk_core         (clk_core),
    .reset_cfg_core   (reset_cfg_core),
    .cfg_awvalid      (cfg_awvalid),
    .cfg_awready      (cfg_awready),
    .cfg_awaddr       (cfg_awaddr),
    .cfg_wvalid       (cfg_wvalid),
    .cfg_wready       (cfg_wready),
    .cfg_wdata        (cfg_wdata),
    .cfg_wstrb        (cfg_wstrb),
    .cfg_bvalid       (cfg_bvalid),
    .cfg_bready       (cfg_bready),
    .cfg_bresp        (cfg_bresp),
    .cfg_arvalid      (cfg_arvalid),
    .cfg_arready      (cfg_arready),
    .cfg_araddr       (cfg_araddr),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rready       (cfg_rready),
    .cfg_rdata        (cfg_rdata),
    .cfg_rresp        (cfg_rresp),
    .init_done        (init_done),
    .link_running     (link_running),
    .pmt_used         (pmt_used),
    .queue_used       (queue_used),
    .vb_free          (vb_free),
    .event_lookup     (events[0]),
    .event_lookup_hit (events[1]),
    .event_insert     (events[2]),
    .event_eviction   (events[3]),
    .event_writeback  (events[4]),
    .event_link_error (link_errors),
    .event_stall      (events[6]),
    .event_tx_flit    (events[7]),
    .issue_enable     (issue_enable),
    .count_enable     (count_enable)
  );

  always #(CorePeriod / 2) core_clk = ~core_clk;

  initial begin
    #0.4;
    forever #(RxPeriod / 2) rx_fclk = ~rx_fclk;
  end

  // ------------------------------------------------------------------
  // AXI4-Lite master on cfg_clk_out
  // ------------------------------------------------------------------

  task automatic cycle();
    @(posedge cfg_clk_out);
    #0.05;
  endtask

  task automatic send_write_address(input logic [11:0] address);
    logic ready;
    cfg_awvalid = 1'b1;
    cfg_awaddr  = address;
    do begin
      #0.01;
      ready = cfg_awready === 1'b1;
      cycle();
    end while (!ready);
    cfg_awvalid = 1'b0;
  endtask

  task automatic send_write_data(input logic [31:0] data, input logic [3:0] strobe);
    logic ready;
    cfg_wvalid = 1'b1;
    cfg_wdata  = data;
    cfg_wstrb  = strobe;
    do begin
      #0.01;
      ready = cfg_wready === 1'b1;
      cycle();
    end while (!ready);
    cfg_wvalid = 1'b0;
  endtask

  // order 0: address and data together, 1: address first, 2: data first
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, input logic [1:0] expected_resp);
    logic       seen;
    logic [1:0] resp;
    fork
      begin
        if (order == 2) begin
          repeat (2) cycle();
        end
        send_write_address(address);
      end
      begin
        if (order == 1) begin
          repeat (2) cycle();
        end
        send_write_data(data, strobe);
      end
    join
    cfg_bready = 1'b1;
    do begin
      #0.01;
      seen = cfg_bvalid === 1'b1;
      resp = cfg_bresp;
      cycle();
    end while (!seen);
    cfg_bready = 1'b0;
    checks++;
    if (resp !== expected_resp) begin
      $display("ERROR: write %h response %b, expected %b", address, resp, expected_resp);
      errors++;
    end
  endtask

  task automatic axi_read(input logic [11:0] address, input logic [31:0] expected_data, input logic [1:0] expected_resp);
    logic        ready;
    logic        seen;
    logic [31:0] data;
    logic [1:0]  resp;
    cfg_arvalid = 1'b1;
    cfg_araddr  = address;
    do begin
      #0.01;
      ready = cfg_arready === 1'b1;
      cycle();
    end while (!ready);
    cfg_arvalid = 1'b0;
    cfg_rready  = 1'b1;
    do begin
      #0.01;
      seen = cfg_rvalid === 1'b1;
      data = cfg_rdata;
      resp = cfg_rresp;
      cycle();
    end while (!seen);
    cfg_rready = 1'b0;
    checks++;
    if (resp !== expected_resp || data !== expected_data) begin
      $display("ERROR: read %h gave %h %b, expected %h %b", address, data, resp, expected_data, expected_resp);
      errors++;
    end
  endtask

  task automatic check_counters();
    for (int i = 0; i < 8; i++) begin
      axi_read(12'h010 + 12'(4 * i), expected_count[i][31:0], Okay);
    end
  endtask

  task automatic check_control(input logic [1:0] value);
    axi_read(12'h004, {30'd0, value}, Okay);
    checks++;
    if (issue_enable !== value[0] || count_enable !== value[1]) begin
      $display("ERROR: issue_enable %b count_enable %b, expected %b", issue_enable, count_enable, value);
      errors++;
    end
  endtask

  // ------------------------------------------------------------------
  // Events, driven on core_clk
  // ------------------------------------------------------------------

  task automatic drive_events(input int cycles, input bit counted);
    repeat (cycles) begin
      @(posedge core_clk);
      #0.05;
      events      = 8'($urandom);
      link_errors = 3'($urandom);
      if (counted) begin
        for (int i = 0; i < 8; i++) begin
          expected_count[i] += (i == 5) ? link_errors : events[i];
        end
      end
    end
    @(posedge core_clk);
    #0.05;
    events      = '0;
    link_errors = '0;
    repeat (4) @(posedge core_clk);
  endtask

  task automatic clear_expected();
    for (int i = 0; i < 8; i++) begin
      expected_count[i] = 0;
    end
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // Every ready must be low from a few cycles after assertion on
  task automatic hold_reset(input int which, input int cycles);
    @(posedge core_clk);
    #0.3;
    case (which)
      0: rst_core_n = 1'b0;
      1: rst_cfg_n  = 1'b0;
      default: rst_rx_n = 1'b0;
    endcase
    for (int n = 0; n < cycles; n++) begin
      @(negedge core_clk);
      if (which != 2 && n >= 9 && (cfg_awready | cfg_wready | cfg_arready) !== 1'b0) begin
        $display("ERROR: AXI4-Lite ready high in cycle %0d of reset %0d", n, which);
        errors++;
      end
      if (which == 0 && n >= 12 && cfg_clk_out !== 1'b0) begin
        $display("ERROR: cfg_clk_out high in cycle %0d of the core reset", n);
        errors++;
      end
    end
    @(posedge core_clk);
    #0.3;
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    rst_rx_n   = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin
    clear_expected();
    repeat (20) @(posedge core_clk);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    rst_rx_n   = 1'b1;

    // Register map after reset
    axi_read(12'h000, BlockId, Okay);
    axi_read(12'h003, BlockId, Okay);
    check_control(2'b11);
    axi_read(12'h008, {1'b0, vb_free, 3'd0, queue_used, 1'b0, pmt_used, 6'd0, link_running, init_done}, Okay);
    init_done    = 1'b0;
    link_running = 1'b1;
    pmt_used     = 7'h25;
    queue_used   = 5'h0C;
    vb_free      = 7'h19;
    axi_read(12'h008, {1'b0, vb_free, 3'd0, queue_used, 1'b0, pmt_used, 6'd0, link_running, init_done}, Okay);
    axi_read(12'h00C, 32'd0, Okay);
    check_counters();
    axi_read(12'h030, 32'd0, DecodeError);
    axi_read(12'h7FC, 32'd0, DecodeError);
    axi_read(12'hFFC, 32'd0, DecodeError);

    // Writes, strobes and decode errors
    axi_write(12'h004, 32'h0, 4'b1110, 0, Okay);
    check_control(2'b11);
    axi_write(12'h004, 32'h1, 4'b0001, 1, Okay);
    check_control(2'b01);
    axi_write(12'h006, 32'hFFFF_FFFE, 4'b1111, 2, Okay);
    check_control(2'b10);
    axi_write(12'h000, 32'h0, 4'b1111, 0, Okay);
    axi_write(12'h008, 32'h0, 4'b1111, 1, Okay);
    axi_write(12'h010, 32'h0, 4'b1111, 2, Okay);
    axi_write(12'h030, 32'h3, 4'b1111, 0, DecodeError);
    axi_write(12'hFFC, 32'h3, 4'b1111, 1, DecodeError);
    axi_write(12'h804, 32'h3, 4'b1111, 2, DecodeError);
    axi_read(12'h000, BlockId, Okay);
    check_control(2'b10);
    axi_write(12'h004, 32'h3, 4'b0001, 0, Okay);
    check_control(2'b11);

    // Counters
    drive_events(300, 1'b1);
    check_counters();
    axi_write(12'h004, 32'h1, 4'b0001, 0, Okay);
    drive_events(100, 1'b0);
    check_counters();
    axi_write(12'h004, 32'h3, 4'b0001, 0, Okay);
    drive_events(50, 1'b1);
    axi_write(12'h00C, 32'h0, 4'b0001, 0, Okay);
    check_counters();
    axi_write(12'h00C, 32'h1, 4'b1110, 0, Okay);
    check_counters();
    axi_write(12'h00C, 32'h1, 4'b0001, 0, Okay);
    clear_expected();
    check_counters();
    drive_events(20, 1'b1);
    check_counters();

    // A read and a write in the same cycle: the write goes first
    fork
      axi_write(12'h004, 32'h2, 4'b0001, 0, Okay);
      axi_read(12'h004, 32'h2, Okay);
    join
    fork
      axi_write(12'h004, 32'h1, 4'b0001, 0, Okay);
      axi_read(12'h004, 32'h1, Okay);
    join

    // Receive reset alone leaves the registers
    axi_write(12'h004, 32'h3, 4'b0001, 0, Okay);
    drive_events(30, 1'b1);
    axi_write(12'h004, 32'h0, 4'b0001, 0, Okay);
    hold_reset(2, 16);
    check_control(2'b00);
    check_counters();

    // Configuration reset alone, with a read waiting through it
    fork
      hold_reset(1, 16);
      begin
        repeat (8) @(posedge core_clk);
        axi_read(12'h004, 32'h3, Okay);
      end
    join
    clear_expected();
    check_counters();
    checks++;
    if (reset_core !== 1'b0) begin
      $display("ERROR: the configuration reset reached the core");
      errors++;
    end

    // Core reset alone, with a write waiting through it
    axi_write(12'h004, 32'h0, 4'b0001, 0, Okay);
    drive_events(30, 1'b1);
    fork
      hold_reset(0, 16);
      begin
        repeat (12) @(posedge core_clk);
        axi_write(12'h004, 32'h2, 4'b0001, 1, Okay);
      end
    join
    clear_expected();
    check_control(2'b10);
    check_counters();

    $display("cfg_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #200us;
    $display("ERROR: watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
