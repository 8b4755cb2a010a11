// ------------------------------------------------------------------
// link_tx_tb.sv
// DDR order and reset of vct_link_tx
// ------------------------------------------------------------------

`timescale 1ns/1ps

module link_tx_tb;

  localparam real Period  = 1.176;
  localparam int  Cycles  = 4000;

  logic        clk = 1'b0;
  logic        reset;
  logic        word_valid;
  logic [63:0] word;
  logic        tx_fclk;
  logic        tx_valid;
  logic [31:0] tx_data;

  logic [63:0] given_word  [Cycles + 2];
  logic        given_valid [Cycles + 2];
  logic        given_reset [Cycles + 2];
  int          cycle = 0;
  int          errors = 0;
  int          valid_words = 0;

  vct_link_tx dut (
    .clk        (clk),
    .reset      (reset),
    .word_valid (word_valid),
    .word       (word),
    .tx_fclk    (tx_fclk),
    .tx_valid   (tx_valid),
    .tx_data    (tx_data)
  );

  always #(Period / 2) clk = ~clk;

  // Lanes change only at clock edges, which fall on whole half periods
  always @(tx_data or tx_valid) begin
    real now;
    now = $realtime;
    if ($rtoi(now * 1000.0 + 0.5) % $rtoi(Period * 500.0 + 0.5) != 0) begin
      $display("ERROR: lane changed at %t away from a clock edge", $realtime);
      errors++;
    end
  end

  // Each output register changes only while its mux input is deselected
  always @(dut.high_data or dut.high_valid) begin
    if ($time > 0 && clk !== 1'b0) begin
      $display("ERROR: high-half register changed while selected at %t", $realtime);
      errors++;
    end
  end

  always @(dut.low_data or dut.low_valid) begin
    if ($time > 0 && clk !== 1'b1) begin
      $display("ERROR: low-half register changed while selected at %t", $realtime);
      errors++;
    end
  end

  // ------------------------------------------------------------------
  // Stimulus: one word per cycle, reset in bursts
  // ------------------------------------------------------------------

  initial begin
    reset      = 1'b1;
    word_valid = 1'b0;
    word       = '0;
    for (int n = 0; n < Cycles; n++) begin
      @(posedge clk);
      #(Period / 20);
      given_word[n]  = {$urandom, $urandom};
      given_valid[n] = ($urandom % 4) != 0;
      given_reset[n] = (n < 4) || (n >= 1000 && n < 1010) || (n >= 3000 && n < 3003);
      word           = given_word[n];
      word_valid     = given_valid[n];
      reset          = given_reset[n];
      cycle          = n;
    end
  end

  // ------------------------------------------------------------------
  // Check a quarter period after each edge
  // ------------------------------------------------------------------

  initial begin
    @(posedge clk);
    @(posedge clk);
    forever begin
      int n;
      #(Period / 4);
      n = cycle - 1;
      if (n >= 0 && n < Cycles - 1) begin
        if (tx_fclk !== 1'b1) begin
          $display("ERROR: tx_fclk low in the high phase of cycle %0d", n + 1);
          errors++;
        end
        if (tx_valid !== (given_valid[n] & ~given_reset[n])) begin
          $display("ERROR: cycle %0d high phase valid %b", n + 1, tx_valid);
          errors++;
        end
        if (tx_valid === 1'b1 && tx_data !== given_word[n][31:0]) begin
          $display("ERROR: cycle %0d high phase data %h, expected %h", n + 1, tx_data, given_word[n][31:0]);
          errors++;
        end
      end
      @(negedge clk);
      #(Period / 4);
      if (n >= 0 && n < Cycles - 1) begin
        if (tx_fclk !== 1'b0) begin
          $display("ERROR: tx_fclk high in the low phase of cycle %0d", n + 1);
          errors++;
        end
        if (tx_valid !== (given_valid[n] & ~given_reset[n])) begin
          $display("ERROR: cycle %0d low phase valid %b", n + 1, tx_valid);
          errors++;
        end
        if (tx_valid === 1'b1 && tx_data !== given_word[n][63:32]) begin
          $display("ERROR: cycle %0d low phase data %h, expected %h", n + 1, tx_data, given_word[n][63:32]);
          errors++;
        end
        if (tx_valid === 1'b1) begin
          valid_words++;
        end
      end
      @(posedge clk);
      if (cycle >= Cycles - 1) begin
        break;
      end
    end
    $display("link_tx_tb: %0d words checked, %0d errors", valid_words, errors);
    if (errors == 0 && valid_words > Cycles / 2) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
