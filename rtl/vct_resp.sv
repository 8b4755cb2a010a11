// ------------------------------------------------------------------
// vct_resp.sv
// Response select, line slots and credits
// ------------------------------------------------------------------

module vct_resp
  import vct_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         rx_reset,

  // miss tokens
  input  logic         token_push,
  input  token_t       token,
  output logic         token_sent,

  // line slots
  input  logic         slot_allocate,
  input  slot_header_t slot_header,
  output logic         slot_available,
  input  logic         read_valid,
  input  logic [9:0]   read_id,
  input  logic [255:0] read_data,
  output logic         line_done,
  output logic [6:0]   line_done_entry,
  output logic [1:0]   line_done_line,

  // credits and restart
  input  logic         link_running,
  input  logic [4:0]   queue_count,
  input  logic [6:0]   vb_free_count,
  input  logic         queue_return,
  input  logic         vb_return,
  input  logic         init_done,
  input  logic         last_valid,
  input  logic [15:0]  last_rtag,
  output logic         restart_sent,
  output logic [7:0]   restart_number,

  // transmit
  output logic         tx_valid,
  output logic [255:0] tx_flit,

  // events
  output logic         event_tx_flit,
  output logic         event_writeback
);

  // ------------------------------------------------------------------
  // Miss tokens
  // ------------------------------------------------------------------

  token_t     tokens [MISS_TOKENS];
  logic [2:0] token_write;
  logic [2:0] token_read;
  logic [3:0] token_count;
  logic       token_store;
  logic       token_ready;
  token_t     token_next;

  // A token from T2 is selected in its own cycle when none is waiting,
  // which keeps the miss path at seven cycles.
  assign token_ready = (token_count != 4'd0) | token_push;
  assign token_next  = (token_count != 4'd0) ? tokens[token_read] : token;
  assign token_store = token_push & ~(token_sent & (token_count == 4'd0));

  always_ff @(posedge clk) begin
    if (token_store) begin
      tokens[token_write] <= token;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      token_write <= 3'd0;
      token_read  <= 3'd0;
      token_count <= 4'd0;
    end else begin
      token_write <= token_write + {2'd0, token_store};
      token_read  <= token_read + {2'd0, token_sent & (token_count != 4'd0)};
      token_count <= token_count + {3'd0, token_store} - {3'd0, token_sent & (token_count != 4'd0)};
    end
  end

  // ------------------------------------------------------------------
  // Line slots
  // ------------------------------------------------------------------

  logic [LINE_SLOTS-1:0]      slot_valid;
  logic [LINE_SLOTS-1:0]      have_first;
  logic [LINE_SLOTS-1:0]      have_second;
  logic [LINE_SLOTS-1:0]      complete;
  logic [LINE_SLOTS-1:0]      older [LINE_SLOTS];
  logic [LINE_SLOTS-1:0]      waits_for [LINE_SLOTS];
  logic [LINE_SLOTS-1:0]      eligible;
  line_header_t               headers [LINE_SLOTS];
  logic [8:0]                 slot_id [LINE_SLOTS];
  line_header_t               oldest_header;
  logic [8:0]                 current_id;
  logic [255:0]               data_first [LINE_SLOTS];
  logic [255:0]               data_second [LINE_SLOTS];
  logic [SLOT_BITS-1:0]       free_slot;
  logic [LINE_SLOTS-1:0]      read_match;
  logic [SLOT_BITS-1:0]       oldest;
  logic                       any_complete;
  logic                       select_line;
  logic                       last_flit;
  logic [SLOT_BITS-1:0]       current;

  assign free_slot = lowest_of_eight(~slot_valid);

  assign slot_available = ~(&slot_valid);
  assign complete       = slot_valid & have_first & have_second;

  // The WRITEBACKs of one insert leave in increasing line order, which is
  // the order of their slots, so a slot waits for the lower lines of its entry.
  always_comb begin
    for (int s = 0; s < LINE_SLOTS; s++) begin
      eligible[s] = complete[s] & ~|waits_for[s];
    end
  end

  assign any_complete = |eligible;

  always_comb begin
    for (int s = 0; s < LINE_SLOTS; s++) begin
      read_match[s] = slot_valid[s] & (slot_id[s] == read_id[9:1]);
    end
  end

  // oldest eligible slot, exactly one is not blocked by an older one
  logic [LINE_SLOTS-1:0] eldest;

  always_comb begin
    for (int s = 0; s < LINE_SLOTS; s++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < LINE_SLOTS; j++) begin
        blocked = blocked | (eligible[j] & older[j][s]);
      end
      eldest[s] = eligible[s] & ~blocked;
    end
  end

  assign oldest         = lowest_of_eight(eldest);
  assign oldest_header  = headers[oldest];
  assign current_id     = slot_id[current];

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid  <= '0;
      have_first  <= '0;
      have_second <= '0;
    end else begin
      for (int s = 0; s < LINE_SLOTS; s++) begin
        if (slot_allocate && free_slot == SLOT_BITS'(s)) begin
          slot_valid[s]  <= 1'b1;
          have_first[s]  <= 1'b0;
          have_second[s] <= 1'b0;
        end else begin
          if (last_flit && current == SLOT_BITS'(s)) begin
            slot_valid[s] <= 1'b0;
          end
          // a slot leaves the choice once its header is selected
          if (select_line && oldest == SLOT_BITS'(s)) begin
            have_first[s]  <= 1'b0;
            have_second[s] <= 1'b0;
          end else if (read_valid && read_match[s]) begin
            have_first[s]  <= have_first[s] | ~read_id[0];
            have_second[s] <= have_second[s] | read_id[0];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < LINE_SLOTS; s++) begin
      if (slot_allocate && free_slot == SLOT_BITS'(s)) begin
        headers[s] <= slot_header.header;
        slot_id[s] <= {slot_header.entry, slot_header.line};
        older[s]   <= '0;
      end else if (slot_allocate) begin
        older[s][free_slot] <= slot_valid[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < LINE_SLOTS; s++) begin
      for (int j = 0; j < LINE_SLOTS; j++) begin
        logic leaving;
        leaving = last_flit & (current == SLOT_BITS'(j));
        if (slot_allocate && free_slot == SLOT_BITS'(s)) begin
          waits_for[s][j] <= slot_valid[j] & ~leaving & (slot_id[j][8:2] == slot_header.entry);
        end else if (leaving) begin
          waits_for[s][j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < LINE_SLOTS; s++) begin
      if (read_valid && read_match[s] && !read_id[0]) begin
        data_first[s] <= read_data;
      end
      if (read_valid && read_match[s] && read_id[0]) begin
        data_second[s] <= read_data;
      end
    end
  end

  // ------------------------------------------------------------------
  // Restart and credits
  // ------------------------------------------------------------------

  logic       restart_pending;
  logic       running_before;
  logic [4:0] queue_credits;
  logic [6:0] vb_credits;
  logic       carry_credits;
  logic       select_restart;
  logic       select_token;
  logic       select_credit;

  always_ff @(posedge clk) begin
    if (reset || rx_reset) begin
      restart_pending <= 1'b1;
    end else if (select_restart) begin
      restart_pending <= 1'b0;
    end
  end

  // Number of the last RESTART sent. A receive reset leaves it alone, so a
  // start word that answers a RESTART sent before it carries an old number.
  always_ff @(posedge clk) begin
    if (reset) begin
      restart_number <= 8'd0;
    end else if (select_restart) begin
      restart_number <= restart_number + 8'd1;
    end
  end

  assign restart_sent = ~restart_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      running_before <= 1'b0;
    end else begin
      running_before <= link_running;
    end
  end

  // No credit leaves before the link runs. When it starts, every free place
  // and line is advertised, and returns are counted from then on.
  always_ff @(posedge clk) begin
    if (reset || !link_running) begin
      queue_credits <= 5'd0;
      vb_credits    <= 7'd0;
    end else if (!running_before) begin
      queue_credits <= 5'(QUEUE_PLACES) - queue_count + {4'd0, queue_return};
      vb_credits    <= vb_free_count + {6'd0, vb_return};
    end else begin
      queue_credits <= (carry_credits ? 5'd0 : queue_credits) + {4'd0, queue_return};
      vb_credits    <= (carry_credits ? 7'd0 : vb_credits) + {6'd0, vb_return};
    end
  end

  // ------------------------------------------------------------------
  // Transmit select
  // ------------------------------------------------------------------

  logic         send_first;
  logic         send_second;
  logic         idle_slot;
  logic [255:0] header;

  assign idle_slot      = ~send_first & ~send_second;
  assign select_restart = idle_slot & restart_pending & init_done & ~rx_reset;
  assign select_token   = idle_slot & ~select_restart & token_ready;
  assign select_line    = idle_slot & ~select_restart & ~select_token & any_complete;
  assign select_credit  = idle_slot & ~select_restart & ~select_token & ~select_line &
                          ((queue_credits != 5'd0) | (vb_credits != 7'd0));
  assign carry_credits  = select_token | select_line | select_credit;
  assign last_flit      = send_second;

  always_ff @(posedge clk) begin
    if (reset) begin
      send_first  <= 1'b0;
      send_second <= 1'b0;
    end else begin
      send_first  <= select_line;
      send_second <= send_first;
    end
  end

  always_ff @(posedge clk) begin
    if (select_line) begin
      current <= oldest;
    end
  end

  always_comb begin
    header = 256'd0;
    if (select_restart) begin
      header[3:0]   = KIND_RESTART;
      header[19:4]  = last_rtag;
      header[56]    = last_valid;
      header[83:76] = restart_number + 8'd1;
    end else if (select_token) begin
      header[3:0]   = KIND_MISS;
      header[19:4]  = token_next.rtag;
      header[55:20] = token_next.address;
    end else if (select_line) begin
      header[3:0]   = oldest_header.writeback ? KIND_WRITEBACK : KIND_LINE;
      header[19:4]  = oldest_header.rtag;
      header[55:20] = oldest_header.address;
      header[56]    = oldest_header.dirty;
    end else begin
      header[3:0]   = KIND_CREDIT;
    end
    if (carry_credits) begin
      header[68:64] = queue_credits;
      header[75:69] = vb_credits;
    end
  end

  // The flit leaves from a register, because each transmit group takes its
  // low word on a falling edge, half a cycle after the word is given.
  logic flit_select;

  assign flit_select = send_first | send_second | select_restart | carry_credits;

  always_ff @(posedge clk) begin
    if (send_first) begin
      tx_flit <= data_first[current];
    end else if (send_second) begin
      tx_flit <= data_second[current];
    end else if (flit_select) begin
      tx_flit <= header;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= flit_select;
    end
  end

  assign token_sent      = select_token;
  assign event_tx_flit   = tx_valid;

  // ------------------------------------------------------------------
  // Completion and events
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      line_done       <= 1'b0;
      event_writeback <= 1'b0;
    end else begin
      line_done       <= last_flit;
      event_writeback <= select_line & oldest_header.writeback;
    end
  end

  always_ff @(posedge clk) begin
    if (last_flit) begin
      line_done_entry <= current_id[8:2];
      line_done_line  <= current_id[1:0];
    end
  end

endmodule
