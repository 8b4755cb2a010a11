// ------------------------------------------------------------------
// vct_rx_group.sv
// DDR driver of one receive lane group
// ------------------------------------------------------------------

`timescale 1ns/1ps

module vct_rx_group (
  input  int          group,
  output logic        rx_fclk,
  output logic        rx_valid,
  output logic [31:0] rx_data
);

  import vct_tb_pkg::*;

  // The die updates its words every 1.25 ns at whole multiples of the
  // period. Each group takes its word rx_offset_ps later, so that all four
  // send the same flit in their own cycle, and changes the lanes a quarter
  // period before each forwarded edge.
  //
  // A word with a valid half is written into the elastic buffer at the
  // rising edge after its falling half, which is when it is recorded.
  initial begin
    bit [65:0] word;
    bit [65:0] previous;
    rx_fclk  = 1'b0;
    rx_valid = 1'b0;
    rx_data  = '0;
    previous = '0;
    #0.001;
    #(rx_offset_ps[group] * 0.001);
    forever begin
      word     = die_word[group];
      rx_valid = word[65];
      rx_data  = word[31:0];
      #0.312;
      rx_fclk  = 1'b1;
      if (edge_record_enable && previous[65:64] != 2'b00)
        rx_writes[group].push_back('{word: previous, write_time: now_ns()});
      #0.313;
      rx_valid = word[64];
      rx_data  = word[63:32];
      #0.312;
      rx_fclk  = 1'b0;
      #0.313;
      previous = word;
    end
  end

endmodule
