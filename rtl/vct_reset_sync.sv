// ------------------------------------------------------------------
// vct_reset_sync.sv
// Reset port synchronizer, active-high synchronous output
// ------------------------------------------------------------------

module vct_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  logic reset_n_sync;

  vct_sync u_sync (
    .clk (clk),
    .d   (reset_n_async),
    .q   (reset_n_sync)
  );

  assign reset = ~reset_n_sync;

endmodule
