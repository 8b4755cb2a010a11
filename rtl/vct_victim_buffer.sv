// ------------------------------------------------------------------
// vct_victim_buffer.sv
// Victim-buffer macros, free list and read arbitration
// ------------------------------------------------------------------

module vct_victim_buffer
  import vct_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // free list
  input  logic         allocate,
  input  logic         cancel,
  input  logic [5:0]   cancel_line,
  input  logic         release_valid,
  input  logic [5:0]   release_line,
  output logic         available,
  output logic [5:0]   free_line,
  output logic [6:0]   free_count,

  // receive writes
  input  logic         write_first,
  input  logic         write_second,
  input  logic [5:0]   write_line,
  input  logic [255:0] write_data,

  // data-bank reads
  input  logic         read_first,
  input  logic         read_second,
  input  logic [5:0]   read_line,
  output logic         read_first_grant,
  output logic         read_second_grant,
  output logic [255:0] read_data_first,
  output logic [255:0] read_data_second
);

  // ------------------------------------------------------------------
  // Free list
  // ------------------------------------------------------------------

  logic [VB_LINES-1:0] free_mask;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0] first_free;
  /* verilator lint_on UNUSEDSIGNAL */

  // the line count fits six bits, so bit 6 of the index is always 0
  assign first_free = lowest_of_128({{(128 - VB_LINES){1'b0}}, free_mask});
  assign free_line  = first_free[5:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      free_mask  <= {VB_LINES{1'b1}};
      free_count <= 7'(VB_LINES);
    end else begin
      for (int i = 0; i < VB_LINES; i++) begin
        if (allocate && free_line == 6'(i)) begin
          free_mask[i] <= 1'b0;
        end else if ((cancel && cancel_line == 6'(i)) || (release_valid && release_line == 6'(i))) begin
          free_mask[i] <= 1'b1;
        end
      end
      free_count <= free_count - {6'd0, allocate} + {6'd0, cancel} + {6'd0, release_valid};
    end
  end

  assign available = (free_count != 7'd0);

  // ------------------------------------------------------------------
  // Macros, receive writes first
  // ------------------------------------------------------------------

  assign read_first_grant  = read_first & ~write_first;
  assign read_second_grant = read_second & ~write_second;

  vct_sram_vb u_vb0 (
    .clk        (clk),
    .enable     (write_first | read_first_grant),
    .write      (write_first),
    .address    (write_first ? write_line : read_line),
    .write_data (write_data),
    .read_data  (read_data_first)
  );

  vct_sram_vb u_vb1 (
    .clk        (clk),
    .enable     (write_second | read_second_grant),
    .write      (write_second),
    .address    (write_second ? write_line : read_line),
    .write_data (write_data),
    .read_data  (read_data_second)
  );

endmodule
