// ------------------------------------------------------------------
// stuck_reset_sync.sv
// Reset synchronizer that never asserts its reset
// ------------------------------------------------------------------

module vct_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  assign reset = 1'b0;

endmodule
