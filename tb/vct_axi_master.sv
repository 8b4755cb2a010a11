// ------------------------------------------------------------------
// vct_axi_master.sv
// AXI4-Lite master on the forwarded configuration clock
// ------------------------------------------------------------------

`timescale 1ns/1ps

module vct_axi_master (
  input  logic        cfg_clk_out,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  output logic        cfg_awvalid,
  input  logic        cfg_awready,
  output logic [11:0] cfg_awaddr,
  output logic        cfg_wvalid,
  input  logic        cfg_wready,
  output logic [31:0] cfg_wdata,
  output logic [3:0]  cfg_wstrb,
  input  logic        cfg_bvalid,
  output logic        cfg_bready,
  input  logic [1:0]  cfg_bresp,
  output logic        cfg_arvalid,
  input  logic        cfg_arready,
  output logic [11:0] cfg_araddr,
  input  logic        cfg_rvalid,
  output logic        cfg_rready,
  input  logic [31:0] cfg_rdata,
  input  logic [1:0]  cfg_rresp
);

  import vct_tb_pkg::*;

  // ------------------------------------------------------------------
  // State of the two channels
  // ------------------------------------------------------------------

  bit           busy        = 1'b0;
  axi_request_t request;
  axi_result_t  result;
  bit           write_open  = 1'b0;
  bit           read_open   = 1'b0;
  bit           address_done = 1'b0;
  bit           data_done    = 1'b0;
  int           write_wait   = 0;
  int           response_wait = 0;
  int           read_wait    = 0;

  // handshakes seen before the next rising edge
  bit           aw_fire = 1'b0;
  bit           w_fire  = 1'b0;
  bit           b_fire  = 1'b0;
  bit           ar_fire = 1'b0;
  bit           r_fire  = 1'b0;
  bit [1:0]     b_code  = '0;
  bit [1:0]     r_code  = '0;
  bit [31:0]    r_word  = '0;

  initial begin
    cfg_awvalid = 1'b0;
    cfg_awaddr  = '0;
    cfg_wvalid  = 1'b0;
    cfg_wdata   = '0;
    cfg_wstrb   = '0;
    cfg_bready  = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_araddr  = '0;
    cfg_rready  = 1'b0;
  end

  function automatic bit in_reset();
    return !rst_core_n || !rst_cfg_n;
  endfunction

  always @(negedge cfg_clk_out) begin
    if (checks_enable && !in_reset() &&
        $isunknown({cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid}))
      fail("an AXI4-Lite valid or ready is unknown");
    aw_fire = cfg_awvalid && cfg_awready === 1'b1;
    w_fire  = cfg_wvalid && cfg_wready === 1'b1;
    b_fire  = cfg_bready && cfg_bvalid === 1'b1;
    ar_fire = cfg_arvalid && cfg_arready === 1'b1;
    r_fire  = cfg_rready && cfg_rvalid === 1'b1;
    b_code  = cfg_bresp;
    r_code  = cfg_rresp;
    r_word  = cfg_rdata;
    if (!in_reset() && cfg_bvalid === 1'b1 && !(write_open && address_done && data_done))
      fail("cfg_bvalid without a write in progress");
    if (!in_reset() && cfg_rvalid === 1'b1 && !(read_open && !cfg_arvalid))
      fail("cfg_rvalid without a read in progress");
  end

  // Both resets take the interface down, so a transfer in progress is
  // abandoned and reported as aborted.
  always @(negedge rst_core_n or negedge rst_cfg_n) begin
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_bready  = 1'b0;
    cfg_rready  = 1'b0;
    aw_fire     = 1'b0;
    w_fire      = 1'b0;
    b_fire      = 1'b0;
    ar_fire     = 1'b0;
    r_fire      = 1'b0;
    if (busy) begin
      result.aborted = 1'b1;
      axi_results.push_back(result);
    end
    busy       = 1'b0;
    write_open = 1'b0;
    read_open  = 1'b0;
  end

  always @(posedge cfg_clk_out) begin
    cfg_cycle++;
    #0.1;
    if (!in_reset()) begin

      // handshakes at this edge
      if (aw_fire) begin
        cfg_awvalid  = 1'b0;
        address_done = 1'b1;
        if (data_done)
          result.write_cycle = cfg_cycle;
      end
      if (w_fire) begin
        cfg_wvalid = 1'b0;
        data_done  = 1'b1;
        if (address_done)
          result.write_cycle = cfg_cycle;
      end
      if (b_fire) begin
        cfg_bready            = 1'b0;
        result.write_response = b_code;
        write_open            = 1'b0;
      end
      if (ar_fire) begin
        cfg_arvalid       = 1'b0;
        result.read_cycle = cfg_cycle;
      end
      if (r_fire) begin
        cfg_rready           = 1'b0;
        result.read_response = r_code;
        result.read_data     = r_word;
        read_open            = 1'b0;
      end
      aw_fire = 1'b0;
      w_fire  = 1'b0;
      b_fire  = 1'b0;
      ar_fire = 1'b0;
      r_fire  = 1'b0;

      if (busy && !write_open && !read_open) begin
        axi_results.push_back(result);
        busy = 1'b0;
      end

      // next transfer
      if (!busy && axi_requests.size() > 0) begin
        request      = axi_requests.pop_front();
        result        = '{default: '0};
        result.number = request.number;
        busy          = 1'b1;
        write_open   = request.write;
        read_open    = !request.write || request.with_read;
        address_done = 1'b0;
        data_done    = 1'b0;
        write_wait   = request.delay;
        response_wait = random_range(0, 2);
        read_wait    = random_range(0, 2);
        if (request.write) begin
          cfg_awaddr = request.address;
          cfg_wdata  = request.data;
          cfg_wstrb  = request.strobe;
          cfg_awvalid = request.order != 1;
          cfg_wvalid  = request.order != 0;
        end
        if (read_open) begin
          cfg_araddr  = request.write ? request.read_address : request.address;
          cfg_arvalid = 1'b1;
        end
      end else if (busy) begin
        if (write_open && !address_done && !cfg_awvalid) begin
          if (data_done || write_wait <= 0)
            cfg_awvalid = 1'b1;
          write_wait--;
        end
        if (write_open && !data_done && !cfg_wvalid) begin
          if (address_done || write_wait <= 0)
            cfg_wvalid = 1'b1;
          write_wait--;
        end
        if (write_open && address_done && data_done && !cfg_bready) begin
          if (response_wait <= 0)
            cfg_bready = 1'b1;
          response_wait--;
        end
        if (read_open && !cfg_arvalid && !cfg_rready) begin
          if (read_wait <= 0)
            cfg_rready = 1'b1;
          read_wait--;
        end
      end
    end
  end

endmodule
