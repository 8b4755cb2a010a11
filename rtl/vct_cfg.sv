// ------------------------------------------------------------------
// vct_cfg.sv
// AXI4-Lite registers and event counters
// ------------------------------------------------------------------

module vct_cfg (
  input  logic        clk_cfg,
  input  logic        reset_cfg,
  input  logic        clk_core,
  input  logic        reset_cfg_core,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  // Address bits 1:0, and data and strobes above byte 0, select
  // nothing writable
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] cfg_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] cfg_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  input  logic        init_done,
  input  logic        link_running,
  input  logic [6:0]  pmt_used,
  input  logic [4:0]  queue_used,
  input  logic [6:0]  vb_free,
  input  logic        event_lookup,
  input  logic        event_lookup_hit,
  input  logic        event_insert,
  input  logic        event_eviction,
  input  logic        event_writeback,
  input  logic        event_stall,
  input  logic        event_tx_flit,
  input  logic [2:0]  event_link_error,
  output logic        issue_enable,
  output logic        count_enable
);

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------

  localparam logic [9:0]  IndexId          = 10'h000;
  localparam logic [9:0]  IndexControl     = 10'h001;
  localparam logic [9:0]  IndexStatus      = 10'h002;
  localparam logic [9:0]  IndexCountClear  = 10'h003;
  localparam logic [9:0]  IndexFirstCount  = 10'h004;
  localparam logic [9:0]  IndexLastCount   = 10'h00B;
  localparam logic [31:0] BlockId          = 32'h5643_5401;
  localparam logic [1:0]  RespOkay         = 2'b00;
  localparam logic [1:0]  RespDecodeError  = 2'b11;
  localparam int          Counters         = 8;

  // ------------------------------------------------------------------
  // Write channel (clk_cfg)
  // ------------------------------------------------------------------

  logic       write_address_held;
  logic [9:0] write_index;
  logic       write_data_held;
  logic [1:0] write_bits;
  logic       write_strobe;
  logic       write_do;
  logic       write_mapped;
  logic       write_byte0;
  logic [1:0] control;
  logic       count_clear;

  assign cfg_awready  = ~reset_cfg & ~write_address_held & ~cfg_bvalid;
  assign cfg_wready   = ~reset_cfg & ~write_data_held & ~cfg_bvalid;
  assign write_do     = write_address_held & write_data_held;
  assign write_mapped = write_index <= IndexLastCount;
  assign write_byte0  = write_do & write_strobe;

  always_ff @(posedge clk_cfg) begin
    if (reset_cfg) begin
      write_address_held <= 1'b0;
    end else if (cfg_awvalid & cfg_awready) begin
      write_address_held <= 1'b1;
    end else if (write_do) begin
      write_address_held <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_awvalid & cfg_awready) begin
      write_index <= cfg_awaddr[11:2];
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (reset_cfg) begin
      write_data_held <= 1'b0;
    end else if (cfg_wvalid & cfg_wready) begin
      write_data_held <= 1'b1;
    end else if (write_do) begin
      write_data_held <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_wvalid & cfg_wready) begin
      write_bits   <= cfg_wdata[1:0];
      write_strobe <= cfg_wstrb[0];
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (reset_cfg) begin
      cfg_bvalid <= 1'b0;
    end else if (write_do) begin
      cfg_bvalid <= 1'b1;
    end else if (cfg_bready) begin
      cfg_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (write_do) begin
      cfg_bresp <= write_mapped ? RespOkay : RespDecodeError;
    end
  end

  // ------------------------------------------------------------------
  // CONTROL and COUNT_CLEAR
  // ------------------------------------------------------------------

  always_ff @(posedge clk_cfg) begin
    if (reset_cfg) begin
      control <= 2'b11;
    end else if (write_byte0 & (write_index == IndexControl)) begin
      control <= write_bits;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (reset_cfg) begin
      count_clear <= 1'b0;
    end else begin
      count_clear <= write_byte0 & (write_index == IndexCountClear) & write_bits[0];
    end
  end

  assign issue_enable = control[0];
  assign count_enable = control[1];

  // ------------------------------------------------------------------
  // Event counters (clk_core)
  // ------------------------------------------------------------------

  // Events can come in every core cycle, so they are counted on
  // clk_core. COUNT_EN and the one-cycle clear are cfg_clk registers
  // and the counters are read back by the cfg_clk domain, both as
  // synchronous paths of one core cycle.
  logic        lookup_seen;
  logic        lookup_hit_seen;
  logic        insert_seen;
  logic        eviction_seen;
  logic        writeback_seen;
  logic [2:0]  link_errors_seen;
  logic        stall_seen;
  logic        tx_flit_seen;
  logic [2:0]  event_step [Counters];
  logic [31:0] counter    [Counters];

  always_ff @(posedge clk_core) begin
    lookup_seen      <= event_lookup;
    lookup_hit_seen  <= event_lookup_hit;
    insert_seen      <= event_insert;
    eviction_seen    <= event_eviction;
    writeback_seen   <= event_writeback;
    link_errors_seen <= event_link_error;
    stall_seen       <= event_stall;
    tx_flit_seen     <= event_tx_flit;
  end

  // Same order as the counter registers
  assign event_step[0] = {2'b00, lookup_seen};
  assign event_step[1] = {2'b00, lookup_hit_seen};
  assign event_step[2] = {2'b00, insert_seen};
  assign event_step[3] = {2'b00, eviction_seen};
  assign event_step[4] = {2'b00, writeback_seen};
  assign event_step[5] = link_errors_seen;
  assign event_step[6] = {2'b00, stall_seen};
  assign event_step[7] = {2'b00, tx_flit_seen};

  for (genvar i = 0; i < Counters; i++) begin : g_counter
    always_ff @(posedge clk_core) begin
      if (reset_cfg_core | count_clear) begin
        counter[i] <= '0;
      end else if (count_enable) begin
        counter[i] <= counter[i] + {29'd0, event_step[i]};
      end
    end
  end

  // ------------------------------------------------------------------
  // Read channel (clk_cfg)
  // ------------------------------------------------------------------

  // A read waits for a write that completes in the same cycle, so that
  // it returns the written value.
  logic        read_address_held;
  logic [9:0]  read_index;
  logic        read_do;
  logic [31:0] read_value;
  logic        read_mapped;
  logic [2:0]  counter_select;

  assign cfg_arready    = ~reset_cfg & ~read_address_held & ~cfg_rvalid;
  assign read_do        = read_address_held & ~write_do;
  assign read_mapped    = read_index <= IndexLastCount;
  assign counter_select = read_index[2:0] - IndexFirstCount[2:0];

  always_ff @(posedge clk_cfg) begin
    if (reset_cfg) begin
      read_address_held <= 1'b0;
    end else if (cfg_arvalid & cfg_arready) begin
      read_address_held <= 1'b1;
    end else if (read_do) begin
      read_address_held <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_arvalid & cfg_arready) begin
      read_index <= cfg_araddr[11:2];
    end
  end

  always_comb begin
    read_value = '0;
    case (read_index)
      IndexId:      read_value = BlockId;
      IndexControl: read_value = {30'd0, control};
      IndexStatus:  read_value = {1'b0, vb_free, 3'd0, queue_used, 1'b0, pmt_used, 6'd0, link_running, init_done};
      default: begin
        if (read_index >= IndexFirstCount && read_index <= IndexLastCount) begin
          read_value = counter[counter_select];
        end
      end
    endcase
  end

  always_ff @(posedge clk_cfg) begin
    if (reset_cfg) begin
      cfg_rvalid <= 1'b0;
    end else if (read_do) begin
      cfg_rvalid <= 1'b1;
    end else if (cfg_rready) begin
      cfg_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (read_do) begin
      cfg_rdata <= read_value;
      cfg_rresp <= read_mapped ? RespOkay : RespDecodeError;
    end
  end

endmodule
