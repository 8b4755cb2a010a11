// ------------------------------------------------------------------
// vct_plru.sv
// Pseudo-LRU store, seven bits per set
// ------------------------------------------------------------------

module vct_plru (
  input  logic       clk,

  // read in T0, bits in T1
  input  logic       read_enable,
  input  logic [9:0] read_set,
  output logic [6:0] read_bits,

  // touch in T2
  input  logic       write_enable,
  input  logic [9:0] write_set,
  input  logic [6:0] write_bits,

  // initialization sweep
  input  logic       clear_enable,
  input  logic [6:0] clear_word
);

  logic [2:0]  read_slot;
  logic [63:0] read_word;
  logic [63:0] write_word;
  logic [63:0] write_mask;

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_slot <= read_set[2:0];
    end
  end

  assign read_bits = read_word[7*read_slot +: 7];

  // Set s of a word sits at bits 7s+6:7s. The field is shifted into place
  // because a part-select target with a variable base is written out by
  // synthesis as a select with a negative base, which Verilator drops.
  always_comb begin
    write_word = 64'd0;
    write_mask = 64'd0;
    if (clear_enable) begin
      write_mask = {64{1'b1}};
    end else begin
      write_word = 64'(write_bits) << (7 * write_set[2:0]);
      write_mask = 64'h7f << (7 * write_set[2:0]);
    end
  end

  vct_rf_plru u_plru_rf (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_set[9:3]),
    .read_data     (read_word),
    .write_enable  (write_enable | clear_enable),
    .write_address (clear_enable ? clear_word : write_set[9:3]),
    .write_data    (write_word),
    .write_mask    (write_mask)
  );

endmodule
