// ------------------------------------------------------------------
// vct_link_rx.sv
// Receive lane group: DDR capture and elastic buffer
// ------------------------------------------------------------------

module vct_link_rx (
  input  logic        clk_rx,
  input  logic        reset_rx,
  input  logic        clk_core,
  input  logic        reset_rx_core,
  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  input  logic        word_pop,
  output logic        word_valid,
  output logic [65:0] word
);

  localparam int AddressWidth = 3;
  localparam int Depth        = 1 << AddressWidth;
  localparam int PointerWidth = AddressWidth + 1;

  // ------------------------------------------------------------------
  // Capture flops
  // ------------------------------------------------------------------

  logic [31:0] rise_data;
  logic        rise_valid;
  logic [31:0] fall_data;
  logic        fall_valid;

  always_ff @(posedge clk_rx) begin
    rise_data  <= rx_data;
    rise_valid <= rx_valid;
  end

  always_ff @(negedge clk_rx) begin
    fall_data  <= rx_data;
    fall_valid <= rx_valid;
  end

  // ------------------------------------------------------------------
  // Write side (clk_rx)
  // ------------------------------------------------------------------

  // At each rising edge the capture flops hold the previous rising
  // half and the falling half after it, which together form one word.
  logic [65:0]             captured_word;
  logic [PointerWidth-1:0] write_pointer;
  logic [PointerWidth-1:0] write_pointer_next;
  logic [PointerWidth-1:0] write_gray;
  logic [PointerWidth-1:0] read_gray_sync;
  logic                    full;
  logic                    write_enable;
  logic [65:0]             buffer [Depth];

  assign captured_word      = {rise_valid, fall_valid, fall_data, rise_data};
  assign full               = write_gray == {~read_gray_sync[AddressWidth -: 2], read_gray_sync[AddressWidth-2:0]};
  assign write_enable       = ~reset_rx & (rise_valid | fall_valid) & ~full;
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge clk_rx) begin
    if (reset_rx) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge clk_rx) begin
    if (write_enable) begin
      buffer[write_pointer[AddressWidth-1:0]] <= captured_word;
    end
  end

  // ------------------------------------------------------------------
  // Pointer crossings
  // ------------------------------------------------------------------

  logic [PointerWidth-1:0] read_gray;
  logic [PointerWidth-1:0] write_gray_sync;

  for (genvar i = 0; i < PointerWidth; i++) begin : g_gray
    vct_sync u_write_sync (
      .clk (clk_core),
      .d   (write_gray[i]),
      .q   (write_gray_sync[i])
    );

    vct_sync u_read_sync (
      .clk (clk_rx),
      .d   (read_gray[i]),
      .q   (read_gray_sync[i])
    );
  end

  // ------------------------------------------------------------------
  // Read side (clk_core)
  // ------------------------------------------------------------------

  logic [PointerWidth-1:0] read_pointer;
  logic [PointerWidth-1:0] read_pointer_next;
  logic                    read_enable;

  assign word_valid        = ~reset_rx_core & (read_gray != write_gray_sync);
  assign word              = buffer[read_pointer[AddressWidth-1:0]];
  assign read_enable       = word_pop & word_valid;
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge clk_core) begin
    if (reset_rx_core) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_enable) begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

endmodule
