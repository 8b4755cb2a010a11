// ------------------------------------------------------------------
// link_rx_tb.sv
// Word pairing and elastic buffer of vct_link_rx
// ------------------------------------------------------------------

`timescale 1ns/1ps

module link_rx_tb;

  localparam real RxPeriod    = 1.25;
  localparam real CorePeriod  = 1.176;
  localparam int  Depth       = 8;
  localparam int  BurstLength = 12;

  typedef enum int {Idle, Random, Burst} send_mode_t;

  logic        clk_rx        = 1'b0;
  logic        clk_core      = 1'b0;
  logic        reset_rx      = 1'b1;
  logic        reset_rx_core = 1'b1;
  logic        rx_valid      = 1'b0;
  logic [31:0] rx_data       = '0;
  logic        word_pop      = 1'b0;
  logic        word_valid;
  logic [65:0] word;

  send_mode_t  send_mode      = Idle;
  logic [65:0] expected [$];
  bit          recording      = 1'b0;
  bit          checking       = 1'b0;
  bit          pop_enable     = 1'b1;
  int          stall_percent  = 5;
  int          burst_left     = 0;
  int          burst_taken    = 0;
  int          words_checked  = 0;
  int          errors         = 0;
  int          seed           = 1;
  real         phase;

  vct_link_rx dut (
    .clk_rx        (clk_rx),
    .reset_rx      (reset_rx),
    .clk_core      (clk_core),
    .reset_rx_core (reset_rx_core),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .word_pop      (word_pop),
    .word_valid    (word_valid),
    .word          (word)
  );

  // ------------------------------------------------------------------
  // Clocks, with a random phase between them
  // ------------------------------------------------------------------

  initial begin
    void'($value$plusargs("seed=%d", seed));
    phase = real'($urandom(seed) % 1250) / 1000.0;
    $display("link_rx_tb: seed %0d, rx_fclk phase %0.3f ns", seed, phase);
    #(phase);
    forever #(RxPeriod / 2) clk_rx = ~clk_rx;
  end

  always #(CorePeriod / 2) clk_core = ~clk_core;

  // ------------------------------------------------------------------
  // Compute-die side: lanes change midway between edges
  // ------------------------------------------------------------------

  function automatic logic [65:0] next_word();
    logic [1:0] code;
    int         draw;
    code = 2'b00;
    if (send_mode == Burst && burst_left > 0) begin
      code = 2'b11;
      burst_left--;
    end else if (send_mode == Random) begin
      draw = $urandom % 100;
      code = draw < 60 ? 2'b11 : draw < 70 ? 2'b10 : draw < 75 ? 2'b01 : 2'b00;
    end
    return {code, $urandom, $urandom};
  endfunction

  initial begin
    logic [65:0] current;
    current = '0;
    forever begin
      @(negedge clk_rx);
      #(RxPeriod / 4);
      current  = next_word();
      rx_data  = current[31:0];
      rx_valid = current[65];
      @(posedge clk_rx);
      #(RxPeriod / 4);
      rx_data  = current[63:32];
      rx_valid = current[64];
      if (recording && current[65:64] != 2'b00) begin
        if (send_mode != Burst || burst_taken < Depth) begin
          expected.push_back(current);
        end
        if (send_mode == Burst) begin
          burst_taken++;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Core side: pop, compare in the middle of the cycle
  // ------------------------------------------------------------------

  initial begin
    forever begin
      @(posedge clk_core);
      #(CorePeriod / 20);
      word_pop = pop_enable && ($urandom % 100) >= stall_percent;
      @(negedge clk_core);
      if (reset_rx_core && word_valid !== 1'b0) begin
        $display("ERROR: word_valid high during the receive reset at %t", $realtime);
        errors++;
      end
      if (checking && word_valid && word_pop) begin
        if (expected.size() == 0) begin
          $display("ERROR: unexpected word %h at %t", word, $realtime);
          errors++;
        end else begin
          if (word !== expected[0]) begin
            $display("ERROR: word %h, expected %h at %t", word, expected[0], $realtime);
            errors++;
          end
          void'(expected.pop_front());
          words_checked++;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  task automatic release_resets();
    @(posedge clk_rx);
    #(RxPeriod / 20);
    reset_rx = 1'b0;
    @(posedge clk_core);
    #(CorePeriod / 20);
    reset_rx_core = 1'b0;
  endtask

  task automatic assert_resets();
    @(posedge clk_rx);
    #(RxPeriod / 20);
    reset_rx = 1'b1;
    @(posedge clk_core);
    #(CorePeriod / 20);
    reset_rx_core = 1'b1;
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (expected.size() != 0 && waited < 200) begin
      @(posedge clk_core);
      waited++;
    end
    if (expected.size() != 0) begin
      $display("ERROR: %0d words never came out", expected.size());
      errors++;
      expected.delete();
    end
  endtask

  initial begin
    repeat (10) @(posedge clk_core);
    release_resets();
    repeat (10) @(posedge clk_core);

    // Random traffic across the clock pair
    recording = 1'b1;
    checking  = 1'b1;
    send_mode = Random;
    repeat (4000) @(posedge clk_rx);
    send_mode = Idle;
    drain();

    // Full buffer: the first eight words of a burst are kept
    pop_enable = 1'b0;
    repeat (10) @(posedge clk_core);
    burst_left  = BurstLength;
    burst_taken = 0;
    send_mode   = Burst;
    repeat (40) @(posedge clk_rx);
    send_mode = Idle;
    if (expected.size() != Depth || !word_valid) begin
      $display("ERROR: %0d words held after a burst of %0d", expected.size(), BurstLength);
      errors++;
    end
    pop_enable = 1'b1;
    drain();

    // Receive reset in mid-traffic
    send_mode = Random;
    repeat (1000) @(posedge clk_rx);
    recording = 1'b0;
    checking  = 1'b0;
    assert_resets();
    repeat (20) @(posedge clk_core);
    send_mode = Idle;
    repeat (4) @(posedge clk_rx);
    expected.delete();
    release_resets();
    repeat (6) @(posedge clk_core);
    if (word_valid) begin
      $display("ERROR: word_valid after the receive reset with nothing sent");
      errors++;
    end
    recording = 1'b1;
    checking  = 1'b1;
    send_mode = Random;
    repeat (3000) @(posedge clk_rx);
    send_mode = Idle;
    drain();

    $display("link_rx_tb: %0d words checked, %0d errors", words_checked, errors);
    if (errors == 0 && words_checked > 4000) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #100us;
    $display("ERROR: watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
