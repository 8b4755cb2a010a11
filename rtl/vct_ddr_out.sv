// ------------------------------------------------------------------
// vct_ddr_out.sv
// Clock-selected DDR output mux for one lane
// ------------------------------------------------------------------

module vct_ddr_out (
  input  logic clk,
  input  logic high_half,
  input  logic low_half,
  output logic lane
);

  logic clk_n;

  INVx2_ASAP7_75t_L u_clock_inv (
    .A (clk),
    .Y (clk_n)
  );

  // No consensus term is added: the selects overlap or gap only for
  // the inverter delay at the lane's own edge, away from the centred
  // capture, while an AO222 would widen the arc spread at the port.
  AO22x2_ASAP7_75t_L u_cell (
    .A1 (high_half),
    .A2 (clk),
    .B1 (low_half),
    .B2 (clk_n),
    .Y  (lane)
  );

endmodule
