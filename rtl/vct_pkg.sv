// ------------------------------------------------------------------
// vct_pkg.sv
// Shared sizes, header fields and request records
// ------------------------------------------------------------------

package vct_pkg;

  // ------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------

  // The first synthesis may move PMT_ENTRIES within 32 to 96. The entry
  // field of the data-bank ID stays 7 bits wide for every value.
  localparam int PMT_ENTRIES     = 64;
  localparam int QUEUE_PLACES    = 16;
  localparam int VB_LINES        = 64;
  localparam int LINE_SLOTS      = 8;
  localparam int MISS_TOKENS     = 8;

  localparam int SLOT_BITS       = 3;

  // ------------------------------------------------------------------
  // Message kinds
  // ------------------------------------------------------------------

  localparam logic [3:0] KIND_LOOKUP    = 4'h1;
  localparam logic [3:0] KIND_INSERT    = 4'h2;
  localparam logic [3:0] KIND_LINE      = 4'h1;
  localparam logic [3:0] KIND_MISS      = 4'h3;
  localparam logic [3:0] KIND_WRITEBACK = 4'h4;
  localparam logic [3:0] KIND_CREDIT    = 4'h5;
  localparam logic [3:0] KIND_RESTART   = 4'h6;

  // ------------------------------------------------------------------
  // Valid lane codes {rise, fall}
  // ------------------------------------------------------------------

  localparam logic [1:0] CODE_DATA      = 2'b11;
  localparam logic [1:0] CODE_START     = 2'b10;

  // ------------------------------------------------------------------
  // Records
  // ------------------------------------------------------------------

  // decoded request
  typedef struct packed {
    logic        insert;
    logic [15:0] rtag;
    logic [23:0] tag;
    logic [9:0]  set;
    logic [1:0]  line;
    logic        dirty;
    logic [5:0]  vb_line;
  } request_t;

  // PMT payload, tag is the evicted tag for an insert
  typedef struct packed {
    logic        insert;
    logic [3:0]  evicted_dirty;
    logic [5:0]  vb_line;
    logic        dirty;
    logic [2:0]  way;
    logic [1:0]  line;
    logic [23:0] tag;
    logic [15:0] rtag;
  } payload_t;

  // header of a LINE or WRITEBACK
  typedef struct packed {
    logic        writeback;
    logic [15:0] rtag;
    logic [35:0] address;
    logic        dirty;
  } line_header_t;

  // line slot header written by the data-bank sequencer
  typedef struct packed {
    line_header_t header;
    logic [6:0]   entry;
    logic [1:0]   line;
  } slot_header_t;

  // miss token
  typedef struct packed {
    logic [15:0] rtag;
    logic [35:0] address;
  } token_t;

  // ------------------------------------------------------------------
  // Lowest set bit
  // ------------------------------------------------------------------

  // Written as a one-hot and an OR per index bit, so synthesis builds
  // balanced trees instead of a priority chain.
  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    logic [7:0] first;
    logic [2:0] index;
    for (int i = 0; i < 8; i++) begin
      first[i] = bits[i] & ~|(bits & ((8'd1 << i) - 8'd1));
    end
    for (int k = 0; k < 3; k++) begin
      index[k] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        if (((i >> k) & 1) == 1) begin
          index[k] = index[k] | first[i];
        end
      end
    end
    return index;
  endfunction

  // sixteen groups of eight
  function automatic logic [6:0] lowest_of_128(input logic [127:0] bits);
    logic [15:0]      group_any;
    logic [15:0][2:0] group_index;
    logic             upper;
    logic [3:0]       group;
    for (int g = 0; g < 16; g++) begin
      group_any[g]   = |bits[8*g +: 8];
      group_index[g] = lowest_of_eight(bits[8*g +: 8]);
    end
    upper = ~|group_any[7:0];
    group = {upper, (lowest_of_eight(group_any[7:0]) & {3{~upper}}) | (lowest_of_eight(group_any[15:8]) & {3{upper}})};
    return {group, group_index[group]};
  endfunction

  // ------------------------------------------------------------------
  // Tree pseudo-LRU
  // ------------------------------------------------------------------

  function automatic logic [2:0] plru_victim(input logic [6:0] bits);
    logic half;
    logic pair;
    logic leaf;
    half = bits[0];
    pair = half ? bits[2] : bits[1];
    case ({half, pair})
      2'b00:   leaf = bits[3];
      2'b01:   leaf = bits[4];
      2'b10:   leaf = bits[5];
      default: leaf = bits[6];
    endcase
    return {half, pair, leaf};
  endfunction

  function automatic logic [6:0] plru_touch(input logic [6:0] bits, input logic [2:0] way);
    logic [6:0] result;
    result    = bits;
    result[0] = ~way[2];
    if (way[2]) begin
      result[2] = ~way[1];
    end else begin
      result[1] = ~way[1];
    end
    case (way[2:1])
      2'b00:   result[3] = ~way[0];
      2'b01:   result[4] = ~way[0];
      2'b10:   result[5] = ~way[0];
      default: result[6] = ~way[0];
    endcase
    return result;
  endfunction

endpackage
