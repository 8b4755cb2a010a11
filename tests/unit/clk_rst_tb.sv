// ------------------------------------------------------------------
// clk_rst_tb.sv
// Resets, cfg_clk and cfg_clk_out of vct_clk_rst
// ------------------------------------------------------------------

`timescale 1ns/1ps

module clk_rst_tb;

  localparam real CorePeriod     = 1.176;
  localparam real RxPeriod       = 1.25;
  localparam int  ResetCycles    = 16;
  localparam int  ResetSpread    = 8;
  localparam int  StopCycles     = 8;
  localparam int  ReleaseEdges   = 2;
  localparam int  SettleCycles   = 40;
  localparam int  PowerUpCycles  = 8;
  localparam int  Core           = 0;
  localparam int  Cfg            = 1;
  localparam int  Rx             = 2;
  localparam real Never          = 1.0e9;

  logic       core_clk   = 1'b0;
  logic [3:0] rx_fclk    = '0;
  logic [2:0] reset_n    = '1;
  logic       clk_core;
  logic       clk_cfg;
  logic [3:0] clk_rx;
  logic       cfg_clk_out;
  logic       reset_core;
  logic       reset_cfg;
  logic       reset_cfg_core;
  logic       reset_rx_core;
  logic [3:0] reset_rx;

  int          seed         = 1;
  int          power_up     = 7;
  int          trial_limit  = -1;
  int unsigned random_state = 1;
  int          errors       = 0;
  int          trials       = 0;
  string       trial_name   = "";

  vct_clk_rst dut (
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

  task automatic report_error(input string what);
    $display("ERROR: %s: %s at %0.3f ns", trial_name, what, $realtime);
    errors++;
  endtask

  // ------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------

  // A generator of the bench's own, so that a seed gives the same trials
  // in Verilator and in Icarus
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

  real  core_rise_at       = -1.0;
  real  core_start         = 0.0;
  real  clocks_start       = 0.0;
  int   core_edges         = 0;
  bit   reset_cfg_before   = 1'b0;
  logic clk_cfg_before     = 1'b0;
  logic reset_core_before  = 1'b0;
  logic reset_core_earlier = 1'b0;

  // reset_cfg changes only at rising core_clk edges, so the value taken
  // just before a rising edge is the one that the cfg_clk registers see
  // there.
  task automatic run_core_clock(input real start);
    #(start);
    forever begin
      reset_cfg_before   = reset_cfg;
      clk_cfg_before     = clk_cfg;
      reset_core_earlier = reset_core_before;
      reset_core_before  = reset_core;
      core_rise_at       = $realtime;
      core_edges++;
      core_clk         = 1'b1;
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
  // cfg_clk_out monitor
  // ------------------------------------------------------------------

  real out_low_since     = -1.0;
  real out_phase_at      = -1.0;
  bit  out_phase_checked = 1'b0;
  real check_from        = Never;
  bit  restart_wait      = 1'b0;
  int  out_edges         = 0;
  int  out_edges_reset   = 0;
  int  phase_errors      = 0;

  always @(cfg_clk_out) begin
    if (core_rise_at >= 0.0) begin
      cfg_clk_out_edge();
    end
  end

  task automatic cfg_clk_out_edge();
    real phase_length;
    phase_length = $realtime - out_phase_at;
    if (out_phase_checked && (phase_length > CorePeriod + 0.001 || phase_length < CorePeriod - 0.001)) begin
      if (phase_errors == 0) report_error($sformatf("cfg_clk_out phase of %0.3f ns outside a core reset", phase_length));
      phase_errors++;
    end
    if ($realtime - core_rise_at > 0.0001) begin
      if (phase_errors == 0) report_error("cfg_clk_out edge away from a rising edge of core_clk");
      phase_errors++;
    end
    if (cfg_clk_out === 1'b1) begin
      out_edges++;
      if (reset_cfg_before === 1'b1) begin
        out_edges_reset++;
      end
      if (restart_wait) begin
        restart_wait = 1'b0;
        check_from   = $realtime;
      end
    end
    if (cfg_clk_out === 1'b0) begin
      out_low_since = $realtime;
    end
    out_phase_at      = $realtime;
    out_phase_checked = reset_n[Core] === 1'b1 && $realtime >= check_from - 0.0001;
  endtask

  // ------------------------------------------------------------------
  // clk_cfg monitor
  // ------------------------------------------------------------------

  // clk_cfg changes at every rising core_clk edge. It may miss one only
  // at the edge after reset_core changes, where the divider is held low
  // for a core cycle.
  int cfg_clock_errors = 0;

  always @(clk_cfg) begin
    if (core_rise_at >= 0.0 && $realtime - core_rise_at > 0.0001) begin
      if (cfg_clock_errors == 0) report_error("clk_cfg edge away from a rising edge of core_clk");
      cfg_clock_errors++;
    end
  end

  always @(negedge core_clk) begin
    if (core_edges >= 2 && clk_cfg === clk_cfg_before && reset_core_before === reset_core_earlier) begin
      if (cfg_clock_errors == 0) begin
        if (reset_n[Core] !== 1'b1 || reset_n[Cfg] !== 1'b1 || reset_core !== 1'b0 || reset_cfg_core !== 1'b0) begin
          report_error("clk_cfg stopped in a reset");
        end else begin
          report_error("clk_cfg stopped outside a reset");
        end
      end
      cfg_clock_errors++;
    end
  end

  // clk_cfg edges at which the configuration registers take their reset,
  // counted while each reset port is low
  int  cfg_reset_edges [2];
  real cfg_reset_first [2];

  always @(posedge clk_cfg) begin
    if (reset_cfg_before === 1'b1) begin
      for (int port = Core; port <= Cfg; port++) begin
        if (reset_n[port] === 1'b0) begin
          if (cfg_reset_edges[port] == 0) cfg_reset_first[port] = $realtime;
          cfg_reset_edges[port]++;
        end
      end
    end
  end

  // Internal resets seen at least once since the trial began
  bit       saw_reset_core     = 1'b0;
  bit       saw_reset_cfg_core = 1'b0;
  bit       saw_reset_rx_core  = 1'b0;
  bit [3:0] saw_reset_rx       = '0;

  always @(negedge core_clk) begin
    if (reset_core === 1'b1) saw_reset_core = 1'b1;
    if (reset_cfg_core === 1'b1) saw_reset_cfg_core = 1'b1;
    if (reset_rx_core === 1'b1) saw_reset_rx_core = 1'b1;
  end

  for (genvar n = 0; n < 4; n++) begin : g_rx_monitor
    always @(negedge clk_rx[n]) begin
      if (reset_rx[n] === 1'b1) saw_reset_rx[n] = 1'b1;
    end
  end

  // Four-state: every output known from the release on, sampled 0.2 ns
  // after each core_clk edge. The last unknown sample of cfg_clk_out,
  // clk_cfg and reset_cfg is kept in core cycles after the latest release.
  real known_from    = Never;
  real unknown_until = -1.0;
  real last_unknown [3];

  always @(core_clk) begin
    #0.2;
    if ($realtime >= known_from && (^{cfg_clk_out, clk_cfg, reset_core, reset_cfg, reset_cfg_core, reset_rx_core,
                                      reset_rx}) === 1'bx) begin
      if (unknown_until < known_from) report_error("an output unknown after release");
      unknown_until = $realtime;
    end
    if ($realtime >= known_from) begin
      if ((cfg_clk_out ^ 1'b0) === 1'bx) last_unknown[0] = ($realtime - known_from) / CorePeriod;
      if ((clk_cfg ^ 1'b0) === 1'bx) last_unknown[1] = ($realtime - known_from) / CorePeriod;
      if ((reset_cfg ^ 1'b0) === 1'bx) last_unknown[2] = ($realtime - known_from) / CorePeriod;
    end
  end

  function automatic string cycles_or_none(input real cycles);
    if (cycles < 0.0) return "none";
    return $sformatf("%0.2f", cycles);
  endfunction

  // ------------------------------------------------------------------
  // Reset ports
  // ------------------------------------------------------------------

  real asserted_at [3];
  real released_at [3];
  int  reset_edges_at_release = 0;

  task automatic drive_port(input int port, input logic value);
    reset_n[port] = value;
    if (value) begin
      released_at[port] = $realtime;
      if (port != Rx) reset_edges_at_release = out_edges_reset;
    end else begin
      asserted_at[port] = $realtime;
    end
  endtask

  task automatic pulse_port(input int port, input real delay, input real hold);
    #(delay);
    drive_port(port, 1'b0);
    #(hold);
    drive_port(port, 1'b1);
  endtask

  // ------------------------------------------------------------------
  // One trial
  // ------------------------------------------------------------------

  real worst_stop         = -1.0;
  int  fewest_edges       = -1;
  real worst_cfg_reset    = -1.0;
  int  fewest_reset_edges = -1;

  // mask bit 0 is rst_core_n, bit 1 rst_cfg_n, bit 2 rst_rx_n
  task automatic trial(input logic [2:0] mask, input bit from_power_up);
    real delay [3];
    real hold [3];
    real reference;
    real last_release;
    real taken_cycles;
    int  trial_reset_edges;
    real stop_cycles;
    int  edges_at_start;
    int  edges_at_release;

    trials++;
    trial_name = $sformatf("trial %0d (core %b cfg %b rx %b)", trials, mask[Core], mask[Cfg], mask[Rx]);
    if (from_power_up) trial_name = {trial_name, " from power-up"};
    saw_reset_core        = 1'b0;
    saw_reset_cfg_core    = 1'b0;
    saw_reset_rx_core     = 1'b0;
    saw_reset_rx          = '0;
    phase_errors          = 0;
    cfg_clock_errors      = 0;
    cfg_reset_edges[Core] = 0;
    cfg_reset_edges[Cfg]  = 0;

    // Assertion, each port at its own time in a running trial
    for (int port = 0; port < 3; port++) begin
      delay[port] = from_power_up ? 0.0 : real'(random_below(4)) * CorePeriod + random_offset();
      hold[port]  = real'(ResetCycles + random_below(ResetSpread + 1)) * CorePeriod + random_offset();
    end
    if (from_power_up) begin
      reference = clocks_start;
      for (int port = 0; port < 3; port++) begin
        hold[port] = hold[port] + clocks_start;
      end
      check_from = mask[Core] ? Never : core_start + PowerUpCycles * CorePeriod;
    end else begin
      @(posedge core_clk);
      reference = Never;
      for (int port = 0; port < 3; port++) begin
        if (mask[port] && $realtime + delay[port] < reference) reference = $realtime + delay[port];
      end
    end
    edges_at_start = out_edges;

    fork
      if (mask[Core]) pulse_port(Core, delay[Core], hold[Core]);
      if (mask[Cfg]) pulse_port(Cfg, delay[Cfg], hold[Cfg]);
      if (mask[Rx]) pulse_port(Rx, delay[Rx], hold[Rx]);
      begin
        if (mask[Core]) begin
          #(delay[Core]);
          check_from = Never;
          #(hold[Core]);
          core_released(from_power_up ? core_start : asserted_at[Core], stop_cycles);
          if (stop_cycles > worst_stop) worst_stop = stop_cycles;
        end
      end
    join

    // Internal resets during the trial
    last_release = 0.0;
    for (int port = 0; port < 3; port++) begin
      if (mask[port] && released_at[port] > last_release) last_release = released_at[port];
    end
    known_from = last_release;
    edges_at_release = out_edges;
    if (mask[Core] || mask[Cfg]) begin
      if (!saw_reset_cfg_core) report_error("no cfg reset on the core side");
    end else if (!from_power_up && saw_reset_cfg_core) begin
      report_error("cfg reset without its port");
    end
    if (mask[Core] || mask[Rx]) begin
      if (!saw_reset_rx_core || saw_reset_rx != 4'hF) report_error("no receive reset in some domain");
    end else if (!from_power_up && (saw_reset_rx_core || saw_reset_rx != 4'h0)) begin
      report_error("receive reset without its port");
    end
    if (mask[Core] && !saw_reset_core) report_error("no core reset");
    if (!mask[Core] && !from_power_up && saw_reset_core) report_error("core reset without its port");

    // The configuration registers take their reset on clk_cfg while each
    // asserted port is still low
    trial_reset_edges = -1;
    for (int port = Core; port <= Cfg; port++) begin
      if (mask[port]) begin
        if (cfg_reset_edges[port] > 0) begin
          taken_cycles = (cfg_reset_first[port] - (from_power_up ? core_start : asserted_at[port])) / CorePeriod;
          if (taken_cycles > worst_cfg_reset) worst_cfg_reset = taken_cycles;
        end
        if (trial_reset_edges < 0 || cfg_reset_edges[port] < trial_reset_edges) begin
          trial_reset_edges = cfg_reset_edges[port];
        end
      end
    end
    if (trial_reset_edges == 0) report_error("cfg domain did not take its reset before release");
    if (trial_reset_edges >= 0 && (fewest_reset_edges < 0 || trial_reset_edges < fewest_reset_edges)) begin
      fewest_reset_edges = trial_reset_edges;
    end

    // cfg_clk_out runs on without a core reset
    if (!mask[Core]) begin
      if (out_edges - edges_at_start < int'((last_release - reference) / (2.0 * CorePeriod)) - 2
          - (from_power_up ? PowerUpCycles / 2 : 0)) begin
        report_error("cfg_clk_out stopped without a core reset");
      end
    end

    // After release
    repeat (SettleCycles) @(posedge core_clk);
    if (mask[Core] || mask[Cfg]) begin
      if (out_edges_reset - reset_edges_at_release < ReleaseEdges) begin
        report_error($sformatf("cfg reset seen at %0d cfg_clk_out edges after release",
                               out_edges_reset - reset_edges_at_release));
      end
      if (fewest_edges < 0 || out_edges_reset - reset_edges_at_release < fewest_edges) begin
        fewest_edges = out_edges_reset - reset_edges_at_release;
      end
    end
    if (out_edges - edges_at_release < SettleCycles / 2 - 6) report_error("cfg_clk_out not running after release");
    if ({reset_core, reset_cfg, reset_cfg_core, reset_rx_core, reset_rx} !== '0) begin
      report_error("a reset output still high or unknown");
    end
    if (unknown_until >= known_from) begin
      $display("%s: outputs unknown until %0.2f core cycles after release", trial_name,
               (unknown_until - known_from) / CorePeriod);
    end
    if (mask[Core] || mask[Cfg]) begin
      $display("%s: cfg reset taken at %0d clk_cfg edges before release", trial_name, trial_reset_edges);
    end
    if (mask[Core]) begin
      $display("%s: cfg_clk_out low %0.2f core cycles after the core reset", trial_name, stop_cycles);
    end
    if (mask[Core] || mask[Cfg]) begin
      $display("%s: cfg reset seen at %0d cfg_clk_out edges after release", trial_name,
               out_edges_reset - reset_edges_at_release);
    end
  endtask

  // cfg_clk_out must be low from StopCycles after the core reset until
  // its release
  task automatic core_released(input real stop_reference, output real stop_cycles);
    if (cfg_clk_out !== 1'b0) begin
      report_error("cfg_clk_out not low at the end of the core reset");
    end
    stop_cycles = (out_low_since - stop_reference) / CorePeriod;
    if (stop_cycles < 0.0) stop_cycles = 0.0;
    if (cfg_clk_out === 1'b0 && stop_cycles > StopCycles) begin
      report_error($sformatf("cfg_clk_out low only %0.2f core cycles after the core reset", stop_cycles));
    end
    restart_wait = 1'b1;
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
    power_up     = 1 + (seed % 7);
    void'($value$plusargs("power_up=%d", power_up));
    for (int port = 0; port < 3; port++) begin
      asserted_at[port] = -1.0;
      released_at[port] = -1.0;
    end
    for (int output_index = 0; output_index < 3; output_index++) begin
      last_unknown[output_index] = -1.0;
    end

    // Power-up: the chosen resets are low before any clock runs
    for (int port = 0; port < 3; port++) begin
      if (power_up[port]) drive_port(port, 1'b0);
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
    for (int index = 0; trial_limit < 0 ? index < 21 : index < trial_limit; index++) begin
      mask = index < 14 ? 3'(1 + index % 7) : 3'(1 + random_below(7));
      trial(mask, 1'b0);
    end

    $write("MEASURED cfg_clk_out_stop_cycles %0.3f cfg_reset_edges_after_release %0d", worst_stop, fewest_edges);
    $display(" cfg_reset_taken_cycles %0.3f cfg_reset_edges_before_release %0d", worst_cfg_reset, fewest_reset_edges);
    $display("LAST_UNKNOWN cfg_clk_out %s clk_cfg %s reset_cfg %s", cycles_or_none(last_unknown[0]),
             cycles_or_none(last_unknown[1]), cycles_or_none(last_unknown[2]));
    $display("clk_rst_tb: seed %0d, %0d trials, %0d errors", seed, trials, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #100us;
    $display("ERROR: watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
