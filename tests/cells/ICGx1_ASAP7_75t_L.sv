// ------------------------------------------------------------------
// ICGx1_ASAP7_75t_L.sv
// Function of the kit's integrated clock gate, for the project's own
// simulations
// ------------------------------------------------------------------

// The kit's Verilog drives its latch through the timing checks' delayed
// signals, which a simulation without those checks leaves undriven. The
// function is the Liberty's: a latch that is open while CLK is low
// holds ENA or SE, and GCLK is CLK while the held value is 1.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_held;

  always_latch begin
    if (!CLK) begin
      enable_held = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_held;

endmodule
