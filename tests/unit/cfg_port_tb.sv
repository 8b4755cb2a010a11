// ------------------------------------------------------------------
// cfg_port_tb.sv
// AXI4-Lite port of vct_cfg through power-up and resets
// ------------------------------------------------------------------

`timescale 1ns/1ps

module cfg_port_tb;

  localparam real         CorePeriod   = 1.176;
  localparam real         RxPeriod     = 1.25;
  localparam int          ResetCycles  = 16;
  localparam int          HoldCycles   = 8;
  localparam int          ReleaseEdges = 2;
  localparam int          SettleCycles = 24;
  localparam int          TimeoutEdges = 64;
  localparam int          Core         = 0;
  localparam int          Cfg          = 1;
  localparam int          Rx           = 2;
  localparam real         Never        = 1.0e9;
  localparam logic [11:0] Control      = 12'h004;
  localparam logic [1:0]  Okay         = 2'b00;

  // ------------------------------------------------------------------
  // Clock and reset unit and configuration unit, wired as in the top
  // ------------------------------------------------------------------

  logic        core_clk    = 1'b0;
  logic [3:0]  rx_fclk     = '0;
  logic [2:0]  reset_n     = '1;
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
  logic        issue_enable;
  logic        count_enable;

  vct_clk_rst u_clk_rst (
    .core_clk       (core_clk),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .rx_fclk0       (rx_fclk[0]),
    .rx_fclk1       (rx_fclk[1]),
    .rx_fclk2       (rx_fclk[2]),
    .rx_fclk3       (rx_fclk[3]),
    .rst_core_n     (reset_n[Core]),
    .rst_cfg_n      (reset_n[Cfg]),
    .rst_rx_n       (reset_n[Rx]),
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

  vct_cfg u_cfg (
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
    .init_done        (1'b1),
    .link_running     (1'b1),
    .pmt_used         (7'd0),
    .queue_used       (5'd0),
    .vb_free          (7'd64),
    .event_lookup     (1'b0),
    .event_lookup_hit (1'b0),
    .event_insert     (1'b0),
    .event_eviction   (1'b0),
    .event_writeback  (1'b0),
    .event_stall      (1'b0),
    .event_tx_flit    (1'b0),
    .event_link_error (3'd0),
    .issue_enable     (issue_enable),
    .count_enable     (count_enable)
  );

  int          seed         = 1;
  int          power_up     = 3;
  int          trial_limit  = -1;
  int unsigned random_state = 1;
  int          errors       = 0;
  int          trials       = 0;
  int          transfers    = 0;
  string       trial_name   = "";

  task automatic report_error(input string what);
    $display("ERROR: %s: %s at %0.3f ns", trial_name, what, $realtime);
    errors++;
  endtask

  // ------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------

  function automatic int unsigned random_below(input int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % limit;
  endfunction

  // A time inside a core_clk cycle, clear of both edges
  function automatic real random_offset();
    return 0.05 + real'(random_below(1076)) / 1000.0;
  endfunction

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  real         core_start     = 0.0;
  real         clocks_start   = 0.0;
  logic        seen_awready   = 1'b0;
  logic        seen_wready    = 1'b0;
  logic        seen_arready   = 1'b0;
  logic        seen_bvalid    = 1'b0;
  logic [1:0]  seen_bresp     = '0;
  logic        seen_rvalid    = 1'b0;
  logic [31:0] seen_rdata     = '0;
  logic [1:0]  seen_rresp     = '0;
  logic        seen_reset_cfg = 1'b0;

  // Every edge of cfg_clk_out falls on a rising core_clk edge, so the
  // values taken just before each rising edge are those that the master
  // and the configuration registers take there.
  task automatic run_core_clock(input real start);
    #(start);
    forever begin
      seen_awready   = cfg_awready;
      seen_wready    = cfg_wready;
      seen_arready   = cfg_arready;
      seen_bvalid    = cfg_bvalid;
      seen_bresp     = cfg_bresp;
      seen_rvalid    = cfg_rvalid;
      seen_rdata     = cfg_rdata;
      seen_rresp     = cfg_rresp;
      seen_reset_cfg = reset_cfg;
      core_clk       = 1'b1;
      #(CorePeriod / 2);
      core_clk = 1'b0;
      #(CorePeriod / 2);
    end
  endtask

  task automatic run_rx_clock(input int group, input real start);
    #(start);
    forever begin
      rx_fclk[group] = ~rx_fclk[group];
      #(RxPeriod / 2);
    end
  endtask

  // ------------------------------------------------------------------
  // Master reset and transfer counts
  // ------------------------------------------------------------------

  int master_epoch = 0;
  int writes_owed  = 0;
  int reads_owed   = 0;
  bit owed_checked = 1'b1;

  // A master in reset drops every valid and ready, and a transfer that
  // it had begun is abandoned.
  task automatic reset_master();
    master_epoch++;
    cfg_awvalid  = 1'b0;
    cfg_wvalid   = 1'b0;
    cfg_arvalid  = 1'b0;
    cfg_bready   = 1'b0;
    cfg_rready   = 1'b0;
    writes_owed  = 0;
    reads_owed   = 0;
    owed_checked = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Reset ports
  // ------------------------------------------------------------------

  real asserted_at [3];
  real released_at [3];
  real cfg_hold_from  = Never;
  real cfg_hold_until = Never;
  real out_hold_from  = Never;
  real out_hold_until = Never;
  int  out_edges_reset        = 0;
  int  reset_edges_at_release = 0;

  task automatic drive_port(input int port, input logic value);
    reset_n[port] = value;
    if (value) begin
      released_at[port] = $realtime;
      if (port != Rx) reset_edges_at_release = out_edges_reset;
    end else begin
      asserted_at[port] = $realtime;
      if (port != Rx && owed_checked) reset_master();
    end
  endtask

  task automatic pulse_port(input int port, input real delay, input real hold);
    #(delay);
    drive_port(port, 1'b0);
    #(hold);
    drive_port(port, 1'b1);
  endtask

  // ------------------------------------------------------------------
  // Port monitor, at the falling core_clk edge
  // ------------------------------------------------------------------

  real readies_low_since = -1.0;
  real valids_low_since  = -1.0;
  real out_low_since     = -1.0;
  int  readies_errors    = 0;
  int  valids_errors     = 0;
  int  out_errors        = 0;
  int  response_errors   = 0;

  always @(negedge core_clk) begin
    if ({cfg_awready, cfg_wready, cfg_arready} !== 3'b000) begin
      readies_low_since = -1.0;
    end else if (readies_low_since < 0.0) begin
      readies_low_since = $realtime - CorePeriod / 2;
    end
    if ({cfg_bvalid, cfg_rvalid} !== 2'b00) begin
      valids_low_since = -1.0;
    end else if (valids_low_since < 0.0) begin
      valids_low_since = $realtime - CorePeriod / 2;
    end
    if (cfg_clk_out !== 1'b0) begin
      out_low_since = -1.0;
    end else if (out_low_since < 0.0) begin
      out_low_since = $realtime - CorePeriod / 2;
    end

    // Reset windows, each reported once a trial
    if ($realtime >= cfg_hold_from && $realtime < cfg_hold_until) begin
      if ({cfg_awready, cfg_wready, cfg_arready} !== 3'b000) begin
        if (readies_errors == 0) begin
          report_error($sformatf("AXI4-Lite ready not low in reset (awready %b wready %b arready %b)", cfg_awready,
                                 cfg_wready, cfg_arready));
        end
        readies_errors++;
      end
      if ({cfg_bvalid, cfg_rvalid} !== 2'b00) begin
        if (valids_errors == 0) begin
          report_error($sformatf("AXI4-Lite valid not low in reset (bvalid %b rvalid %b)", cfg_bvalid, cfg_rvalid));
        end
        valids_errors++;
      end
    end
    if ($realtime >= out_hold_from && $realtime < out_hold_until && cfg_clk_out !== 1'b0) begin
      if (out_errors == 0) report_error("cfg_clk_out not low in the core reset");
      out_errors++;
    end

    // Responses owed
    if (owed_checked && cfg_bvalid !== 1'b0 && writes_owed == 0) begin
      if (response_errors == 0) report_error($sformatf("write response (bvalid %b) without a write", cfg_bvalid));
      response_errors++;
    end
    if (owed_checked && cfg_rvalid !== 1'b0 && reads_owed == 0) begin
      if (response_errors == 0) report_error($sformatf("read response (rvalid %b) without a read", cfg_rvalid));
      response_errors++;
    end
  end

  always @(posedge cfg_clk_out) begin
    if (seen_reset_cfg === 1'b1) out_edges_reset++;
  end

  // Four-state: the port known from the release on, sampled 0.2 ns after
  // each core_clk edge. The last unknown sample of each output is kept in
  // core cycles after the latest release, in the order of port_outputs.
  real        known_from    = Never;
  real        unknown_until = -1.0;
  real        last_unknown [6];
  logic [5:0] port_outputs;

  assign port_outputs = {cfg_clk_out, cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid};

  always @(core_clk) begin
    #0.2;
    if ($realtime >= known_from && (^port_outputs) === 1'bx) begin
      if (unknown_until < known_from) report_error("an AXI4-Lite output or cfg_clk_out unknown after release");
      unknown_until = $realtime;
    end
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if ($realtime >= known_from && (port_outputs[5 - bit_index] ^ 1'b0) === 1'bx) begin
        last_unknown[bit_index] = ($realtime - known_from) / CorePeriod;
      end
    end
  end

  function automatic string cycles_or_none(input real cycles);
    if (cycles < 0.0) return "none";
    return $sformatf("%0.2f", cycles);
  endfunction

  // ------------------------------------------------------------------
  // AXI4-Lite master on cfg_clk_out
  // ------------------------------------------------------------------

  // Drives 0.1 ns after the edge and reads the values taken before it.
  // Each transfer gives up when a reset of the master begins.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input int order,
                           output bit done, output logic [1:0] resp);
    int epoch;
    int edges;
    bit address_done;
    bit data_done;

    epoch        = master_epoch;
    edges        = 0;
    address_done = 1'b0;
    data_done    = 1'b0;
    done         = 1'b0;
    resp         = 2'bxx;

    // order 0: address and data together, 1: address first, 2: data first
    cfg_awaddr  = address;
    cfg_wdata   = data;
    cfg_wstrb   = 4'hF;
    cfg_awvalid = order != 2;
    cfg_wvalid  = order != 1;
    while (!(address_done && data_done)) begin
      @(posedge cfg_clk_out);
      if (epoch != master_epoch) return;
      if (cfg_awvalid && seen_awready === 1'b1) address_done = 1'b1;
      if (cfg_wvalid && seen_wready === 1'b1) data_done = 1'b1;
      if (++edges > TimeoutEdges) begin
        report_error("write not accepted");
        return;
      end
      #0.1;
      if (epoch != master_epoch) return;
      cfg_awvalid = !address_done && (order != 2 || edges >= 2);
      cfg_wvalid  = !data_done && (order != 1 || edges >= 2);
    end
    writes_owed++;
    cfg_bready = 1'b1;
    edges      = 0;
    do begin
      @(posedge cfg_clk_out);
      if (epoch != master_epoch) return;
      if (++edges > TimeoutEdges) begin
        report_error("no write response");
        return;
      end
    end while (seen_bvalid !== 1'b1);
    writes_owed--;
    resp = seen_bresp;
    done = 1'b1;
    #0.1;
    if (epoch == master_epoch) cfg_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output bit done, output logic [31:0] data,
                          output logic [1:0] resp);
    int epoch;
    int edges;

    epoch = master_epoch;
    edges = 0;
    done  = 1'b0;
    data  = 'x;
    resp  = 2'bxx;

    cfg_araddr  = address;
    cfg_arvalid = 1'b1;
    do begin
      @(posedge cfg_clk_out);
      if (epoch != master_epoch) return;
      if (++edges > TimeoutEdges) begin
        report_error("read not accepted");
        return;
      end
    end while (seen_arready !== 1'b1);
    reads_owed++;
    #0.1;
    if (epoch != master_epoch) return;
    cfg_arvalid = 1'b0;
    cfg_rready  = 1'b1;
    edges       = 0;
    do begin
      @(posedge cfg_clk_out);
      if (epoch != master_epoch) return;
      if (++edges > TimeoutEdges) begin
        report_error("no read response");
        return;
      end
    end while (seen_rvalid !== 1'b1);
    reads_owed--;
    data = seen_rdata;
    resp = seen_rresp;
    done = 1'b1;
    #0.1;
    if (epoch == master_epoch) cfg_rready = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // CONTROL accesses
  // ------------------------------------------------------------------

  logic [1:0] control_model = 2'b11;

  task automatic write_control(input logic [1:0] value);
    bit         done;
    logic [1:0] resp;
    axi_write(Control, {30'd0, value}, int'(random_below(3)), done, resp);
    if (done) begin
      transfers++;
      control_model = value;
      if (resp !== Okay) report_error($sformatf("CONTROL write answered %b", resp));
    end
  endtask

  task automatic read_control();
    bit          done;
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(Control, done, data, resp);
    if (done) begin
      transfers++;
      if (resp !== Okay || data !== {30'd0, control_model}) begin
        report_error($sformatf("CONTROL read %h %b, expected %h %b", data, resp, {30'd0, control_model}, Okay));
      end
      if ({count_enable, issue_enable} !== control_model) begin
        report_error($sformatf("COUNT_EN and ISSUE_EN %b%b, expected %b", count_enable, issue_enable, control_model));
      end
    end
  endtask

  // Back-to-back CONTROL writes and reads until stopped or reset
  bit traffic_on   = 1'b0;
  bit traffic_busy = 1'b0;

  task automatic run_traffic();
    int epoch;
    epoch        = master_epoch;
    traffic_busy = 1'b1;
    while (traffic_on && epoch == master_epoch) begin
      if (random_below(2) == 0) begin
        write_control(2'(random_below(4)));
      end else begin
        read_control();
      end
      if (epoch == master_epoch) repeat (random_below(3)) @(posedge cfg_clk_out);
      #0.1;
    end
    traffic_busy = 1'b0;
  endtask

  // One write and one read after release, the first of them possibly in
  // the first cycle, and a read of the reset value when it comes first
  task automatic accesses_after_release();
    int wait_edges;
    wait_edges = random_below(4);
    repeat (wait_edges) @(posedge cfg_clk_out);
    if (wait_edges > 0) #0.1;
    if (random_below(2) == 0) begin
      read_control();
    end
    write_control(2'(random_below(4)));
    read_control();
  endtask

  // ------------------------------------------------------------------
  // One trial
  // ------------------------------------------------------------------

  real worst_readies = 0.0;
  real worst_valids  = 0.0;
  real worst_out     = 0.0;
  int  fewest_edges  = -1;

  // Core cycles from the reset to a signal low for good, or Never if it
  // is not low
  function automatic real low_after(input real low_since, input real reference);
    real cycles;
    cycles = low_since < 0.0 ? Never : (low_since - reference) / CorePeriod;
    return cycles < 0.0 ? 0.0 : cycles;
  endfunction

  task automatic check_low(input string what, input real low_since, input real reference, inout real worst);
    real cycles;
    cycles = low_after(low_since, reference);
    if (cycles > HoldCycles && cycles < Never) begin
      report_error($sformatf("%s low only %0.2f core cycles after the reset", what, cycles));
    end
    if (cycles > worst) worst = cycles;
  endtask

  // mask bit 0 is rst_core_n, bit 1 rst_cfg_n, bit 2 rst_rx_n
  task automatic trial(input logic [2:0] mask, input bit from_power_up);
    real delay [3];
    real hold [3];
    real cfg_reference;
    real cfg_release;
    int  transfers_at_start;
    bit  cfg_domain;

    trials++;
    trial_name = $sformatf("trial %0d (core %b cfg %b rx %b)", trials, mask[Core], mask[Cfg], mask[Rx]);
    if (from_power_up) trial_name = {trial_name, " from power-up"};
    cfg_domain         = mask[Core] || mask[Cfg];
    readies_errors     = 0;
    valids_errors      = 0;
    out_errors         = 0;
    response_errors    = 0;
    transfers_at_start = transfers;

    // Each port at its own time, and held for the minimum length
    for (int port = 0; port < 3; port++) begin
      delay[port] = from_power_up ? 0.0 : real'(random_below(4)) * CorePeriod + random_offset();
      hold[port]  = real'(ResetCycles) * CorePeriod + random_offset() + (from_power_up ? clocks_start : 0.0);
    end
    if (from_power_up) begin
      cfg_reference = core_start;
    end else begin
      traffic_on = 1'b1;
      fork
        run_traffic();
      join_none
      repeat (2 + random_below(30)) @(posedge core_clk);
      cfg_reference = Never;
      for (int port = 0; port < 2; port++) begin
        if (mask[port] && $realtime + delay[port] < cfg_reference) cfg_reference = $realtime + delay[port];
      end
    end
    cfg_hold_from  = cfg_domain ? cfg_reference + HoldCycles * CorePeriod : Never;
    cfg_hold_until = Never;
    out_hold_from  = mask[Core] ? (from_power_up ? core_start : $realtime + delay[Core]) + HoldCycles * CorePeriod
                                : Never;
    out_hold_until = Never;

    cfg_release = 0.0;
    for (int port = 0; port < 2; port++) begin
      if (mask[port] && delay[port] + hold[port] > cfg_release) cfg_release = delay[port] + hold[port];
    end

    fork
      if (mask[Core]) pulse_port(Core, delay[Core], hold[Core]);
      if (mask[Cfg]) pulse_port(Cfg, delay[Cfg], hold[Cfg]);
      if (mask[Rx]) pulse_port(Rx, delay[Rx], hold[Rx]);
      if (mask[Core]) begin
        #(delay[Core] + hold[Core]);
        out_hold_until = $realtime;
        check_low("cfg_clk_out", out_low_since, out_hold_from - HoldCycles * CorePeriod, worst_out);
      end
      if (cfg_domain) begin
        #(cfg_release);
        cfg_hold_until = $realtime;
        known_from     = $realtime;
        check_low("AXI4-Lite readies", readies_low_since, cfg_reference, worst_readies);
        check_low("AXI4-Lite valids", valids_low_since, cfg_reference, worst_valids);

        // Nothing is owed from before the reset
        control_model = 2'b11;
        owed_checked  = 1'b1;
        accesses_after_release();
        if (transfers - transfers_at_start < 2) report_error("fewer than one write and one read after release");
      end
    join
    if (!cfg_domain) begin
      repeat (4 + random_below(12)) @(posedge core_clk);
    end
    traffic_on = 1'b0;
    wait (!traffic_busy);

    // cfg reset edges after release
    repeat (SettleCycles) @(posedge core_clk);
    if (cfg_domain) begin
      if (out_edges_reset - reset_edges_at_release < ReleaseEdges) begin
        report_error($sformatf("cfg reset seen at %0d cfg_clk_out edges after release",
                               out_edges_reset - reset_edges_at_release));
      end
      if (fewest_edges < 0 || out_edges_reset - reset_edges_at_release < fewest_edges) begin
        fewest_edges = out_edges_reset - reset_edges_at_release;
      end
    end
    if (unknown_until >= known_from) begin
      $display("%s: port unknown until %0.2f core cycles after release", trial_name,
               (unknown_until - known_from) / CorePeriod);
    end
    $display("%s: %0d transfers", trial_name, transfers - transfers_at_start);
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  logic [2:0] mask;
  real        rx_start [4];

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trial_limit));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ seed;

    // A power-up resets the configuration domain, so rst_rx_n alone is
    // left to the running trials
    case (seed % 6)
      0:       power_up = 1;
      1:       power_up = 2;
      2:       power_up = 3;
      3:       power_up = 5;
      4:       power_up = 6;
      default: power_up = 7;
    endcase
    void'($value$plusargs("power_up=%d", power_up));
    for (int port = 0; port < 3; port++) begin
      asserted_at[port] = -1.0;
      released_at[port] = -1.0;
      if (power_up[port]) drive_port(port, 1'b0);
    end
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      last_unknown[bit_index] = -1.0;
    end

    // The reset length counts from the start of the last clock
    core_start = 0.05 + real'(random_below(950)) / 1000.0;
    clocks_start = core_start;
    for (int group = 0; group < 4; group++) begin
      rx_start[group] = real'(random_below(1250)) / 1000.0;
      if (rx_start[group] > clocks_start) clocks_start = rx_start[group];
    end
    fork
      run_core_clock(core_start);
      run_rx_clock(0, rx_start[0]);
      run_rx_clock(1, rx_start[1]);
      run_rx_clock(2, rx_start[2]);
      run_rx_clock(3, rx_start[3]);
    join_none
    trial(3'(power_up), 1'b1);

    // Running trials: every combination, then random ones
    for (int index = 0; trial_limit < 0 ? index < 16 : index < trial_limit; index++) begin
      mask = index < 14 ? 3'(1 + index % 7) : 3'(1 + random_below(7));
      trial(mask, 1'b0);
    end

    $write("MEASURED readies_low_cycles %0.3f valids_low_cycles %0.3f", worst_readies, worst_valids);
    $display(" cfg_clk_out_low_cycles %0.3f cfg_reset_edges_after_release %0d", worst_out, fewest_edges);
    $write("LAST_UNKNOWN cfg_clk_out %s cfg_awready %s cfg_wready %s", cycles_or_none(last_unknown[0]),
           cycles_or_none(last_unknown[1]), cycles_or_none(last_unknown[2]));
    $display(" cfg_arready %s cfg_bvalid %s cfg_rvalid %s", cycles_or_none(last_unknown[3]),
             cycles_or_none(last_unknown[4]), cycles_or_none(last_unknown[5]));
    $display("cfg_port_tb: seed %0d, %0d trials, %0d transfers, %0d errors", seed, trials, transfers, errors);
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
