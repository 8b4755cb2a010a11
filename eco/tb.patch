--- a/tb/vct_tb_test_pkg.sv
+++ b/tb/vct_tb_test_pkg.sv
@@ -190,11 +190,14 @@
 
     int axi_number = 0;
 
-    task axi_transfer(axi_request_t request, output axi_result_t result);
+    task axi_transfer(axi_request_t request, output axi_result_t result, input bit first = 1'b0);
       int count;
       request.number = axi_number;
       axi_number++;
-      axi_requests.push_back(request);
+      if (first)
+        axi_requests.push_front(request);
+      else
+        axi_requests.push_back(request);
       count = 0;
       forever begin
         @(core_tick);
@@ -231,7 +234,7 @@
       aborted  = result.aborted;
     endtask
 
-    task register_write(bit [11:0] address, bit [31:0] value, output bit [1:0] response,
+    task register_write(bit [11:0] address, bit [31:0] value, output bit [1:0] response, output bit aborted,
                                   input bit [3:0] strobe = 4'hF, input int order = 2, input int delay = 0);
       axi_request_t request;
       axi_result_t  result;
@@ -243,7 +246,8 @@
       request.order   = order;
       request.delay   = delay;
       axi_transfer(request, result);
-      response = result.aborted ? 2'b10 : result.write_response;
+      response = result.write_response;
+      aborted  = result.aborted;
       if (result.aborted)
         fail($sformatf("AXI4-Lite write of %03h was cut off", address));
     endtask
@@ -264,8 +268,11 @@
     task write_expect(bit [11:0] address, bit [31:0] value, string what, bit [1:0] expected_response = 2'b00,
                                 bit [3:0] strobe = 4'hF, int order = 2, int delay = 0);
       bit [1:0] response;
-      register_write(address, value, response, strobe, order, delay);
-      if (response !== expected_response)
+      bit       aborted;
+      register_write(address, value, response, aborted, strobe, order, delay);
+      if (aborted)
+        fail($sformatf("write of %s at %03h was cut off, expected response %0d", what, address, expected_response));
+      else if (response !== expected_response)
         fail($sformatf("write of %s at %03h: response %0d, expected %0d", what, address, response, expected_response));
     endtask
 
@@ -274,6 +281,115 @@
       cycles(12);
     endtask
 
+    // ------------------------------------------------------------------
+    // Write responses
+    // ------------------------------------------------------------------
+
+    localparam bit [1:0] RESP_OKAY   = 2'b00;
+    localparam bit [1:0] RESP_SLVERR = 2'b10;
+    localparam bit [1:0] RESP_DECERR = 2'b11;
+
+    bit [11:0] read_only_registers [10] = '{REG_ID, REG_STATUS, REG_LOOKUPS, REG_LOOKUP_HITS, REG_INSERTS,
+                                            REG_EVICTIONS, REG_WRITEBACKS, REG_LINK_ERRORS, REG_STALLS,
+                                            REG_TX_FLITS};
+    string     read_only_names [10]     = '{"ID", "STATUS", "LOOKUPS", "LOOKUP_HITS", "INSERTS", "EVICTIONS",
+                                            "WRITEBACKS", "LINK_ERRORS", "STALL_CYCLES", "TX_FLITS"};
+    int        reset_checks             = 0;
+    int        reset_checks_open        = 0;
+
+    // a write to a read-only register and a read driven in the same cycle
+    task read_only_write_with_read(bit [11:0] address, bit [31:0] data, bit [11:0] read_address,
+                                   bit [31:0] expected, string where, bit first = 1'b0);
+      axi_request_t request;
+      axi_result_t  result;
+      request              = '{default: '0};
+      request.write        = 1'b1;
+      request.address      = address;
+      request.data         = data;
+      request.strobe       = 4'hF;
+      request.order        = 2;
+      request.with_read    = 1'b1;
+      request.read_address = read_address;
+      axi_transfer(request, result, first);
+      if (result.aborted) begin
+        fail($sformatf("%s: write of %03h with a read of %03h was cut off", where, address, read_address));
+        return;
+      end
+      if (result.write_response != RESP_SLVERR)
+        fail($sformatf("%s: write of read-only %03h: response %0d, expected %0d", where, address,
+                       result.write_response, RESP_SLVERR));
+      if (result.read_response != RESP_OKAY || result.read_data != expected)
+        fail($sformatf("%s: read of %03h with the write: response %0d and %08h, expected %0d and %08h", where,
+                       read_address, result.read_response, result.read_data, RESP_OKAY, expected));
+    endtask
+
+    // On an idle block every read-only register holds still, so each must
+    // read the same before and after a write to it.
+    task read_only_writes(string where);
+      bit [31:0] value;
+      bit [1:0]  response;
+      bit        aborted;
+      foreach (read_only_registers[i]) begin
+        register_read(read_only_registers[i], value, response, aborted);
+        if (aborted || response != RESP_OKAY) begin
+          fail($sformatf("%s: read of %s failed", where, read_only_names[i]));
+          continue;
+        end
+        write_expect(read_only_registers[i], 32'hFFFF_FFFF, $sformatf("%s (%s)", read_only_names[i], where),
+                     RESP_SLVERR, 4'hF >> (i % 4), i % 3, i % 4);
+        read_expect(read_only_registers[i], value, $sformatf("%s after a write (%s)", read_only_names[i], where));
+        read_only_write_with_read(read_only_registers[i], ~value, read_only_registers[i], value,
+                                  $sformatf("%s (%s)", read_only_names[i], where));
+      end
+    endtask
+
+    // Writes while the counters count. A write that takes effect shows in the
+    // counter check that follows.
+    task read_only_writes_live(string where);
+      foreach (read_only_registers[i])
+        write_expect(read_only_registers[i], 32'hFFFF_FFFF, $sformatf("%s (%s)", read_only_names[i], where),
+                     RESP_SLVERR, 4'hF, i % 3, i % 4);
+      write_expect(REG_COUNT_CLEAR, 32'd0, $sformatf("COUNT_CLEAR with bit 0 clear (%s)", where), RESP_OKAY);
+    endtask
+
+    // The first transfer after a reset writes a read-only register and reads
+    // a register of known value in the same cycle. It is queued ahead of any
+    // other transfer, so the master drives it from the first cfg_clk_out edge
+    // after the release. A write of every response kind follows.
+    task reset_write_checks(string where, bit [11:0] address, bit [11:0] read_address, bit [31:0] read_value,
+                            bit [31:0] control);
+      bit [11:0] counter;
+      read_only_write_with_read(address, ~read_value, read_address, read_value, where, 1'b1);
+      counter = 12'(REG_LOOKUPS + 4 * (reset_checks % 8));
+      reset_checks++;
+      write_expect(REG_STATUS, 32'hFFFF_FFFF, $sformatf("STATUS (%s)", where), RESP_SLVERR);
+      write_expect(counter, 32'hFFFF_FFFF, $sformatf("a counter (%s)", where), RESP_SLVERR);
+      read_expect(REG_CONTROL, control, $sformatf("CONTROL before its write (%s)", where));
+      write_expect(REG_CONTROL, control, $sformatf("CONTROL (%s)", where), RESP_OKAY);
+      write_expect(REG_COUNT_CLEAR, 32'd0, $sformatf("COUNT_CLEAR (%s)", where), RESP_OKAY);
+      write_expect(12'h030, 32'hFFFF_FFFF, $sformatf("the first unmapped offset (%s)", where), RESP_DECERR);
+      write_expect(12'hFFC, 32'hFFFF_FFFF, $sformatf("the last unmapped offset (%s)", where), RESP_DECERR);
+      read_expect(REG_ID, ID_VALUE, $sformatf("ID after the writes (%s)", where));
+      read_expect(REG_CONTROL, control, $sformatf("CONTROL after the writes (%s)", where));
+    endtask
+
+    // the same beside a sequence that must keep its own timing
+    task reset_write_checks_beside(string where, bit [11:0] address, bit [11:0] read_address,
+                                   bit [31:0] read_value, bit [31:0] control);
+      reset_checks_open++;
+      fork
+        begin
+          reset_write_checks(where, address, read_address, read_value, control);
+          reset_checks_open--;
+        end
+      join_none
+    endtask
+
+    task wait_reset_checks();
+      while (reset_checks_open > 0)
+        @(core_tick);
+    endtask
+
     function bit [31:0] idle_status();
       return {1'b0, 7'(BUFFER_LINES), 3'd0, 5'd0, 1'b0, 7'd0, 6'd0, 1'b1, 1'b1};
     endfunction
@@ -1095,6 +1211,7 @@
           @(core_tick);
         cycles(random_range(0, 20));
         reset_pulse(1'b0, 1'b0, 1'b1, RESET_CYCLES + random_range(0, 12) * (round % 2));
+        reset_write_checks_beside($sformatf("reset_rx round %0d", round), REG_ID, REG_ID, ID_VALUE, 32'h3);
         wait_restart("reset_rx");
         if (round == 3) begin
           // a second reset while the credits are being advertised again
@@ -1103,6 +1220,7 @@
           wait_restart("reset_rx second");
         end
         wait_quiet("reset_rx traffic", 60000);
+        wait_reset_checks();
       end
 
       // Exact credits: with issue held, the restart must return the free
@@ -1175,6 +1293,8 @@
         random_traffic(120, 1'b0);
         cycles(random_range(100, 300));
         reset_pulse(1'b0, 1'b0, 1'b1, RESET_CYCLES + round);
+        reset_write_checks($sformatf("reset_rx busy round %0d", round), read_only_registers[2 + round], REG_ID,
+                           ID_VALUE, 32'h3);
         wait_restart("reset_rx busy");
       end
       wait_quiet("reset_rx busy", 80000);
@@ -1376,6 +1496,7 @@
         random_traffic(150, 1'b0);
         cycles(random_range(150, 400));
         reset_pulse(1'b1, 1'b0, 1'b0, RESET_CYCLES + 4 * round);
+        reset_write_checks($sformatf("reset_core round %0d", round), REG_ID, REG_ID, ID_VALUE, 32'h3);
         read_expect(REG_ID, ID_VALUE, "ID after the core reset");
         read_expect(REG_CONTROL, 32'h3, "CONTROL after the core reset");
         wait_restart("reset_core");
@@ -1390,10 +1511,12 @@
       random_traffic(30, 1'b0);
       reset_pulse(1'b1, 1'b0, 1'b0, RESET_CYCLES);
       random_traffic(60, 1'b0);
+      reset_write_checks("reset_core early request", REG_STATUS, REG_ID, ID_VALUE, 32'h3);
       wait_restart("reset_core early request");
       wait_quiet("reset_core early request", 60000);
       clear_counters();
       random_traffic(80, 1'b0);
+      read_only_writes_live("reset_core counters");
       wait_quiet("reset_core counters", 60000);
       check_counters("reset_core");
     endtask
@@ -1422,6 +1545,8 @@
           request.order   = random_range(0, 2);
           request.delay   = random_range(0, 3);
           axi_transfer(request, result);
+          if (!result.aborted && result.write_response != RESP_OKAY)
+            fail($sformatf("write of CONTROL returned response %0d", result.write_response));
         end else begin
           register_read(address, value, response, aborted);
           if (!aborted && response != 0)
@@ -1450,6 +1575,7 @@
         cycles(random_range(100, 300));
         reset_pulse(1'b0, 1'b1, 1'b0, RESET_CYCLES + round);
         background_axi = 1'b0;
+        reset_write_checks($sformatf("reset_cfg round %0d", round), REG_ID, REG_ID, ID_VALUE, 32'h3);
         cycles(1);
         read_expect(REG_ID, ID_VALUE, "ID after the configuration reset");
         read_expect(REG_CONTROL, 32'h3, "CONTROL after the configuration reset");
@@ -1468,10 +1594,12 @@
         fail($sformatf("with issue held: %0d responses outstanding, %0d queue credits", board.expected_response_count,
                        die_queue_credits));
       reset_pulse(1'b0, 1'b1, 1'b0, RESET_CYCLES);
+      reset_write_checks("reset_cfg with issue held", REG_STATUS, REG_ID, ID_VALUE, 32'h3);
       wait_quiet("reset_cfg held requests");
 
       // counters run again from zero under the reset value of CONTROL
       reset_pulse(1'b0, 1'b1, 1'b0, RESET_CYCLES);
+      reset_write_checks("reset_cfg counters", REG_LOOKUPS, REG_LOOKUPS, 32'd0, 32'h3);
       cycles(4);
       counters_valid = 1'b1;
       model.clear_counts();
@@ -1540,7 +1668,9 @@
         assert_resets(core, cfg, rx);
         wait_ns(release_time - now_ns());
         release_resets(core, cfg, rx);
-        read_expect(REG_ID, ID_VALUE, "ID in the first cycle after the reset");
+        reset_write_checks($sformatf("reset_all round %0d", round), read_only_registers[round % 10], REG_ID,
+                           ID_VALUE, 32'h3);
+        read_expect(REG_ID, ID_VALUE, "ID after the reset");
         if (core || cfg)
           read_expect(REG_CONTROL, 32'h3, "CONTROL after the reset");
         if (core || rx)
@@ -1564,7 +1694,7 @@
       bit           aborted;
       axi_request_t request;
       axi_result_t  result;
-      bit [11:0]    unmapped [6] = '{12'h030, 12'h034, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
+      bit [11:0]    unmapped [8] = '{12'h030, 12'h033, 12'h034, 12'h100, 12'h7FC, 12'h800, 12'hFFC, 12'hFFF};
       bit [31:0]    counts_before [8];
       bit [31:0]    counts_after [8];
 
@@ -1589,12 +1719,19 @@
       end
       read_expect(REG_CONTROL, 32'h3, "CONTROL after unmapped writes");
 
-      // read-only registers ignore writes
-      write_expect(REG_ID, 32'h0, "ID");
-      write_expect(REG_STATUS, 32'h0, "STATUS");
-      write_expect(REG_LOOKUPS, 32'h1234, "LOOKUPS");
+      // read-only registers answer SLVERR and keep their value
+      write_expect(REG_ID, 32'h0, "ID", RESP_SLVERR);
+      write_expect(REG_STATUS, 32'h0, "STATUS", RESP_SLVERR);
+      write_expect(REG_LOOKUPS, 32'h1234, "LOOKUPS", RESP_SLVERR);
       read_expect(REG_ID, ID_VALUE, "ID after a write");
       read_expect(REG_LOOKUPS, 32'd0, "LOOKUPS after a write");
+      read_only_writes("axi reset values");
+      write_expect(12'h013, 32'hFFFF_FFFF, "LOOKUPS at byte 3", RESP_SLVERR);
+      write_expect(12'h02F, 32'hFFFF_FFFF, "TX_FLITS at byte 3", RESP_SLVERR);
+      write_expect(12'h007, 32'h3, "CONTROL at byte 3", RESP_OKAY);
+      write_expect(12'h00D, 32'h0, "COUNT_CLEAR at byte 1", RESP_OKAY);
+      read_expect(REG_CONTROL, 32'h3, "CONTROL after writes to read-only registers");
+      read_expect(REG_TX_FLITS, 32'(tx_flits), "TX_FLITS after writes to read-only registers");
 
       // strobes and write orders
       write_expect(REG_CONTROL, 32'h0, "CONTROL without byte 0", 2'b00, 4'b1110);
@@ -1688,6 +1825,8 @@
       end
       wait_quiet("axi link errors");
       check_counters("axi");
+      read_only_writes("axi with counts");
+      check_counters("axi after writes to read-only registers");
 
       // COUNT_EN stops every counter
       set_control(1'b1, 1'b0);
@@ -1716,6 +1855,7 @@
       // counts of mixed traffic
       make_pool(16, 900, 3);
       random_traffic(120, 1'b1);
+      read_only_writes_live("axi mixed");
       wait_quiet("axi counters", 60000);
       check_counters("axi mixed");
     endtask
