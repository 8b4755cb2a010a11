// ------------------------------------------------------------------
// vct_db_port.sv
// Data-bank sequencer and command port
// ------------------------------------------------------------------

module vct_db_port
  import vct_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // jobs from the pending-miss table
  input  logic         job_valid,
  input  logic [6:0]   job_entry,
  input  logic [9:0]   job_set,
  output logic         job_pop,
  input  payload_t     job_payload,
  output logic         direct_ready,
  input  logic         direct_valid,
  input  logic [6:0]   direct_entry,
  input  logic [9:0]   direct_set,
  input  payload_t     direct_payload,

  // victim buffer
  output logic         vb_read_first,
  output logic         vb_read_second,
  output logic [5:0]   vb_read_line,
  input  logic         vb_read_first_grant,
  input  logic         vb_read_second_grant,
  input  logic [255:0] vb_data_first,
  input  logic [255:0] vb_data_second,
  output logic         vb_release_valid,
  output logic [5:0]   vb_release_line,

  // line slots
  input  logic         slot_available,
  output logic         slot_allocate,
  output slot_header_t slot_header,

  // completion and read data
  output logic         write_done,
  output logic [6:0]   write_done_entry,
  output logic         read_valid,
  output logic [9:0]   read_id,
  output logic [255:0] read_data,

  // data-bank port
  output logic         db_cmd_valid,
  input  logic         db_cmd_ready,
  output logic         db_cmd_write,
  output logic [14:0]  db_cmd_addr,
  output logic [8:0]   db_cmd_id,
  output logic [255:0] db_wdata,
  input  logic         db_rdata_valid,
  input  logic [9:0]   db_rdata_id,
  input  logic [255:0] db_rdata
);

  typedef struct packed {
    logic [6:0] entry;
    logic [9:0] set;
    logic [3:0] reads;
    payload_t   payload;
  } job_t;

  // ------------------------------------------------------------------
  // Job fetch
  // ------------------------------------------------------------------

  logic       fetch_pending;
  logic [6:0] fetch_entry;
  logic [9:0] fetch_set;
  logic [1:0] job_count;
  logic [1:0] job_load;
  job_t       job_head;
  job_t       job_next;
  job_t       arrival;
  logic       arrive;
  logic       done;

  // At most two jobs are held or on their way, so the payload word that
  // the register file shows after a read always has a place to go.
  assign job_load     = job_count + {1'b0, fetch_pending};
  assign job_pop      = job_valid & (job_load < 2'd2);
  assign direct_ready = ~fetch_pending & (job_count < 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_pending <= 1'b0;
    end else begin
      fetch_pending <= job_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (job_pop) begin
      fetch_entry <= job_entry;
      fetch_set   <= job_set;
    end
  end

  always_comb begin
    if (fetch_pending) begin
      arrival.entry   = fetch_entry;
      arrival.set     = fetch_set;
      arrival.payload = job_payload;
    end else begin
      arrival.entry   = direct_entry;
      arrival.set     = direct_set;
      arrival.payload = direct_payload;
    end
    arrival.reads = arrival.payload.insert ? arrival.payload.evicted_dirty : (4'b0001 << arrival.payload.line);
  end

  assign arrive = fetch_pending | direct_valid;

  // ------------------------------------------------------------------
  // Command choice
  // ------------------------------------------------------------------

  logic         command_valid;
  logic         command_write;
  logic [5:0]   command_vb_line;
  logic         accept;
  logic         command_free;
  logic         write_accept;
  logic [1:0]   read_line;
  logic [3:0]   read_bit;
  logic         want_read;
  logic         want_write;
  logic         load_read;
  logic         load_write;
  logic         beats_ready;
  // the evicted dirty mask is taken into reads on arrival
  /* verilator lint_off UNUSEDSIGNAL */
  payload_t     head;
  /* verilator lint_on UNUSEDSIGNAL */

  logic         stage_first_valid;
  logic         stage_second_valid;
  logic         stage_first_pending;
  logic         stage_second_pending;
  logic [255:0] stage_first;
  logic [255:0] stage_second;
  logic [255:0] beat_first;
  logic [255:0] beat_second;
  logic [255:0] beat_second_hold;

  assign head         = job_head.payload;
  assign accept       = command_valid & db_cmd_ready;
  assign command_free = ~command_valid | accept;
  assign write_accept = accept & command_write;

  always_comb begin
    casez (job_head.reads)
      4'b???1: read_line = 2'd0;
      4'b??10: read_line = 2'd1;
      4'b?100: read_line = 2'd2;
      default: read_line = 2'd3;
    endcase
  end

  assign read_bit    = 4'b0001 << read_line;
  assign beats_ready = (stage_first_valid | stage_first_pending) & (stage_second_valid | stage_second_pending);
  assign want_read   = (job_count != 2'd0) & (job_head.reads != 4'b0000);
  assign want_write  = (job_count != 2'd0) & (job_head.reads == 4'b0000) & head.insert;

  // The cycle after a write carries its second beat, so no write follows it.
  assign load_read  = want_read & command_free & slot_available;
  assign load_write = want_write & command_free & ~write_accept & beats_ready;
  assign done       = load_write | (load_read & ~head.insert & ((job_head.reads & ~read_bit) == 4'b0000));

  // ------------------------------------------------------------------
  // Job buffer
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      job_count <= 2'd0;
    end else begin
      job_count <= job_count + {1'b0, arrive} - {1'b0, done};
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      job_head <= (job_count == 2'd2) ? job_next : arrival;
    end else if (load_read) begin
      job_head.reads <= job_head.reads & ~read_bit;
    end else if (arrive && job_count == 2'd0) begin
      job_head <= arrival;
    end
    if (arrive && (job_count - {1'b0, done}) == 2'd1) begin
      job_next <= arrival;
    end
  end

  // ------------------------------------------------------------------
  // Victim-buffer staging for the next write in order
  // ------------------------------------------------------------------

  logic       target_valid;
  logic [5:0] target_line;

  always_comb begin
    target_valid = 1'b0;
    target_line  = job_next.payload.vb_line;
    if (job_count != 2'd0 && head.insert) begin
      target_valid = 1'b1;
      target_line  = head.vb_line;
    end else if (job_count == 2'd2 && job_next.payload.insert) begin
      target_valid = 1'b1;
    end
  end

  assign vb_read_first  = target_valid & ~stage_first_valid & ~stage_first_pending;
  assign vb_read_second = target_valid & ~stage_second_valid & ~stage_second_pending;
  assign vb_read_line   = target_line;

  // A read is granted only while its stage is empty, and a write load needs
  // both stages filled or arriving, so a load never meets a new read.
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_first_valid    <= 1'b0;
      stage_second_valid   <= 1'b0;
      stage_first_pending  <= 1'b0;
      stage_second_pending <= 1'b0;
    end else if (load_write) begin
      stage_first_valid    <= 1'b0;
      stage_second_valid   <= 1'b0;
      stage_first_pending  <= 1'b0;
      stage_second_pending <= 1'b0;
    end else begin
      stage_first_valid    <= stage_first_valid | stage_first_pending;
      stage_second_valid   <= stage_second_valid | stage_second_pending;
      stage_first_pending  <= vb_read_first_grant;
      stage_second_pending <= vb_read_second_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_first_pending) begin
      stage_first <= vb_data_first;
    end
    if (stage_second_pending) begin
      stage_second <= vb_data_second;
    end
  end

  assign beat_first  = stage_first_valid ? stage_first : vb_data_first;
  assign beat_second = stage_second_valid ? stage_second : vb_data_second;

  // ------------------------------------------------------------------
  // Command register
  // ------------------------------------------------------------------

  logic [14:0] command_address;
  logic [8:0]  command_id;
  logic [255:0] write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
      command_write <= 1'b0;
    end else if (load_read || load_write) begin
      command_valid <= 1'b1;
      command_write <= load_write;
    end else if (accept) begin
      command_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_read) begin
      command_address <= {job_head.set, head.way, read_line};
      command_id      <= {job_head.entry, read_line};
    end else if (load_write) begin
      command_address <= {job_head.set, head.way, head.line};
      command_id      <= {job_head.entry, head.line};
      command_vb_line <= head.vb_line;
    end
  end

  always_ff @(posedge clk) begin
    if (load_write) begin
      write_data       <= beat_first;
      beat_second_hold <= beat_second;
    end else if (write_accept) begin
      write_data       <= beat_second_hold;
    end
  end

  assign db_cmd_valid = command_valid;
  assign db_cmd_write = command_write;
  assign db_cmd_addr  = command_address;
  assign db_cmd_id    = command_id;
  assign db_wdata     = write_data;

  // ------------------------------------------------------------------
  // Line slot header
  // ------------------------------------------------------------------

  assign slot_allocate                = load_read;
  assign slot_header.header.writeback = head.insert;
  assign slot_header.header.rtag      = head.rtag;
  assign slot_header.header.address   = {head.tag, job_head.set, read_line};
  assign slot_header.header.dirty     = head.insert | head.dirty;
  assign slot_header.entry            = job_head.entry;
  assign slot_header.line             = read_line;

  // ------------------------------------------------------------------
  // Completion
  // ------------------------------------------------------------------

  // The line is released in the cycle that carries the second beat.
  always_ff @(posedge clk) begin
    if (reset) begin
      vb_release_valid <= 1'b0;
      write_done       <= 1'b0;
    end else begin
      vb_release_valid <= write_accept;
      write_done       <= write_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (write_accept) begin
      vb_release_line  <= command_vb_line;
      write_done_entry <= command_id[8:2];
    end
  end

  // ------------------------------------------------------------------
  // Read data, registered at the port
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= db_rdata_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (db_rdata_valid) begin
      read_id   <= db_rdata_id;
      read_data <= db_rdata;
    end
  end

endmodule
