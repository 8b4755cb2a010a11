// ------------------------------------------------------------------
// vct_tag_pipe.sv
// Tag pipeline from issue to row write
// ------------------------------------------------------------------

module vct_tag_pipe
  import vct_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  // request queue
  input  logic             head_valid,
  input  request_t         head,
  input  logic [9:0]       second_set,
  input  logic [1:0]       second_line,
  input  logic [4:0]       queue_count,
  input  logic [9:0]       push_set,
  input  logic [1:0]       push_line,
  output logic             pop,

  // control and status
  input  logic             issue_enable,
  output logic             init_done,

  // pseudo-LRU store
  output logic             plru_read_enable,
  output logic [9:0]       plru_read_set,
  input  logic [6:0]       plru_read_bits,
  output logic             plru_write_enable,
  output logic [9:0]       plru_write_set,
  output logic [6:0]       plru_write_bits,
  output logic             plru_clear_enable,
  output logic [6:0]       plru_clear_word,

  // pending-miss table
  output logic [9:0]       stay_set,
  output logic [1:0]       stay_line,
  output logic [9:0]       advance_set,
  output logic [1:0]       advance_line,
  input  logic             stay_match,
  input  logic             advance_match,
  output logic             allocate,
  output logic [9:0]       allocate_set,
  output logic [3:0]       allocate_mask,
  output logic [3:0]       allocate_reads,
  output logic             allocate_write,
  output payload_t         allocate_payload,
  input  logic [1:0]       pmt_freed,

  // responses
  output logic             token_push,
  output token_t           token,
  input  logic             token_sent,

  // events
  output logic             event_lookup,
  output logic             event_lookup_hit,
  output logic             event_insert,
  output logic             event_eviction,
  output logic             event_stall
);

  // ------------------------------------------------------------------
  // Initialization sweep
  // ------------------------------------------------------------------

  logic [7:0] init_row;
  logic       init_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_row  <= 8'd0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_row  <= init_row + 8'd1;
      init_done <= (init_row == 8'hff);
    end
  end

  assign init_active       = ~init_done;
  assign plru_clear_enable = init_active & ~init_row[7];
  assign plru_clear_word   = init_row[6:0];

  // ------------------------------------------------------------------
  // Stage registers
  // ------------------------------------------------------------------

  logic              t1_valid;
  request_t          t1;
  logic              t2_valid;
  request_t          t2;
  logic [7:0]        t2_equal;
  logic [255:0]      t2_row;
  logic [6:0]        t2_plru;
  logic [7:0]        t2_any_valid;
  logic [2:0]        t2_victim;

  logic [3:0][255:0] bank_data;
  logic [3:0][7:0]   bank_equal;
  logic              issue;

  // ------------------------------------------------------------------
  // T2 decide
  // ------------------------------------------------------------------

  logic [7:0]       any_valid;
  logic [7:0]       sector_hit;
  logic [7:0]       line_hit;
  logic             hit;
  logic             sector_hit_any;
  logic [2:0]       hit_way;
  logic [2:0]       sector_way;
  logic [2:0]       victim_way;
  logic [2:0]       way;
  logic [3:0]       line_bit;
  logic             writes;
  logic [3:0]       old_valid;
  logic [3:0]       old_dirty;
  logic [7:0]       way_select;
  logic [255:0]     new_row;
  logic [3:0]       evicted_dirty;
  logic             eviction;
  logic             line_dirty;

  assign any_valid = t2_any_valid;

  // hit detect from the T1 compares
  assign sector_hit = t2_equal & any_valid;
  assign line_bit   = 4'b0001 << t2.line;

  for (genvar w = 0; w < 8; w++) begin : g_line_hit
    logic [3:0] valid;

    assign valid       = t2_row[32*w+24 +: 4];
    assign line_hit[w] = sector_hit[w] & valid[t2.line];
  end

  assign hit            = |line_hit;
  assign sector_hit_any = |sector_hit;
  assign writes         = t2_valid & (t2.insert | hit);

  // way choice
  assign hit_way    = lowest_of_eight(line_hit);
  assign sector_way = lowest_of_eight(sector_hit);

  assign victim_way = t2_victim;

  always_comb begin
    if (!t2.insert) begin
      way = hit_way;
    end else if (sector_hit_any) begin
      way = sector_way;
    end else begin
      way = victim_way;
    end
  end

  // New set row. Every way's new entry is formed beside it and picked by
  // a one-hot way, so the write data does not wait for an encoded way.
  assign old_valid  = t2_row[32*way+24 +: 4];
  assign old_dirty  = t2_row[32*way+28 +: 4];
  assign line_dirty = |(old_dirty & old_valid & line_bit);

  always_comb begin
    if (!t2.insert) begin
      way_select = line_hit;
    end else if (sector_hit_any) begin
      way_select = sector_hit;
    end else begin
      way_select = 8'b0000_0001 << victim_way;
    end
  end

  for (genvar w = 0; w < 8; w++) begin : g_new_entry
    logic [23:0] tag;
    logic [3:0]  valid;
    logic [3:0]  dirty;
    logic        merged;
    logic [31:0] new_entry;

    assign tag    = t2_row[32*w +: 24];
    assign valid  = t2_row[32*w+24 +: 4];
    assign dirty  = t2_row[32*w+28 +: 4];
    assign merged = t2.dirty | (|(dirty & valid & line_bit));

    always_comb begin
      if (!t2.insert) begin
        new_entry = {dirty & ~line_bit, valid & ~line_bit, tag};
      end else if (sector_hit_any) begin
        new_entry = {(dirty & ~line_bit) | (line_bit & {4{merged}}), valid | line_bit, tag};
      end else begin
        new_entry = {line_bit & {4{t2.dirty}}, line_bit, t2.tag};
      end
    end

    assign new_row[32*w +: 32] = way_select[w] ? new_entry : t2_row[32*w +: 32];
  end

  // eviction
  assign evicted_dirty = (t2.insert && !sector_hit_any) ?
                         (t2_row[32*victim_way+24 +: 4] & t2_row[32*victim_way+28 +: 4]) : 4'b0000;
  assign eviction      = t2_valid & t2.insert & ~sector_hit_any & any_valid[victim_way];

  // ------------------------------------------------------------------
  // T2 results
  // ------------------------------------------------------------------

  assign plru_write_enable = writes;
  assign plru_write_set    = t2.set;
  assign plru_write_bits   = plru_touch(t2_plru, way);

  assign allocate          = writes;
  assign allocate_set      = t2.set;
  assign allocate_mask     = line_bit | evicted_dirty;
  assign allocate_reads    = t2.insert ? evicted_dirty : line_bit;
  assign allocate_write    = t2.insert;

  assign allocate_payload.insert        = t2.insert;
  assign allocate_payload.evicted_dirty = evicted_dirty;
  assign allocate_payload.vb_line       = t2.vb_line;
  assign allocate_payload.dirty         = line_dirty;
  assign allocate_payload.way           = way;
  assign allocate_payload.line          = t2.line;
  assign allocate_payload.tag           = t2.insert ? t2_row[32*victim_way +: 24] : t2.tag;
  assign allocate_payload.rtag          = t2.rtag;

  assign token_push    = t2_valid & ~t2.insert & ~hit;
  assign token.rtag    = t2.rtag;
  assign token.address = {t2.tag, t2.set, t2.line};

  // ------------------------------------------------------------------
  // Stage W, new entry and returned reservations
  // ------------------------------------------------------------------

  logic       w_valid;
  logic [9:0] w_set;
  logic [3:0] w_mask;
  logic       return_entry;
  logic       return_token;

  always_ff @(posedge clk) begin
    if (reset) begin
      w_valid      <= 1'b0;
      return_entry <= 1'b0;
      return_token <= 1'b0;
    end else begin
      w_valid      <= allocate;
      return_entry <= token_push;
      return_token <= t2_valid & ~t2.insert & hit;
    end
  end

  always_ff @(posedge clk) begin
    w_set  <= allocate_set;
    w_mask <= allocate_mask;
  end

  // ------------------------------------------------------------------
  // T1 read and compare
  // ------------------------------------------------------------------

  // Each bank's eight compares sit beside it, so only hit vectors leave
  // the bank channels. Their bank select is driven from the T1 register.
  for (genvar b = 0; b < 4; b++) begin : g_compare
    for (genvar w = 0; w < 8; w++) begin : g_way
      assign bank_equal[b][w] = (bank_data[b][32*w +: 24] == t1.tag);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      t2_valid <= 1'b0;
    end else begin
      t2_valid <= t1_valid;
    end
  end

  // The victim and the compare bank are chosen in T1, which takes them off
  // the path from T2 to the tag write data.
  logic [255:0] row;
  logic [7:0]   row_any_valid;
  logic [2:0]   row_victim;

  assign row = bank_data[t1.set[1:0]];

  for (genvar w = 0; w < 8; w++) begin : g_any_valid
    assign row_any_valid[w] = |row[32*w+24 +: 4];
  end

  assign row_victim = (&row_any_valid) ? plru_victim(plru_read_bits) : lowest_of_eight(~row_any_valid);

  always_ff @(posedge clk) begin
    if (t1_valid) begin
      t2           <= t1;
      t2_equal     <= bank_equal[t1.set[1:0]];
      t2_row       <= row;
      t2_plru      <= plru_read_bits;
      t2_any_valid <= row_any_valid;
      t2_victim    <= row_victim;
    end
  end

  // ------------------------------------------------------------------
  // T0 issue
  // ------------------------------------------------------------------

  logic       same_set_stall;
  logic       line_block;
  logic       w_block;
  logic       port_busy;
  logic       reserve_ok;
  logic [6:0] free_entries;
  logic [3:0] free_tokens;

  // The request in T2 writes its row in this cycle's port slot, so no read
  // may be issued beside it.
  assign port_busy  = writes;

  assign w_block    = w_valid & (w_set == head.set) & w_mask[head.line];

  assign reserve_ok = (free_entries != 7'd0) & (head.insert | (free_tokens != 4'd0));

  assign issue = head_valid & init_done & issue_enable & ~same_set_stall & ~line_block &
                 ~w_block & reserve_ok & ~port_busy;
  assign pop   = issue;

  always_ff @(posedge clk) begin
    if (reset) begin
      t1_valid <= 1'b0;
    end else begin
      t1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      t1 <= head;
    end
  end

  // next head compares, selected by this cycle's issue
  assign stay_set     = head_valid ? head.set : push_set;
  assign stay_line    = head_valid ? head.line : push_line;
  assign advance_set  = (queue_count >= 5'd2) ? second_set : push_set;
  assign advance_line = (queue_count >= 5'd2) ? second_line : push_line;

  always_ff @(posedge clk) begin
    if (reset) begin
      same_set_stall <= 1'b0;
      line_block     <= 1'b0;
    end else if (issue) begin
      same_set_stall <= (advance_set == head.set) | (t1_valid & (advance_set == t1.set));
      line_block     <= advance_match;
    end else begin
      same_set_stall <= t1_valid & (stay_set == t1.set);
      line_block     <= stay_match;
    end
  end

  // reservations, returned one cycle after T2
  always_ff @(posedge clk) begin
    if (reset) begin
      free_entries <= 7'(PMT_ENTRIES);
      free_tokens  <= 4'(MISS_TOKENS);
    end else begin
      free_entries <= free_entries - {6'd0, issue} + {6'd0, return_entry} + {5'd0, pmt_freed};
      free_tokens  <= free_tokens - {3'd0, issue & ~head.insert} + {3'd0, return_token} + {3'd0, token_sent};
    end
  end

  // ------------------------------------------------------------------
  // Tag banks
  // ------------------------------------------------------------------

  logic [7:0] bank_address;

  always_comb begin
    if (init_active) begin
      bank_address = init_row;
    end else if (port_busy) begin
      bank_address = t2.set[9:2];
    end else begin
      bank_address = head.set[9:2];
    end
  end

  logic [3:0]   bank_write;
  logic [3:0]   bank_enable;
  logic [255:0] bank_write_data;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b]  = init_active | (port_busy & (t2.set[1:0] == 2'(b)));
      bank_enable[b] = bank_write[b] | (issue & (head.set[1:0] == 2'(b)));
    end
  end

  assign bank_write_data = init_active ? 256'd0 : new_row;

  vct_sram_tag u_tag_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address),
    .write_data (bank_write_data),
    .read_data  (bank_data[0])
  );

  vct_sram_tag u_tag_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address),
    .write_data (bank_write_data),
    .read_data  (bank_data[1])
  );

  vct_sram_tag u_tag_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address),
    .write_data (bank_write_data),
    .read_data  (bank_data[2])
  );

  vct_sram_tag u_tag_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address),
    .write_data (bank_write_data),
    .read_data  (bank_data[3])
  );

  assign plru_read_enable = issue;
  assign plru_read_set    = head.set;

  // ------------------------------------------------------------------
  // Events
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      event_lookup     <= 1'b0;
      event_insert     <= 1'b0;
      event_lookup_hit <= 1'b0;
      event_eviction   <= 1'b0;
      event_stall      <= 1'b0;
    end else begin
      event_lookup     <= issue & ~head.insert;
      event_insert     <= issue & head.insert;
      event_lookup_hit <= t2_valid & ~t2.insert & hit;
      event_eviction   <= eviction;
      event_stall      <= head_valid & same_set_stall;
    end
  end

endmodule
