// ------------------------------------------------------------------
// vct_pmt.sv
// Pending-miss table with line blocks and job order
// ------------------------------------------------------------------

module vct_pmt
  import vct_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  // line block check of the next queue head
  input  logic [9:0]       stay_set,
  input  logic [1:0]       stay_line,
  input  logic [9:0]       advance_set,
  input  logic [1:0]       advance_line,
  output logic             stay_match,
  output logic             advance_match,

  // allocation in T2
  input  logic             allocate,
  input  logic [9:0]       allocate_set,
  input  logic [3:0]       allocate_mask,
  input  logic [3:0]       allocate_reads,
  input  logic             allocate_write,
  input  payload_t         allocate_payload,
  output logic [6:0]       allocate_entry,

  // jobs to the data-bank sequencer
  input  logic             direct_ready,
  output logic             direct_valid,
  output logic             job_valid,
  output logic [6:0]       job_entry,
  output logic [9:0]       job_set,
  input  logic             job_pop,
  output payload_t         job_payload,

  // completion
  input  logic             line_done,
  input  logic [6:0]       line_done_entry,
  input  logic [1:0]       line_done_line,
  input  logic             write_done,
  input  logic [6:0]       write_done_entry,

  // counts
  output logic [1:0]       freed,
  output logic [6:0]       used
);

  localparam int ADDRESS_BITS = (PMT_ENTRIES > 64) ? 7 : 6;
  localparam int INDEX_BITS   = (PMT_ENTRIES > 64) ? 7 : ((PMT_ENTRIES > 32) ? 6 : 5);

  // ------------------------------------------------------------------
  // Entry state
  // ------------------------------------------------------------------

  logic [PMT_ENTRIES-1:0] valid;
  logic [PMT_ENTRIES-1:0] write_pending;
  logic [9:0]             entry_set  [PMT_ENTRIES];
  logic [3:0]             entry_mask [PMT_ENTRIES];
  logic [3:0]             reads_open [PMT_ENTRIES];
  logic [PMT_ENTRIES-1:0] release_now;
  logic [3:0]             done_line;

  assign done_line = 4'b0001 << line_done_line;

  assign allocate_entry = lowest_of_128({{(128 - PMT_ENTRIES){1'b0}}, ~valid});

  // An entry is released once its write is accepted and the last flit of
  // every line it read has been selected for transmission.
  always_comb begin
    for (int e = 0; e < PMT_ENTRIES; e++) begin
      logic [3:0] open_next;
      logic       write_next;
      open_next      = reads_open[e] & ~((line_done && line_done_entry == 7'(e)) ? done_line : 4'b0000);
      write_next     = write_pending[e] & ~(write_done && write_done_entry == 7'(e));
      release_now[e] = valid[e] & (open_next == 4'b0000) & ~write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      for (int e = 0; e < PMT_ENTRIES; e++) begin
        if (allocate && allocate_entry == 7'(e)) begin
          valid[e] <= 1'b1;
        end else if (release_now[e]) begin
          valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < PMT_ENTRIES; e++) begin
      if (allocate && allocate_entry == 7'(e)) begin
        entry_set[e]     <= allocate_set;
        entry_mask[e]    <= allocate_mask;
        reads_open[e]    <= allocate_reads;
        write_pending[e] <= allocate_write;
      end else begin
        if (line_done && line_done_entry == 7'(e)) begin
          reads_open[e] <= reads_open[e] & ~done_line;
        end
        if (write_done && write_done_entry == 7'(e)) begin
          write_pending[e] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Counts
  // ------------------------------------------------------------------

  logic       line_release;
  logic       write_release;
  logic [1:0] released;

  assign line_release  = line_done & release_now[line_done_entry[INDEX_BITS-1:0]];
  assign write_release = write_done & release_now[write_done_entry[INDEX_BITS-1:0]] &
                         ~(line_done & (line_done_entry == write_done_entry));
  assign released      = {1'b0, line_release} + {1'b0, write_release};

  // the issue stage and the status see released entries one cycle later
  always_ff @(posedge clk) begin
    if (reset) begin
      used  <= 7'd0;
      freed <= 2'd0;
    end else begin
      used  <= used + {6'd0, allocate} - {5'd0, freed};
      freed <= released;
    end
  end

  // ------------------------------------------------------------------
  // Line block check
  // ------------------------------------------------------------------

  always_comb begin
    stay_match    = 1'b0;
    advance_match = 1'b0;
    for (int e = 0; e < PMT_ENTRIES; e++) begin
      stay_match    = stay_match |
                      (valid[e] & (entry_set[e] == stay_set) & entry_mask[e][stay_line]);
      advance_match = advance_match |
                      (valid[e] & (entry_set[e] == advance_set) & entry_mask[e][advance_line]);
    end
  end

  // ------------------------------------------------------------------
  // Job FIFO
  // ------------------------------------------------------------------

  logic [6:0]            job_store [PMT_ENTRIES];
  logic [INDEX_BITS-1:0] write_pointer;
  logic [INDEX_BITS-1:0] read_pointer;
  logic [7:0] job_count;
  logic       job_push;

  // An allocation bypasses the FIFO and the payload read when both are idle.
  assign direct_valid = allocate & (job_count == 8'd0) & direct_ready;
  assign job_push     = allocate & ~direct_valid;
  assign job_valid    = (job_count != 8'd0);
  assign job_entry    = job_store[read_pointer];
  assign job_set      = entry_set[job_entry[INDEX_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (job_push) begin
      job_store[write_pointer] <= allocate_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      job_count     <= 8'd0;
    end else begin
      if (job_push) begin
        write_pointer <= (write_pointer == INDEX_BITS'(PMT_ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (job_pop) begin
        read_pointer <= (read_pointer == INDEX_BITS'(PMT_ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      job_count <= job_count + {7'd0, job_push} - {7'd0, job_pop};
    end
  end

  // ------------------------------------------------------------------
  // Payload register file
  // ------------------------------------------------------------------

  // the top seven bits of the word are not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  vct_rf_pmt #(
    .ENTRIES (PMT_ENTRIES)
  ) u_pmt_rf (
    .clk           (clk),
    .read_enable   (job_pop),
    .read_address  (job_entry[ADDRESS_BITS-1:0]),
    .read_data     (read_word),
    .write_enable  (allocate),
    .write_address (allocate_entry[ADDRESS_BITS-1:0]),
    .write_data    ({7'd0, allocate_payload})
  );

  assign job_payload = read_word[56:0];

endmodule
