--- a/rtl/vct_cfg.sv
+++ b/rtl/vct_cfg.sv
@@ -62,6 +62,7 @@
   localparam logic [9:0]  IndexLastCount   = 10'h00B;
   localparam logic [31:0] BlockId          = 32'h5643_5401;
   localparam logic [1:0]  RespOkay         = 2'b00;
+  localparam logic [1:0]  RespSlaveError   = 2'b10;
   localparam logic [1:0]  RespDecodeError  = 2'b11;
   localparam int          Counters         = 8;
 
@@ -76,6 +77,7 @@
   logic       write_strobe;
   logic       write_do;
   logic       write_mapped;
+  logic       write_writable;
   logic       write_byte0;
   logic [1:0] control;
   logic       count_clear;
@@ -84,6 +86,9 @@
   assign cfg_wready   = ~reset_cfg & ~write_data_held & ~cfg_bvalid;
   assign write_do     = write_address_held & write_data_held;
   assign write_mapped = write_index <= IndexLastCount;
+  // ECO 1: CONTROL and COUNT_CLEAR are the only registers that a write
+  // changes; a write to any other mapped register answers SLVERR.
+  assign write_writable = (write_index == IndexControl) | (write_index == IndexCountClear);
   assign write_byte0  = write_do & write_strobe;
 
   always_ff @(posedge clk_cfg) begin
@@ -131,7 +136,8 @@
 
   always_ff @(posedge clk_cfg) begin
     if (write_do) begin
-      cfg_bresp <= write_mapped ? RespOkay : RespDecodeError;
+      cfg_bresp <= !write_mapped  ? RespDecodeError :
+                   write_writable ? RespOkay : RespSlaveError;
     end
   end
 
