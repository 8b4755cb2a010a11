// ------------------------------------------------------------------
// vct_tx_group.sv
// DDR sampler of one transmit lane group
// ------------------------------------------------------------------

`timescale 1ns/1ps

module vct_tx_group (
  input int          group,
  input logic        tx_fclk,
  input logic        tx_valid,
  input logic [31:0] tx_data
);

  import vct_tb_pkg::*;

  longint    cycle      = 0;
  real       edge_time  = 0.0;
  logic      rise_valid = 1'b0;
  logic [31:0] low_half = '0;
  longint    reset_cycles = 0;

  always @(posedge tx_fclk) begin
    cycle++;
    edge_time = now_ns();
    #(core_period_ns / 4.0);
    rise_valid = tx_valid;
    low_half   = tx_data;
  end

  always @(negedge tx_fclk) begin
    tx_word_t word;
    #(core_period_ns / 4.0);
    reset_cycles = reset_core_low ? reset_cycles + 1 : 0;
    if (checks_enable) begin
      if ($isunknown({rise_valid, tx_valid}))
        fail($sformatf("tx_valid%0d is unknown", group));
      else if (rise_valid != tx_valid)
        fail($sformatf("tx_valid%0d carries the code (%0d, %0d)", group, rise_valid, tx_valid));
      if (reset_cycles > RESET_GRACE && (rise_valid || tx_valid))
        fail($sformatf("tx_valid%0d is high while rst_core_n is asserted", group));
    end
    if (checks_enable && rise_valid === 1'b1 && tx_valid === 1'b1) begin
      word.word      = {tx_data, low_half};
      word.cycle     = cycle;
      word.edge_time = edge_time;
      tx_words[group].push_back(word);
    end
  end

endmodule
