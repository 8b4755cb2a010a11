// ------------------------------------------------------------------
// vct_rx_align.sv
// Receive framing, flit alignment and header decode
// ------------------------------------------------------------------

module vct_rx_align
  import vct_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 rx_reset,

  // restart
  input  logic                 restart_sent,
  input  logic [7:0]           restart_number,

  // elastic buffers
  input  logic [3:0]           word_valid,
  input  logic [3:0][65:0]     word,
  output logic [3:0]           word_pop,

  // credit state
  input  logic                 queue_full,
  input  logic                 vb_available,
  input  logic [5:0]           vb_free_line,

  // victim buffer
  output logic                 vb_allocate,
  output logic                 vb_cancel,
  output logic [5:0]           vb_cancel_line,
  output logic                 vb_write_first,
  output logic                 vb_write_second,
  output logic [5:0]           vb_write_line,
  output logic [255:0]         vb_write_data,

  // request queue
  output logic                 push,
  output request_t             push_request,

  // status
  output logic                 link_running,
  output logic                 last_valid,
  output logic [15:0]          last_rtag,
  output logic [2:0]           link_errors
);

  // ------------------------------------------------------------------
  // Expected start word
  // ------------------------------------------------------------------

  // Registered copies of the response side's restart state, so the start
  // compare stays local to the elastic buffers. The extra cycle is harmless,
  // since a RESTART needs two more cycles to reach the ports.
  logic       start_open;
  logic [7:0] start_number;

  always_ff @(posedge clk) begin
    if (rx_reset) begin
      start_open <= 1'b0;
    end else begin
      start_open <= restart_sent;
    end
  end

  always_ff @(posedge clk) begin
    start_number <= restart_number;
  end

  // ------------------------------------------------------------------
  // Group framing (C0)
  // ------------------------------------------------------------------

  logic [3:0] running;
  logic [3:0] head_data;
  logic [3:0] head_start;
  logic [3:0] start_match;
  logic [3:0] start_taken;
  logic [3:0] pop_alone;
  logic [3:0] reserved_error;
  logic [3:0] start_error;
  logic       flit_ready;

  for (genvar g = 0; g < 4; g++) begin : g_group
    assign head_data[g]   = word_valid[g] & (word[g][65:64] == CODE_DATA);
    assign head_start[g]  = word_valid[g] & (word[g][65:64] == CODE_START);
    assign start_match[g] = word[g][7:0] == start_number;
  end

  // A waiting group drops every word without counting it, and takes only
  // the start word that answers the last RESTART sent. A running group
  // drops a start or reserved word on its own, so the other groups keep
  // their alignment, and counts it.
  assign flit_ready  = (&running) & (&head_data);
  assign pop_alone   = word_valid & ~(running & head_data);
  assign word_pop    = rx_reset ? 4'b0000 : (pop_alone | {4{flit_ready}});
  assign start_taken = word_pop & ~running & head_start & start_match & {4{start_open}};

  assign reserved_error = word_pop & running & ~head_data & ~head_start;
  assign start_error    = word_pop & running & head_start;

  always_ff @(posedge clk) begin
    if (rx_reset) begin
      running <= 4'b0000;
    end else begin
      running <= running | start_taken;
    end
  end

  assign link_running = &running;

  // ------------------------------------------------------------------
  // Flit register
  // ------------------------------------------------------------------

  logic         flit_valid;
  logic [255:0] flit;

  always_ff @(posedge clk) begin
    if (rx_reset) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= flit_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (flit_ready) begin
      flit <= {word[3][63:0], word[2][63:0], word[1][63:0], word[0][63:0]};
    end
  end

  // ------------------------------------------------------------------
  // Header decode and credit check (C1)
  // ------------------------------------------------------------------

  logic     expect_first;
  logic     expect_second;
  logic     keep;
  request_t held;
  request_t lookup_request;
  logic     flit_live;
  logic     header;
  logic     lookup_accept;
  logic     insert_accept;
  logic     decode_error;
  logic     first_flit;
  logic     second_flit;

  assign flit_live     = flit_valid & ~rx_reset;
  assign header        = flit_live & ~expect_first & ~expect_second;
  assign first_flit    = flit_live & expect_first;
  assign second_flit   = flit_live & expect_second;

  assign lookup_accept = header & (flit[3:0] == KIND_LOOKUP) & ~queue_full;
  assign insert_accept = header & (flit[3:0] == KIND_INSERT) & ~queue_full & vb_available;
  assign decode_error  = header & ~lookup_accept & ~insert_accept;

  assign lookup_request.insert  = 1'b0;
  assign lookup_request.rtag    = flit[19:4];
  assign lookup_request.tag     = flit[55:32];
  assign lookup_request.set     = flit[31:22];
  assign lookup_request.line    = flit[21:20];
  assign lookup_request.dirty   = 1'b0;
  assign lookup_request.vb_line = 6'd0;

  // framing of the two data flits of an insert
  always_ff @(posedge clk) begin
    if (rx_reset) begin
      expect_first  <= 1'b0;
      expect_second <= 1'b0;
      keep          <= 1'b0;
    end else begin
      if (header && flit[3:0] == KIND_INSERT) begin
        expect_first <= 1'b1;
        keep         <= insert_accept;
      end else if (first_flit) begin
        expect_first  <= 1'b0;
        expect_second <= 1'b1;
      end else if (second_flit) begin
        expect_second <= 1'b0;
        keep          <= 1'b0;
      end
    end
  end

  // insert header waiting for its data
  always_ff @(posedge clk) begin
    if (insert_accept) begin
      held.insert  <= 1'b1;
      held.rtag    <= flit[19:4];
      held.tag     <= flit[55:32];
      held.set     <= flit[31:22];
      held.line    <= flit[21:20];
      held.dirty   <= flit[56];
      held.vb_line <= vb_free_line;
    end
  end

  // ------------------------------------------------------------------
  // Victim buffer and queue
  // ------------------------------------------------------------------

  assign vb_allocate     = insert_accept;
  assign vb_write_first  = first_flit & keep;
  assign vb_write_second = second_flit & keep;
  assign vb_write_line   = held.vb_line;
  assign vb_write_data   = flit;

  // The receive reset frees the line of an insert cut off before its data.
  assign vb_cancel       = rx_reset & keep & (expect_first | expect_second);
  assign vb_cancel_line  = held.vb_line;

  assign push            = lookup_accept | (second_flit & keep);
  assign push_request    = lookup_accept ? lookup_request : held;

  // ------------------------------------------------------------------
  // Last accepted request
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      last_valid <= 1'b0;
      last_rtag  <= 16'd0;
    end else if (push) begin
      last_valid <= 1'b1;
      last_rtag  <= push_request.rtag;
    end
  end

  // ------------------------------------------------------------------
  // Link errors
  // ------------------------------------------------------------------

  logic [2:0] error_count;

  always_comb begin
    error_count = {2'b00, decode_error};
    for (int g = 0; g < 4; g++) begin
      error_count = error_count + {2'b00, reserved_error[g]} + {2'b00, start_error[g]};
    end
  end

  always_ff @(posedge clk) begin
    if (rx_reset) begin
      link_errors <= 3'd0;
    end else begin
      link_errors <= error_count;
    end
  end

endmodule
