// ------------------------------------------------------------------
// vct_req_queue.sv
// In-order request queue of decoded headers
// ------------------------------------------------------------------

module vct_req_queue
  import vct_pkg::*;
(
  input  logic       clk,
  input  logic       reset,

  input  logic       push,
  input  request_t   push_request,
  input  logic       pop,

  output logic       head_valid,
  output request_t   head,
  output logic [9:0] second_set,
  output logic [1:0] second_line,
  output logic [4:0] count,
  output logic       full
);

  // The queue shifts toward entry 0, so the head and the entry behind it
  // come straight from flops into the issue check.
  request_t   entries [QUEUE_PLACES];
  logic [4:0] write_index;

  assign write_index = count - {4'd0, pop};

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_PLACES; i++) begin
      if (push && write_index == 5'(i)) begin
        entries[i] <= push_request;
      end else if (pop && i < QUEUE_PLACES - 1) begin
        entries[i] <= entries[(i + 1) % QUEUE_PLACES];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 5'd0;
    end else begin
      count <= count + {4'd0, push} - {4'd0, pop};
    end
  end

  // only the set and line of the second entry are used
  /* verilator lint_off UNUSEDSIGNAL */
  request_t second;
  /* verilator lint_on UNUSEDSIGNAL */

  assign head_valid  = (count != 5'd0);
  assign head        = entries[0];
  assign second      = entries[1];
  assign second_set  = second.set;
  assign second_line = second.line;
  assign full        = (count == 5'(QUEUE_PLACES));

endmodule
