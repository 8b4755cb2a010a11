// ------------------------------------------------------------------
// four_state_sim.sv
// Control outputs after the resets, four-state
// ------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_sim;

  localparam real CorePeriod   = 1.176;
  localparam real RxPeriod     = 1.25;
  localparam int  ResetCycles  = 16;
  localparam int  ActCycles    = 12;
  localparam int  SettleCycles = 400;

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
  // Clocks and idle inputs
  // ------------------------------------------------------------------

  // Every register starts unknown. The receive clocks run at their own
  // phases, and every other input is held idle and known.
  initial begin
    core_clk = 1'b0;
    {rx_fclk0, rx_fclk1, rx_fclk2, rx_fclk3} = '0;
    {rst_core_n, rst_cfg_n, rst_rx_n} = '1;
    {rx_valid0, rx_valid1, rx_valid2, rx_valid3} = '0;
    {rx_data0, rx_data1, rx_data2, rx_data3} = '0;
    {db_rdata_valid, db_rdata_id, db_rdata} = '0;
    db_cmd_ready = 1'b1;
    {cfg_awvalid, cfg_awaddr, cfg_wvalid, cfg_wdata, cfg_wstrb} = '0;
    {cfg_arvalid, cfg_araddr} = '0;
    {cfg_bready, cfg_rready} = '1;
    {scan_clk, scan_mode, scan_en, scan_in} = '0;
  end

  always #(CorePeriod / 2) core_clk = ~core_clk;

  initial begin
    #0.11 forever #(RxPeriod / 2) rx_fclk0 = ~rx_fclk0;
  end
  initial begin
    #0.37 forever #(RxPeriod / 2) rx_fclk1 = ~rx_fclk1;
  end
  initial begin
    #0.52 forever #(RxPeriod / 2) rx_fclk2 = ~rx_fclk2;
  end
  initial begin
    #0.93 forever #(RxPeriod / 2) rx_fclk3 = ~rx_fclk3;
  end

  // ------------------------------------------------------------------
  // Unknown control outputs
  // ------------------------------------------------------------------

  // Sampled 0.2 ns and 0.5 ns after each core_clk edge, away from the
  // zero-delay edges of the DDR lane muxes.
  logic [15:0] controls;
  int          phase = 0;
  int          samples_in_reset = 0;
  int          samples_after    = 0;
  int          unknown_in_reset [16];
  int          unknown_after    [16];

  assign controls = {cfg_clk_out, cfg_rvalid, cfg_bvalid, cfg_arready,
                     cfg_wready, cfg_awready, db_cmd_write, db_cmd_valid,
                     tx_fclk3, tx_fclk2, tx_fclk1, tx_fclk0,
                     tx_valid3, tx_valid2, tx_valid1, tx_valid0};

  function automatic string control_name(input int index);
    case (index)
      0:       return "tx_valid0";
      1:       return "tx_valid1";
      2:       return "tx_valid2";
      3:       return "tx_valid3";
      4:       return "tx_fclk0";
      5:       return "tx_fclk1";
      6:       return "tx_fclk2";
      7:       return "tx_fclk3";
      8:       return "db_cmd_valid";
      9:       return "db_cmd_write";
      10:      return "cfg_awready";
      11:      return "cfg_wready";
      12:      return "cfg_arready";
      13:      return "cfg_bvalid";
      14:      return "cfg_rvalid";
      default: return "cfg_clk_out";
    endcase
  endfunction

  task automatic sample();
    if (phase == 1) samples_in_reset++;
    if (phase == 2) samples_after++;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (controls[bit_index] !== 1'b0 && controls[bit_index] !== 1'b1) begin
        if (phase == 1) begin
          unknown_in_reset[bit_index]++;
        end
        if (phase == 2) begin
          if (unknown_after[bit_index] == 0) begin
            $display("UNKNOWN %s at %0.3f ns", control_name(bit_index), $realtime);
          end
          unknown_after[bit_index]++;
        end
      end
    end
  endtask

  always @(core_clk) begin
    #0.2 sample();
    #0.3 sample();
  end

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // Each reset port falls just after a core_clk edge and is held for
  // exactly its minimum length. Phase 1 runs from 12 core cycles after
  // the first assertion, when the interface has every control output
  // settled, to its release. From the release on (phase 2) no control
  // output may be unknown, through the later resets too.
  task automatic pulse(input bit core, input bit cfg, input bit rx);
    @(posedge core_clk);
    #0.1;
    if (core) rst_core_n = 1'b0;
    if (cfg)  rst_cfg_n  = 1'b0;
    if (rx)   rst_rx_n   = 1'b0;
    repeat (ActCycles) @(posedge core_clk);
    if (phase == 0) phase = 1;
    repeat (ResetCycles - ActCycles) @(posedge core_clk);
    #0.1;
    {rst_core_n, rst_cfg_n, rst_rx_n} = '1;
    phase = 2;
    repeat (SettleCycles) @(posedge core_clk);
  endtask

  string run;

  initial begin
    foreach (unknown_after[index]) begin
      unknown_in_reset[index] = 0;
      unknown_after[index]    = 0;
    end
    if (!$value$plusargs("case=%s", run)) begin
      $display("ERROR +case is required");
      $finish;
    end
    repeat (5) @(posedge core_clk);
    if (run == "core") begin
      pulse(1, 0, 0);
      pulse(0, 1, 0);
      pulse(0, 0, 1);
    end else if (run == "core_cfg") begin
      pulse(1, 1, 0);
    end else if (run == "all") begin
      pulse(1, 1, 1);
    end else begin
      $display("ERROR unknown case %s", run);
      $finish;
    end
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      $display("OUTPUT %s in reset %0d of %0d, after %0d of %0d unknown", control_name(bit_index),
               unknown_in_reset[bit_index], samples_in_reset, unknown_after[bit_index], samples_after);
    end
    $display("DONE %s", run);
    $finish;
  end

endmodule
