// ------------------------------------------------------------------
// vct_tb_test_pkg.sv
// Test sequences of the top-level testbench
// ------------------------------------------------------------------

`timescale 1ns/1ps

package vct_tb_test_pkg;

  import vct_tb_pkg::*;

  class vct_tests;

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    bit counters_valid = 1'b0;

    function void assert_resets(bit core, bit cfg, bit rx);
      if (core) begin
        reset_core_low = 1'b1;
        counters_valid = 1'b0;
        core_reset_event();
      end
      if (rx) begin
        reset_rx_low = 1'b1;
        rx_reset_event();
      end
      if (cfg) begin
        reset_cfg_low  = 1'b1;
        counters_valid = 1'b0;
        if (trace_enable)
          $display("TRACE %0.3f RESET cfg low", now_ns());
      end
    endfunction

    function void release_resets(bit core, bit cfg, bit rx);
      if (core) begin
        reset_core_low    = 1'b0;
        core_release_time = now_ns();
      end
      if (rx) begin
        reset_rx_low = 1'b0;
      end
      if (cfg) begin
        reset_cfg_low = 1'b0;
      end
      if (trace_enable)
        $display("TRACE %0.3f RESET release core=%0d cfg=%0d rx=%0d", now_ns(), core, cfg, rx);
    endfunction

    task reset_pulse(bit core, bit cfg, bit rx, int length);
      assert_resets(core, cfg, rx);
      #(length * core_period_ns);
      release_resets(core, cfg, rx);
    endtask

    // ------------------------------------------------------------------
    // Sequencer helpers
    // ------------------------------------------------------------------

    task cycles(int count);
      repeat (count) @(core_tick);
    endtask

    task wait_ns(real time_ns);
      #(time_ns);
    endtask

    function die_command_t new_command(die_action_e action);
      die_command_t command;
      command.action        = action;
      command.address       = '0;
      command.dirty         = 1'b0;
      command.data          = '0;
      command.header_gap    = 0;
      command.data_gap      = 0;
      command.count         = 0;
      command.no_credit     = 1'b0;
      command.window        = 1'b0;
      command.noisy         = 1'b0;
      command.reserved_kind = '0;
      return command;
    endfunction

    function void push_lookup(bit [35:0] address, bit window = 1'b0);
      die_command_t command;
      command         = new_command(DIE_LOOKUP);
      command.address = address;
      command.window  = window;
      die_commands.push_back(command);
    endfunction

    function void push_insert(bit [35:0] address, bit dirty, int header_gap = 0, int data_gap = 0,
                                        bit window = 1'b0);
      die_command_t command;
      command            = new_command(DIE_INSERT);
      command.address    = address;
      command.dirty      = dirty;
      command.data       = random_line();
      command.header_gap = header_gap;
      command.data_gap   = data_gap;
      command.window     = window;
      die_commands.push_back(command);
    endfunction

    function void push_idle(int count);
      die_command_t command;
      command       = new_command(DIE_IDLE);
      command.count = count;
      die_commands.push_back(command);
    endfunction

    function void push_link_error(int which);
      die_command_t command;
      if (which == 0) begin
        command               = new_command(DIE_RESERVED_KIND);
        command.reserved_kind = 4'(random_range(3, 16));
        command.address       = {random32(), 4'h0};
      end else if (which == 1) begin
        command       = new_command(DIE_RESERVED_VALID);
        command.count = random_range(0, 3);
      end else begin
        command       = new_command(DIE_START_RUNNING);
        command.count = random_range(0, 3);
      end
      die_commands.push_back(command);
    endfunction

    function void set_bank(int ready_percent, int latency_min, int latency_max);
      bank_ready_percent = ready_percent;
      bank_latency_min   = latency_min;
      bank_latency_max   = latency_max;
    endfunction

    function bit quiet();
      return die_commands.size() == 0 && !die_in_message && !die_need_start && die_link_running &&
             unconfirmed.size() == 0 && !episode_active && board.empty() && bank_pending == 0 &&
             die_queue_credits == QUEUE_PLACES && die_buffer_credits == BUFFER_LINES;
    endfunction

    task wait_quiet(string where, int limit = 40000);
      int count;
      count = 0;
      while (!quiet()) begin
        @(core_tick);
        count++;
        if (count > limit) begin
          fail($sformatf("%s: not idle after %0d cycles (die commands %0d, unconfirmed %0d, reset episode %0d, responses expected %0d, unmatched %0d, commands expected %0d, unmatched %0d, bank beats %0d, credits %0d and %0d)",
                         where, limit, die_commands.size(), unconfirmed.size(), episode_active,
                         board.expected_response_count, board.actual_response_count,
                         board.expected_command_count, board.actual_command_count, bank_pending,
                         die_queue_credits, die_buffer_credits));
          board.final_check();
          return;
        end
      end
    endtask

    task wait_restart(string where, int limit = 4000);
      int count;
      count = 0;
      while (episode_active || die_need_start || !die_link_running) begin
        @(core_tick);
        count++;
        if (count > limit) begin
          fail($sformatf("%s: no RESTART and link start within %0d cycles", where, limit));
          return;
        end
      end
    endtask

    task wait_sent(int limit = 20000);
      int count;
      count = 0;
      while (die_commands.size() > 0 || die_in_message) begin
        @(core_tick);
        count++;
        if (count > limit) begin
          fail($sformatf("the die could not send its requests within %0d cycles", limit));
          return;
        end
      end
    endtask

    // ------------------------------------------------------------------
    // AXI4-Lite access
    // ------------------------------------------------------------------

    int axi_number = 0;

    task axi_transfer(axi_request_t request, output axi_result_t result);
      int count;
      request.number = axi_number;
      axi_number++;
      axi_requests.push_back(request);
      count = 0;
      forever begin
        @(core_tick);
        count++;
        foreach (axi_results[i])
          if (axi_results[i].number == request.number) begin
            result = axi_results[i];
            axi_results.delete(i);
            return;
          end
        if (count > 3000) begin
          fail($sformatf("AXI4-Lite %s of %03h did not complete", request.write ? "write" : "read", request.address));
          foreach (axi_requests[i])
            if (axi_requests[i].number == request.number) begin
              axi_requests.delete(i);
              break;
            end
          result         = '{default: '0};
          result.aborted = 1'b1;
          return;
        end
      end
    endtask

    task register_read(bit [11:0] address, output bit [31:0] value, output bit [1:0] response,
                                 output bit aborted);
      axi_request_t request;
      axi_result_t  result;
      request         = '{default: '0};
      request.address = address;
      axi_transfer(request, result);
      value    = result.read_data;
      response = result.read_response;
      aborted  = result.aborted;
    endtask

    task register_write(bit [11:0] address, bit [31:0] value, output bit [1:0] response,
                                  input bit [3:0] strobe = 4'hF, input int order = 2, input int delay = 0);
      axi_request_t request;
      axi_result_t  result;
      request         = '{default: '0};
      request.write   = 1'b1;
      request.address = address;
      request.data    = value;
      request.strobe  = strobe;
      request.order   = order;
      request.delay   = delay;
      axi_transfer(request, result);
      response = result.aborted ? 2'b10 : result.write_response;
      if (result.aborted)
        fail($sformatf("AXI4-Lite write of %03h was cut off", address));
    endtask

    task read_expect(bit [11:0] address, bit [31:0] expected, string what, bit [1:0] expected_response = 2'b00);
      bit [31:0] value;
      bit [1:0]  response;
      bit        aborted;
      register_read(address, value, response, aborted);
      if (aborted)
        fail($sformatf("read of %s was cut off", what));
      else if (response != expected_response)
        fail($sformatf("read of %s at %03h: response %0d, expected %0d", what, address, response, expected_response));
      else if (value != expected)
        fail($sformatf("read of %s at %03h: %08h, expected %08h", what, address, value, expected));
    endtask

    task write_expect(bit [11:0] address, bit [31:0] value, string what, bit [1:0] expected_response = 2'b00,
                                bit [3:0] strobe = 4'hF, int order = 2, int delay = 0);
      bit [1:0] response;
      register_write(address, value, response, strobe, order, delay);
      if (response !== expected_response)
        fail($sformatf("write of %s at %03h: response %0d, expected %0d", what, address, response, expected_response));
    endtask

    task set_control(bit issue_enable, bit count_enable);
      write_expect(REG_CONTROL, {30'd0, count_enable, issue_enable}, "CONTROL");
      cycles(12);
    endtask

    function bit [31:0] idle_status();
      return {1'b0, 7'(BUFFER_LINES), 3'd0, 5'd0, 1'b0, 7'd0, 6'd0, 1'b1, 1'b1};
    endfunction

    task read_counters(output bit [31:0] values [8]);
      bit [1:0] response;
      bit       aborted;
      for (int r = 0; r < 8; r++) begin
        register_read(12'(REG_LOOKUPS + 4 * r), values[r], response, aborted);
        if (aborted || response != 0)
          fail($sformatf("counter read at %03h failed", REG_LOOKUPS + 4 * r));
      end
    endtask

    task read_status(output bit [31:0] status);
      bit [1:0] response;
      bit       aborted;
      register_read(REG_STATUS, status, response, aborted);
      if (aborted || response != 0)
        fail("STATUS read failed");
    endtask

    task check_idle_status(string where);
      bit [31:0] status;
      read_status(status);
      if (status != idle_status())
        fail($sformatf("%s: STATUS reads %08h on an idle block (PMT_USED %0d, QUEUE_USED %0d, VB_FREE %0d), expected %08h",
                       where, status, status[14:8], status[20:16], status[30:24], idle_status()));
    endtask

    // polls STATUS until a field reaches its value, and fails after the limit
    task wait_status(int low, int width, int value, string what, int limit = 60);
      bit [31:0] status;
      for (int i = 0; i < limit; i++) begin
        read_status(status);
        if (int'((status >> low) & ((32'd1 << width) - 1)) == value)
          return;
      end
      fail($sformatf("STATUS.%s reads %0d, expected %0d", what, int'((status >> low) & ((32'd1 << width) - 1)), value));
    endtask

    task read_stalls(output bit [31:0] value);
      bit [1:0] response;
      bit       aborted;
      register_read(REG_STALLS, value, response, aborted);
      if (aborted || response != 0)
        fail("STALL_CYCLES read failed");
    endtask

    // ------------------------------------------------------------------
    // Counters against the reference model
    // ------------------------------------------------------------------

    int     base_link_errors = 0;
    longint base_tx_flits    = 0;

    task clear_counters();
      write_expect(REG_COUNT_CLEAR, 32'd1, "COUNT_CLEAR");
      model.clear_counts();
      base_link_errors = link_errors_sent;
      base_tx_flits    = tx_flits;
      counters_valid   = 1'b1;
    endtask

    task check_counters(string where);
      bit [31:0] stalls;
      bit [1:0]  response;
      bit        aborted;
      if (!counters_valid) begin
        fail($sformatf("%s: counters were not cleared at a quiet point", where));
        return;
      end
      read_expect(REG_LOOKUPS,     32'(model.lookups),                "LOOKUPS");
      read_expect(REG_LOOKUP_HITS, 32'(model.lookup_hits),            "LOOKUP_HITS");
      read_expect(REG_INSERTS,     32'(model.inserts),                "INSERTS");
      read_expect(REG_EVICTIONS,   32'(model.evictions),              "EVICTIONS");
      read_expect(REG_WRITEBACKS,  32'(model.writebacks),             "WRITEBACKS");
      read_expect(REG_LINK_ERRORS, 32'(link_errors_sent - base_link_errors), "LINK_ERRORS");
      read_expect(REG_TX_FLITS,    32'(tx_flits - base_tx_flits),     "TX_FLITS");
      register_read(REG_STALLS, stalls, response, aborted);
      if (aborted || response != 0)
        fail("STALL_CYCLES read failed");
      $display("%s: %0d lookups, %0d hits, %0d inserts, %0d evictions, %0d writebacks, %0d link errors, %0d transmit flits, %0d stall cycles",
               where, model.lookups, model.lookup_hits, model.inserts, model.evictions, model.writebacks,
               link_errors_sent - base_link_errors, tx_flits - base_tx_flits, stalls);
    endtask

    // ------------------------------------------------------------------
    // Traffic
    // ------------------------------------------------------------------

    int pool_sets[$];

    function void make_pool(int count, int first, int step);
      pool_sets.delete();
      for (int i = 0; i < count; i++)
        pool_sets.push_back((first + i * step) % SETS);
    endfunction

    function void random_traffic(int count, bit with_errors, bit with_noise = 1'b0);
      for (int i = 0; i < count; i++) begin
        int        pick;
        int        set;
        bit [63:0] found;
        bit [35:0] address;
        pick    = random_range(0, 99);
        set     = pool_sets[random_range(0, pool_sets.size() - 1)];
        address = line_address(24'hA00 + 24'(random_range(0, 11)), set, random_range(0, 3));
        if (pick < 40) begin
          found = shadow.any_line(set);
          push_lookup(found[63] ? found[35:0] : address);
        end else if (pick < 55) begin
          push_lookup(address);
        end else if (pick < 92) begin
          if (chance(10))
            push_insert(address, chance(60), random_range(1, 40), random_range(0, 12));
          else
            push_insert(address, chance(60));
        end else if (pick < 96 || !with_errors) begin
          push_idle(random_range(1, 12));
        end else begin
          push_link_error(random_range(0, 2));
        end
        if (with_noise && die_commands.size() > 0 && chance(10))
          die_commands[die_commands.size() - 1].noisy = 1'b1;
      end
    endfunction

    // fills a set with eight sectors, each with the given lines dirty
    function void fill_set(int set, bit [23:0] first_tag, bit [3:0] lines, bit dirty);
      for (int w = 0; w < WAYS; w++)
        for (int l = 0; l < 4; l++)
          if (lines[l])
            push_insert(line_address(first_tag + 24'(w), set, l), dirty);
    endfunction

    // lines of the way that the next new sector in this set replaces
    function int victim_lines(int set, output bit [35:0] lines [4]);
      int way;
      way = shadow.victim_way(set);
      for (int l = 0; l < 4; l++)
        lines[l] = line_address(shadow.tag[set][way], set, l);
      return way;
    endfunction

    // ------------------------------------------------------------------
    // Link start
    // ------------------------------------------------------------------

    task link_up();
      int count;
      count = 0;
      while (!(die_link_running && die_queue_credits == QUEUE_PLACES && die_buffer_credits == BUFFER_LINES)) begin
        @(core_tick);
        count++;
        if (count > 3000) begin
          fail($sformatf("link did not start: running %0d, credits %0d and %0d", die_link_running,
                         die_queue_credits, die_buffer_credits));
          return;
        end
      end
    endtask

    // ------------------------------------------------------------------
    // Run basic
    // ------------------------------------------------------------------

    task run_basic();
      bit [35:0] lines [4];
      int        way;

      set_bank(80, 2, 20);
      clear_counters();

      // misses on the empty array
      for (int i = 0; i < 8; i++)
        push_lookup(line_address(24'h10 + 24'(i), 3 + 17 * i, i % 4));
      wait_quiet("basic misses");

      // inserts to free ways, then hits, then misses of the same lines
      for (int i = 0; i < 16; i++)
        push_insert(line_address(24'h100 + 24'(i), 40 + i, i % 4), i % 2);
      wait_quiet("basic inserts");
      for (int i = 0; i < 16; i++)
        push_lookup(line_address(24'h100 + 24'(i), 40 + i, i % 4));
      for (int i = 0; i < 16; i++)
        push_lookup(line_address(24'h100 + 24'(i), 40 + i, i % 4));
      wait_quiet("basic hits");

      // lines added to a present sector, and a present line inserted again
      push_insert(line_address(24'h200, 100, 0), 1'b0);
      push_insert(line_address(24'h200, 100, 1), 1'b1);
      push_insert(line_address(24'h200, 100, 2), 1'b0);
      wait_quiet("basic sector");
      push_insert(line_address(24'h200, 100, 1), 1'b0);
      push_insert(line_address(24'h200, 100, 2), 1'b1);
      wait_quiet("basic sector again");
      for (int l = 0; l < 4; l++)
        push_lookup(line_address(24'h200, 100, l));
      wait_quiet("basic sector lookups");

      // evictions with dirty lines, after touches that move the pseudo-LRU tree
      for (int w = 0; w < WAYS; w++)
        for (int l = 0; l < 4; l++)
          if (((w + l) % 3) != 0)
            push_insert(line_address(24'h300 + 24'(w), 200, l), (w + l) % 2);
      wait_quiet("basic fill");
      push_lookup(line_address(24'h303, 200, 1));
      push_lookup(line_address(24'h306, 200, 2));
      push_insert(line_address(24'h301, 200, 0), 1'b1);
      wait_quiet("basic touches");
      for (int k = 0; k < 10; k++) begin
        way = victim_lines(200, lines);
        push_insert(line_address(24'h400 + 24'(k), 200, k % 4), k % 3 == 0);
        for (int l = 0; l < 4; l++)
          push_lookup(lines[l]);
        wait_quiet("basic eviction");
      end

      // every path of the tree, with sectors of four dirty lines
      fill_set(300, 24'h500, 4'b1111, 1'b1);
      wait_quiet("basic full sectors");
      for (int k = 0; k < 20; k++) begin
        push_insert(line_address(24'h600 + 24'(k), 300, random_range(0, 3)), 1'b1);
        if (k % 5 == 4)
          wait_quiet("basic tree");
      end
      wait_quiet("basic tree end");

      // a way emptied by lookups is chosen before the pseudo-LRU way
      fill_set(400, 24'h700, 4'b0001, 1'b1);
      wait_quiet("basic empty way fill");
      push_lookup(line_address(24'h705, 400, 0));
      push_insert(line_address(24'h7F0, 400, 3), 1'b0);
      push_lookup(line_address(24'h705, 400, 0));
      push_lookup(line_address(24'h7F0, 400, 3));
      wait_quiet("basic empty way");

      check_counters("basic");
    endtask

    // ------------------------------------------------------------------
    // Run workload
    // ------------------------------------------------------------------

    task run_workload();
      int        rx_sets [32];
      int        pattern [12] = '{0, 1, 2, 0, 1, 0, 2, 1, 0, 2, 1, 0};
      int        hit_index;
      int        miss_index;
      int        insert_index;
      int        stream;
      int        first_accept;
      int        departure;
      longint    accesses;
      longint    first_cycle;
      longint    last_cycle;
      longint    flits;
      longint    tx_cycles;
      real       tag_rate;
      real       rx_rate;
      real       tx_rate;
      longint    writebacks;
      longint    return_cycle [$];
      bit        direct_return [$];
      int        window_start;
      int        window_end;

      set_bank(100, 4, 14);
      for (int k = 0; k < 32; k++)
        rx_sets[k] = 8 + 32 * k;

      // sets of eight ways with one dirty line each
      for (int r = 0; r < 8; r++)
        for (int k = 0; k < 32; k++)
          push_insert(line_address(24'h1000 + 24'(r), rx_sets[k], r % 4), 1'b1);
      wait_quiet("workload receive setup");

      // receive window: each dirty insert evicts one dirty line
      window_flits = 0;
      window_idle  = 0;
      writebacks = model.writebacks;
      for (int r = 8; r < 16; r++)
        for (int k = 0; k < 32; k++)
          push_insert(line_address(24'h1000 + 24'(r), rx_sets[k], r % 4), 1'b1, 0, 0, 1'b1);
      wait_quiet("workload receive window");
      if (model.writebacks - writebacks != 256)
        fail($sformatf("the 256 inserts of the receive window wrote back %0d lines", model.writebacks - writebacks));
      rx_rate = real'(window_flits) / real'(window_flits + window_idle);

      // sectors of four lines for the transmit window
      for (int l = 0; l < 4; l++)
        for (int k = 0; k < 64; k++)
          push_insert(line_address(24'h2000, 1 + 16 * k, l), k % 2);
      wait_quiet("workload transmit setup");

      // transmit window: lookups that hit sequential lines of one sector
      record_enable = 1'b1;
      message_records.delete();
      tx_flit_cycles.delete();
      credit_records.delete();
      for (int k = 0; k < 64; k++)
        for (int l = 0; l < 4; l++)
          push_lookup(line_address(24'h2000, 1 + 16 * k, l));
      wait_quiet("workload transmit window");
      record_enable = 1'b0;
      tx_rate   = 0.0;
      flits     = 0;
      tx_cycles = 0;
      if (message_records.size() != 256) begin
        fail($sformatf("transmit window saw %0d messages instead of 256 LINEs", message_records.size()));
      end else begin
        first_cycle = message_records[16].first;
        last_cycle  = message_records[239].last;
        foreach (tx_flit_cycles[i])
          if (tx_flit_cycles[i] >= first_cycle && tx_flit_cycles[i] <= last_cycle)
            flits++;
        tx_cycles = last_cycle - first_cycle + 1;
        tx_rate   = real'(flits) / real'(tx_cycles);
      end

      // lines for the hits of the tag-port window
      for (int k = 0; k < 256; k++)
        push_insert(line_address(24'h3000, 2 + 4 * k, 0), k % 2);
      wait_quiet("workload tag setup");

      // Tag-port window: the queue is filled while issue is held, then a mix of
      // hits, misses and inserts that neither link can starve keeps it full.
      set_control(1'b0, 1'b1);
      first_accept = accepted_count;
      hit_index    = 0;
      miss_index   = 0;
      insert_index = 0;
      stream       = 600;
      for (int i = 0; i < stream; i++) begin
        case (pattern[i % 12])
          0: begin
            push_lookup(line_address(24'h3000, 2 + 4 * hit_index, 0));
            hit_index++;
          end
          1: begin
            push_lookup(line_address(24'hF00000 + 24'(miss_index), (4 * miss_index) % SETS, 1));
            miss_index++;
          end
          default: begin
            push_insert(line_address(24'h3100, 3 + 4 * insert_index, 2), 1'b0);
            insert_index++;
          end
        endcase
      end
      while (die_queue_credits > 0)
        @(core_tick);
      wait_ns(CONFIRM_NS + 50.0);
      record_enable = 1'b1;
      credit_records.delete();
      departure = queue_credits_total - QUEUE_PLACES;
      if (departure != first_accept)
        fail($sformatf("tag window: %0d requests left the queue before the window, %0d expected", departure, first_accept));
      set_control(1'b1, 1'b1);
      wait_quiet("workload tag window");
      record_enable = 1'b0;

      // Each departure is dated by the header that returns its credit. A
      // header with one credit that does not follow a data flit was not held
      // behind a LINE or WRITEBACK, so it leaves a fixed time after the issue.
      // The window runs between two such returns a whole number of mix
      // periods apart, where the tag-port schedule is in the same phase, so
      // neither end gains or loses the row write of a request at its edge.
      foreach (credit_records[i])
        for (int j = 0; j < credit_records[i].queue_credits; j++) begin
          return_cycle.push_back(credit_records[i].cycle);
          direct_return.push_back(credit_records[i].queue_credits == 1 && !credit_records[i].after_data);
        end
      window_start = -1;
      window_end   = -1;
      for (int k = $size(pattern); k < stream - QUEUE_PLACES && k < return_cycle.size(); k++)
        if (direct_return[k]) begin
          window_start = k;
          break;
        end
      if (window_start >= 0)
        for (int k = window_start + $size(pattern); k < stream - QUEUE_PLACES && k < return_cycle.size();
             k += $size(pattern))
          if (direct_return[k])
            window_end = k;

      accesses    = 0;
      first_cycle = 0;
      last_cycle  = 0;
      tag_rate    = 0.0;
      if (window_end < 0) begin
        fail($sformatf("tag window: no two direct credit returns a whole number of mix periods apart among %0d departures",
                       return_cycle.size()));
      end else begin
        for (int k = window_start; k < window_end; k++)
          accesses += model.cost[accepted_order[departure + k]];
        first_cycle = return_cycle[window_start];
        last_cycle  = return_cycle[window_end];
        tag_rate    = real'(accesses) / real'(last_cycle - first_cycle);
      end

      $display("tag window: departures %0d to %0d, %0d accesses in %0d core cycles", window_start, window_end,
               accesses, last_cycle - first_cycle);
      $display("receive window: %0d flits, %0d idle cycles", window_flits, window_idle);
      $display("transmit window: %0d flits in %0d cycles", flits, tx_cycles);

      // Six decimals keep a shortfall of one cycle in these windows visible,
      // and the checks compare the counts themselves.
      $display("FIGURE tag_accesses_per_cycle %0.6f", tag_rate);
      $display("FIGURE rx_flits_per_fclk_cycle %0.6f", rx_rate);
      $display("FIGURE tx_flits_per_fclk_cycle %0.6f", tx_rate);

      // more accesses than cycles would mean a request issued beside a row write
      if (window_end >= 0 && accesses < last_cycle - first_cycle)
        fail($sformatf("tag port sustains %0d accesses in %0d cycles (%0.6f per cycle), below 1.0", accesses,
                       last_cycle - first_cycle, tag_rate));
      if (window_end >= 0 && accesses > last_cycle - first_cycle)
        fail($sformatf("tag window holds %0d accesses in %0d cycles, more than one tag port serves", accesses,
                       last_cycle - first_cycle));
      if (window_idle > 0)
        fail($sformatf("receive link sends %0d flits in %0d cycles (%0.6f per cycle), below 1.0", window_flits,
                       window_flits + window_idle, rx_rate));
      if (tx_cycles > 0 && flits < tx_cycles)
        fail($sformatf("transmit link sends %0d flits in %0d cycles (%0.6f per cycle), below 1.0", flits, tx_cycles,
                       tx_rate));
    endtask

    // ------------------------------------------------------------------
    // Run same_set
    // ------------------------------------------------------------------

    task run_same_set();
      bit [35:0] lines [4];
      bit [35:0] address;
      bit [35:0] found;
      int        way;

      set_bank(70, 2, 24);
      clear_counters();

      // lookup right behind the insert of the same line
      for (int i = 0; i < 8; i++) begin
        address = line_address(24'h500 + 24'(i), 500 + i, i % 4);
        push_insert(address, i % 2);
        push_lookup(address);
      end
      wait_quiet("same_set insert then lookup");

      // two lookups of one line
      for (int i = 0; i < 8; i++)
        push_insert(line_address(24'h520 + 24'(i), 520 + i, 3 - i % 4), 1'b1);
      wait_quiet("same_set two lookups setup");
      for (int i = 0; i < 8; i++) begin
        push_lookup(line_address(24'h520 + 24'(i), 520 + i, 3 - i % 4));
        push_lookup(line_address(24'h520 + 24'(i), 520 + i, 3 - i % 4));
      end
      wait_quiet("same_set two lookups");

      // the same with clean lines and the neighbor stalled, so that the
      // second lookup meets the first one's read while it is held
      for (int i = 0; i < 8; i++)
        push_insert(line_address(24'h530 + 24'(i), 530 + i, i % 4), 1'b0);
      wait_quiet("same_set held read setup");
      set_bank(0, 2, 24);
      for (int i = 0; i < 8; i++) begin
        push_lookup(line_address(24'h530 + 24'(i), 530 + i, i % 4));
        push_lookup(line_address(24'h530 + 24'(i), 530 + i, i % 4));
      end
      wait_sent();
      wait_ns(CONFIRM_NS + 50.0);
      set_bank(70, 2, 24);
      wait_quiet("same_set held read");

      // insert evicting a dirty line, then at once a lookup of that line
      for (int s = 0; s < 16; s++)
        fill_set(540 + s, 24'h540, 4'(1 + s % 15), 1'b1);
      wait_quiet("same_set eviction setup");
      for (int s = 0; s < 8; s++) begin
        way = victim_lines(540 + s, lines);
        push_insert(line_address(24'h5F0, 540 + s, s % 4), 1'b1);
        push_lookup(lines[0]);
        push_lookup(lines[s % 4]);
      end
      wait_quiet("same_set eviction then lookup");

      // the same with the neighbor stalled, so that each lookup waits
      // behind the evicting insert's held read
      set_bank(0, 2, 24);
      for (int s = 8; s < 16; s++) begin
        way = victim_lines(540 + s, lines);
        push_insert(line_address(24'h5F0, 540 + s, s % 4), 1'b1);
        push_lookup(lines[s % 4]);
      end
      wait_sent();
      wait_ns(CONFIRM_NS + 50.0);
      set_bank(70, 2, 24);
      wait_quiet("same_set held eviction then lookup");

      // insert evicting four dirty lines, a hit, and another insert, back to back
      for (int s = 0; s < 4; s++)
        fill_set(560 + s, 24'h560, 4'b1111, 1'b1);
      wait_quiet("same_set four-line setup");
      for (int s = 0; s < 4; s++) begin
        way   = victim_lines(560 + s, lines);
        found = line_address(shadow.tag[560 + s][(way + 3) % WAYS], 560 + s, 2);
        push_insert(line_address(24'h5E0, 560 + s, 1), 1'b1);
        push_lookup(found);
        push_insert(line_address(24'h5E1, 560 + s, 3), 1'b0);
        push_lookup(lines[1]);
      end
      wait_quiet("same_set insert hit insert");

      // a line inserted twice, then looked up
      for (int i = 0; i < 8; i++) begin
        address = line_address(24'h580 + 24'(i), 580 + i, i % 4);
        push_insert(address, i % 2);
        push_insert(address, (i / 2) % 2);
        push_lookup(address);
        push_lookup(address);
      end
      wait_quiet("same_set double insert");

      // storms on four sets
      make_pool(4, 600, 1);
      for (int round = 0; round < 6; round++) begin
        random_traffic(60, 1'b0);
        wait_quiet("same_set storm");
      end
      check_counters("same_set");
    endtask

    // ------------------------------------------------------------------
    // Run pmt_full
    // ------------------------------------------------------------------

    task run_pmt_full();
      bit [35:0] lines [4];
      bit [31:0] status;
      int        way;
      int        most_used;

      set_bank(100, 2, 10);
      for (int k = 0; k < 160; k++)
        push_insert(line_address(24'h800, k, k % 4), k % 3 == 0);
      for (int s = 0; s < 12; s++)
        fill_set(640 + s, 24'h810, 4'b1111, 1'b1);
      wait_quiet("pmt_full setup", 80000);

      // back-to-back hits and inserts against a slow neighbor
      set_bank(30, 30, 90);
      clear_counters();
      for (int k = 0; k < 160; k++) begin
        push_lookup(line_address(24'h800, k, k % 4));
        if (k % 3 == 2)
          push_insert(line_address(24'h820, 700 + k, k % 4), k % 2);
      end
      most_used = 0;
      while (die_commands.size() > 0) begin
        read_status(status);
        if (int'(status[14:8]) > most_used)
          most_used = int'(status[14:8]);
      end
      note($sformatf("pending-miss table use reached %0d entries under the slow neighbor", most_used));
      if (most_used < 24)
        fail($sformatf("pending-miss table use reached only %0d entries; the run did not hold it nearly full", most_used));

      // inserts evicting four dirty lines, returned out of order, each followed
      // at once by a hit and another insert of the same set
      for (int s = 0; s < 12; s++) begin
        way = victim_lines(640 + s, lines);
        push_insert(line_address(24'h830, 640 + s, s % 4), 1'b1);
        push_lookup(line_address(shadow.tag[640 + s][(way + 5) % WAYS], 640 + s, 3));
        push_insert(line_address(24'h831, 640 + s, (s + 1) % 4), 1'b0);
      end
      wait_quiet("pmt_full", 120000);

      // The table held deep, round by round: pending reads in entries 32 to
      // 62, then in the top four of a full table, then in entries 0 to 31.
      set_bank(100, 2, 10);
      hit_pool.delete();
      for (int i = 0; i < 62; i++) begin
        hit_pool.push_back(line_address(24'h87F, 230 + i, i % 4));
        push_insert(hit_pool[i], i % 2);
      end
      for (int s = 0; s < 8; s++)
        fill_set(300 + s, 24'h860, 4'b1111, 1'b1);
      wait_quiet("pmt_full deep setup", 80000);
      foreach (high_chunks[round])
        deep_round(round, 56 + round, '{32 + round, 40 + round, 48 + round}, 160, 300 + round, 16, high_chunks[round],
                   25 + round);
      deep_round(8, 64, '{63, 60, 61}, 360, -1, 16, 7, 34);
      deep_round(9, 64, '{62, 57, 58}, 360, -1, 16, 6, 34);
      for (int round = 0; round < 8; round++)
        deep_round(10 + round, 33 + round, '{round, 8 + round, 16 + round, 24 + round}, 310, -1, 0, round % 4,
                   round < 4 ? 0 : 3 + round);

      set_bank(100, 2, 10);
      check_counters("pmt_full");
    endtask

    // ------------------------------------------------------------------
    // Deep table rounds
    // ------------------------------------------------------------------

    localparam int STREAM_CYCLES = 600;

    bit [35:0] hit_pool[$];

    // Lookups of lines that no pending request holds, released at once from
    // a full queue while the neighbor is stalled. They must all miss without
    // waiting for the neighbor, and without a same-set stall where their sets
    // differ. The span of their MISS flits is returned in transmit cycles.
    task miss_stream(bit [35:0] addresses [$], string where, bit distinct_sets, output int span);
      bit [31:0] stalls_before;
      bit [31:0] stalls_after;
      longint    start;
      int        misses;

      set_control(1'b0, 1'b1);
      foreach (addresses[i]) begin
        if (shadow.line_present(addresses[i]))
          fail($sformatf("%s: line %09h of the stream is present", where, addresses[i]));
        push_lookup(addresses[i]);
      end
      wait_sent();
      wait_ns(CONFIRM_NS + 50.0);
      read_stalls(stalls_before);
      message_records.delete();
      record_enable = 1'b1;
      start = core_cycle;
      set_control(1'b1, 1'b1);
      while (message_records.size() < addresses.size() && core_cycle - start < STREAM_CYCLES)
        @(core_tick);
      record_enable = 1'b0;
      tx_flit_cycles.delete();
      credit_records.delete();
      misses = 0;
      foreach (message_records[i])
        if (message_records[i].kind == KIND_MISS)
          misses++;
      span = message_records.size() > 0 ?
             int'(message_records[message_records.size() - 1].first - message_records[0].first + 1) : 0;
      read_stalls(stalls_after);
      if (misses != addresses.size())
        fail($sformatf("%s: %0d of %0d lookups returned MISS within %0d cycles while the neighbor held the pending requests of their sets",
                       where, misses, addresses.size(), STREAM_CYCLES));
      if (distinct_sets && stalls_after != stalls_before)
        fail($sformatf("%s: STALL_CYCLES rose by %0d over lookups of distinct sets on lines that no pending request holds",
                       where, stalls_after - stalls_before));
    endtask

    int high_chunks [8] = '{6, 5, 4, 3, 2, 6, 7, 7};

    // A batch held by the stalled neighbor fills the table to depth entries:
    // inserts to empty ways of consecutive sets from first_set, lookup hits at
    // the given positions, and last, where full_set is given, an insert that
    // evicts four dirty lines of that set. The writes of the first freed
    // inserts then complete. Lookups of other lines of 30 held sets from
    // position stream_start run past the rest, and lookups of the held lines
    // wait for them.
    task deep_round(int round, int depth, int hit_at [], int first_set, int full_set, int freed, int pair_chunk,
                    int stream_start);
      int        span [3];
      int        control_span [2];
      int        inserts;
      int        last;
      int        first_hit;
      bit [23:0] tag;
      bit [35:0] batch [$];
      bit [35:0] stream [$];
      bit [35:0] evicted [4];

      tag            = 24'h880 + 24'(round);
      inserts        = depth - hit_at.size();
      last           = full_set >= 0 ? depth - 2 : depth - 1;
      first_hit      = depth;
      foreach (hit_at[i])
        if (hit_at[i] < first_hit)
          first_hit = hit_at[i];
      span           = '{0, 0, 0};
      control_span   = '{0, 0};
      bank_top_entry = 0;

      set_bank(0, 30, 30);
      for (int k = 0; k < depth; k++) begin
        if (k inside {hit_at}) begin
          batch.push_back(hit_pool.pop_front());
          push_lookup(batch[k]);
        end else if (k == depth - 1 && full_set >= 0) begin
          void'(victim_lines(full_set, evicted));
          batch.push_back(line_address(tag, full_set, round % 4));
          push_insert(batch[k], 1'b1);
        end else begin
          batch.push_back(line_address(tag, first_set + k, k % 4));
          push_insert(batch[k], k % 2);
        end
      end
      wait_sent();
      wait_ns(CONFIRM_NS + 50.0);
      wait_status(8, 7, depth, "PMT_USED with the batch held");
      wait_status(24, 7, BUFFER_LINES - inserts, "VB_FREE with the batch held");

      // the neighbor takes the writes of the first inserts only
      if (freed > 0) begin
        bank_accept_budget = freed;
        set_bank(100, 30, 30);
        wait_status(8, 7, depth - freed, "PMT_USED after the first writes");
        set_bank(0, 30, 30);
        bank_accept_budget = -1;
        wait_status(24, 7, BUFFER_LINES - inserts + freed, "VB_FREE after the first writes");
      end

      // Other lines of the held sets, 15 distinct sets at a time behind a
      // lookup of a free set, each after the same stream to sets with
      // nothing pending. Both must leave at the same rate.
      for (int part = 0; part < 2; part++) begin
        stream.delete();
        stream.push_back(line_address(24'h8A1, 1000, 0));
        for (int k = stream_start + 15 * part; k < stream_start + 15 + 15 * part; k++)
          stream.push_back(line_address(24'h8A0, (set_of(batch[k]) + 512) % SETS, line_of(batch[k]) + 1 + k % 3));
        miss_stream(stream, $sformatf("deep round %0d control %0d", round, part), 1'b1, control_span[part]);
        stream.delete();
        stream.push_back(line_address(24'h8A1, 1000, 0));
        for (int k = stream_start + 15 * part; k < stream_start + 15 + 15 * part; k++)
          stream.push_back({batch[k][35:2], 2'(line_of(batch[k]) + 1 + k % 3)});
        miss_stream(stream, $sformatf("deep round %0d stream %0d", round, part), 1'b1, span[part]);
        if (span[part] > control_span[part])
          fail($sformatf("deep round %0d stream %0d: lookups of free lines of held sets left over %0d transmit cycles, against %0d for sets with nothing pending",
                         round, part, span[part], control_span[part]));
      end

      // two other lines of each held set of one group of eight, back to back
      stream.delete();
      for (int k = 8 * pair_chunk; k < 8 * pair_chunk + 8; k++)
        if (k >= freed && k <= last) begin
          stream.push_back({batch[k][35:2], 2'(line_of(batch[k]) + 1)});
          stream.push_back({batch[k][35:2], 2'(line_of(batch[k]) + 2)});
        end
      miss_stream(stream, $sformatf("deep round %0d pairs", round), 1'b0, span[2]);

      // Later requests of held lines, behind a lookup of a free set: MISS
      // after LINE, MISS after WRITEBACK, and LINE with the inserted data.
      // The first waits at the queue head until the neighbor moves. Reads
      // then return in command order, so each later one that follows the
      // order of the table still finds its pending request.
      set_control(1'b0, 1'b1);
      push_lookup(line_address(24'h8A2, 1001, 0));
      foreach (hit_at[i])
        push_lookup(batch[hit_at[i]]);
      if (full_set >= 0) begin
        push_lookup(evicted[0]);
        push_lookup(evicted[3]);
      end
      for (int k = first_hit + 1; k < depth - 1; k += 8)
        if (!(k inside {hit_at}))
          push_lookup(batch[k]);
      wait_sent();
      wait_ns(CONFIRM_NS + 50.0);
      set_control(1'b1, 1'b1);
      cycles(300);
      set_bank(35, 30, 30);
      wait_quiet("pmt_full deep round", 40000);
      $display("deep round %0d: %0d entries held, top entry %0d, miss streams over %0d (%0d), %0d (%0d) and %0d transmit cycles",
               round, depth, bank_top_entry, span[0], control_span[0], span[1], control_span[1], span[2]);
      check_idle_status($sformatf("deep round %0d", round));
    endtask

    // ------------------------------------------------------------------
    // Run insert_gap
    // ------------------------------------------------------------------

    task run_insert_gap();
      bit [35:0] address;

      set_bank(80, 2, 20);
      clear_counters();
      for (int i = 0; i < 24; i++)
        push_insert(line_address(24'h900 + 24'(i), 800 + i, 0), 1'b1);
      wait_quiet("insert_gap setup");

      for (int i = 0; i < 12; i++) begin
        address = line_address(24'h940 + 24'(i), 850 + 2 * i, i % 4);
        push_lookup(line_address(24'h900 + 24'(2 * i), 800 + 2 * i, 0));
        push_insert(address, i % 2, random_range(40, 400), i % 3 == 0 ? random_range(20, 200) : 0);
        push_lookup(address);
        push_insert(line_address(24'h940 + 24'(i), 850 + 2 * i, (i + 1) % 4), 1'b1, random_range(1, 60));
        push_lookup(line_address(24'h900 + 24'(2 * i + 1), 800 + 2 * i + 1, 0));
        push_lookup(line_address(24'h940 + 24'(i), 850 + 2 * i, (i + 1) % 4));
      end
      wait_quiet("insert_gap", 80000);

      // a present line inserted again after a pause
      address = line_address(24'h990, 900, 2);
      push_insert(address, 1'b1);
      push_insert(address, 1'b0, 300, 100);
      push_lookup(address);
      wait_quiet("insert_gap present line");
      check_counters("insert_gap");
    endtask

    // ------------------------------------------------------------------
    // Run reset_rx
    // ------------------------------------------------------------------

    task run_reset_rx();
      int accepted_before;
      int inserts_queued;

      set_bank(80, 2, 24);
      make_pool(48, 100, 7);

      // in mid-traffic, with an insert waiting for its data
      for (int round = 0; round < 4; round++) begin
        random_traffic(40, 1'b0);
        push_insert(line_address(24'hB00 + 24'(round), 50 + round, round), 1'b1,
                    round % 2 == 0 ? 80 : 0, round % 2 == 0 ? 0 : 80);
        random_traffic(40, 1'b0);
        while (!(die_in_message && die_commands.size() <= 40))
          @(core_tick);
        cycles(random_range(0, 20));
        reset_pulse(1'b0, 1'b0, 1'b1, RESET_CYCLES + random_range(0, 12) * (round % 2));
        wait_restart("reset_rx");
        if (round == 3) begin
          // a second reset while the credits are being advertised again
          cycles(random_range(0, 6));
          reset_pulse(1'b0, 1'b0, 1'b1, RESET_CYCLES);
          wait_restart("reset_rx second");
        end
        wait_quiet("reset_rx traffic", 60000);
      end

      // Exact credits: with issue held, the restart must return the free
      // places and lines alone, with the cut-off insert's line freed.
      set_control(1'b0, 1'b1);
      for (int i = 0; i < 6; i++)
        push_lookup(line_address(24'hB10, 200 + i, i % 4));
      for (int i = 0; i < 4; i++)
        push_insert(line_address(24'hB20, 210 + i, i % 4), 1'b1);
      wait_sent();
      wait_ns(CONFIRM_NS + 50.0);
      accepted_before = 10;
      inserts_queued  = 4;
      if (die_queue_credits != QUEUE_PLACES - accepted_before || die_buffer_credits != BUFFER_LINES - inserts_queued)
        fail($sformatf("credits before the reset are %0d and %0d", die_queue_credits, die_buffer_credits));
      push_insert(line_address(24'hB30, 220, 1), 1'b1, 200, 0);
      while (!die_in_header_gap)
        @(core_tick);
      cycles(10);
      reset_pulse(1'b0, 1'b0, 1'b1, RESET_CYCLES);
      wait_restart("reset_rx held");
      wait_ns(300.0);
      if (die_queue_credits != QUEUE_PLACES - accepted_before || die_buffer_credits != BUFFER_LINES - inserts_queued)
        fail($sformatf("after the restart the die holds %0d queue and %0d buffer credits, expected %0d and %0d",
                       die_queue_credits, die_buffer_credits, QUEUE_PLACES - accepted_before,
                       BUFFER_LINES - inserts_queued));

      // the credits just returned are spent at once and fill the queue
      for (int i = 0; i < QUEUE_PLACES - accepted_before; i++)
        push_lookup(line_address(24'hB40, 230 + i, 0));
      wait_sent();
      wait_ns(300.0);
      if (die_queue_credits != 0)
        fail($sformatf("%0d queue credits returned while issue is held and the queue is full", die_queue_credits));
      set_control(1'b1, 1'b1);
      wait_quiet("reset_rx held queue");

      // Start words that answer an earlier RESTART, with issue held so that
      // the credits of every restart are known. The late start word leaves
      // at a swept time after the second release, and once after the next
      // RESTART has arrived.
      set_control(1'b0, 1'b1);
      for (int i = 0; i < 5; i++)
        push_lookup(line_address(24'hB50, 240 + i, i % 4));
      for (int i = 0; i < 3; i++)
        push_insert(line_address(24'hB58, 250 + i, i % 4), 1'b1);
      wait_sent();
      wait_ns(CONFIRM_NS + 50.0);
      foreach (stale_delays[i])
        stale_start(stale_delays[i], QUEUE_PLACES - 8, BUFFER_LINES - 3);
      earlier_start(QUEUE_PLACES - 8, BUFFER_LINES - 3);

      // traffic resumes on the credits of the last restart alone
      for (int i = 0; i < QUEUE_PLACES - 8; i++)
        push_lookup(line_address(24'hB50, 240 + i % 5, i % 4));
      wait_sent();
      wait_ns(300.0);
      if (die_queue_credits != 0 || die_buffer_credits != BUFFER_LINES - 3)
        fail($sformatf("after the late start words the die holds %0d queue and %0d buffer credits with the queue full, expected 0 and %0d",
                       die_queue_credits, die_buffer_credits, BUFFER_LINES - 3));
      set_control(1'b1, 1'b1);
      for (int i = 0; i < 3; i++)
        push_lookup(line_address(24'hB58, 250 + i, i % 4));
      random_traffic(60, 1'b0);
      wait_quiet("reset_rx late start words");

      // many resets against a busy queue and a slow neighbor
      set_bank(50, 10, 60);
      for (int round = 0; round < 3; round++) begin
        random_traffic(120, 1'b0);
        cycles(random_range(100, 300));
        reset_pulse(1'b0, 1'b0, 1'b1, RESET_CYCLES + round);
        wait_restart("reset_rx busy");
      end
      wait_quiet("reset_rx busy", 80000);

      // cut-off inserts with the other buffer lines held
      buffer_cut_off(BUFFER_LINES - 1, 1'b0, 24'hB60);
      buffer_cut_off(BUFFER_LINES - 2, 1'b1, 24'hB64);
      buffer_cut_off(random_range(8, 40), 1'b0, 24'hB68);
    endtask

    // ------------------------------------------------------------------
    // Late start words
    // ------------------------------------------------------------------

    int stale_delays [8] = '{0, 1, 2, 3, 4, 6, 12, -1};

    task wait_restarts(int count, string where);
      int cycles_waited;
      cycles_waited = 0;
      while (restart_count < count) begin
        @(core_tick);
        cycles_waited++;
        if (cycles_waited > 4000) begin
          fail($sformatf("%s: no RESTART within 4000 cycles", where));
          return;
        end
      end
    endtask

    task read_link_errors(output bit [31:0] value);
      bit [1:0] response;
      bit       aborted;
      register_read(REG_LINK_ERRORS, value, response, aborted);
      if (aborted || response != 0)
        fail("LINK_ERRORS read failed");
    endtask

    // With the start word held, the link must stay down: no credit, no link
    // error, and LINK_RUNNING low. Then the die answers the last RESTART, and
    // the restart must return exactly the free places and lines.
    task held_start_checks(string where, bit [31:0] errors_before, int free_places, int free_lines);
      bit [31:0] status;
      bit [31:0] errors;
      cycles(300);
      read_status(status);
      read_link_errors(errors);
      if (status[1])
        fail($sformatf("%s: LINK_RUNNING is set before the start word of RESTART %0d", where, die_restart_number));
      if (errors != errors_before)
        fail($sformatf("%s: LINK_ERRORS moved from %0d to %0d on a start word of an earlier RESTART", where,
                       errors_before, errors));
      if (die_queue_credits != 0 || die_buffer_credits != 0)
        fail($sformatf("%s: %0d queue and %0d buffer credits before the start word", where, die_queue_credits,
                       die_buffer_credits));
      die_start_hold = 1'b0;
      wait_restart(where);
      wait_ns(300.0);
      if (die_queue_credits != free_places || die_buffer_credits != free_lines)
        fail($sformatf("%s: the restart returns %0d queue and %0d buffer credits, expected %0d and %0d", where,
                       die_queue_credits, die_buffer_credits, free_places, free_lines));
      read_status(status);
      if (!status[1])
        fail($sformatf("%s: LINK_RUNNING is low after the start word", where));
    endtask

    // The die holds its start word for RESTART n over a second receive
    // reset, and sends it delay die cycles after that release, or once
    // RESTART n+1 has arrived when delay is below 0.
    task stale_start(int delay, int free_places, int free_lines);
      bit [31:0] errors_before;
      int        restarts;
      bit [7:0]  number;
      real       release_time;
      string     where;
      string     order;

      where = $sformatf("late start word, delay %0d", delay);
      read_link_errors(errors_before);
      restarts       = restart_count;
      die_start_hold = 1'b1;
      reset_pulse(1'b0, 1'b0, 1'b1, RESET_CYCLES);
      wait_restarts(restarts + 1, where);
      number = die_restart_number;
      cycles(random_range(0, 8));
      reset_pulse(1'b0, 1'b0, 1'b1, RESET_CYCLES);
      release_time = now_ns();
      if (delay >= 0) begin
        wait_ns(delay * 1.25);
        die_stale_starts.push_back(number);
        order = restart_count > restarts + 1 ? "after" : "before";
        note($sformatf("%s: start word of RESTART %0d sent %0.1f ns after the release, %s RESTART %0d arrived",
                       where, number, now_ns() - release_time, order, 8'(number + 1)));
        wait_restarts(restarts + 2, where);
      end else begin
        wait_restarts(restarts + 2, where);
        die_stale_starts.push_back(number);
        note($sformatf("%s: start word of RESTART %0d sent %0.1f ns after the release, after RESTART %0d arrived",
                       where, number, now_ns() - release_time, 8'(number + 1)));
      end
      held_start_checks(where, errors_before, free_places, free_lines);
    endtask

    // A LOOKUP leaves under the credits of RESTART n as rst_rx_n is
    // asserted, and the die then sends the start word of RESTART n again
    // after RESTART n+1. The LOOKUP is lost, RESTART n+1 names the request
    // before it, and the old start word starts nothing.
    task earlier_start(int free_places, int free_lines);
      bit [31:0] errors_before;
      bit [15:0] rtag_before;
      int        restarts;
      int        sent;
      int        lost_before;
      bit [7:0]  number;

      read_link_errors(errors_before);
      rtag_before = last_confirmed_rtag;
      lost_before = lost_requests;
      restarts    = restart_count;
      number      = die_restart_number;
      sent        = request_count;
      push_lookup(line_address(24'hB5F, 260, 1));
      wait (request_count == sent + 1);
      die_start_hold = 1'b1;
      assert_resets(1'b0, 1'b0, 1'b1);
      #(RESET_CYCLES * core_period_ns);
      release_resets(1'b0, 1'b0, 1'b1);
      wait_restarts(restarts + 1, "earlier start word");
      if (!restart_valid || restart_rtag != rtag_before)
        fail($sformatf("earlier start word: RESTART names rtag %04h (valid %0d), expected %04h before the cut-off LOOKUP",
                       restart_rtag, restart_valid, rtag_before));
      if (lost_requests != lost_before + 1)
        fail($sformatf("earlier start word: %0d requests lost, expected the one LOOKUP", lost_requests - lost_before));
      die_stale_starts.push_back(number);
      held_start_checks("earlier start word", errors_before, free_places, free_lines);
    endtask

    // The held lines wait for a stalled neighbor, then an insert is cut off by
    // rst_rx_n while it waits for its data. Exactly its line must come free,
    // all 64 lines must then carry their own data at once, and further
    // inserts take the lines as they come free again.
    task buffer_cut_off(int held, bit in_data, bit [23:0] tag);
      bit [31:0] status_before;
      bit [31:0] status_after;

      set_bank(0, 2, 10);
      for (int i = 0; i < held; i++)
        push_insert(line_address(tag, 600 + i, i % 4), i % 2);
      wait_sent();
      wait_ns(CONFIRM_NS + 50.0);
      wait_status(24, 7, BUFFER_LINES - held, "VB_FREE before the cut-off");
      read_status(status_before);
      push_insert(line_address(tag + 24'd1, 600, 0), 1'b1, in_data ? 0 : 300, in_data ? 300 : 0);
      while (!die_in_message)
        @(core_tick);
      cycles(in_data ? 16 : 8);
      reset_pulse(1'b0, 1'b0, 1'b1, RESET_CYCLES);
      wait_restart("reset_rx cut-off");
      wait_ns(300.0);
      if (die_queue_credits != QUEUE_PLACES - int'(status_before[20:16]) || die_buffer_credits != BUFFER_LINES - held)
        fail($sformatf("after a cut-off with %0d lines held the restart returns %0d queue and %0d buffer credits, expected %0d and %0d",
                       held, die_queue_credits, die_buffer_credits, QUEUE_PLACES - int'(status_before[20:16]),
                       BUFFER_LINES - held));
      read_status(status_after);
      if (status_after != status_before)
        fail($sformatf("STATUS reads %08h after a cut-off with %0d lines held, %08h before it", status_after, held,
                       status_before));

      for (int i = held; i < BUFFER_LINES; i++)
        push_insert(line_address(tag, 600 + i, i % 4), i % 2);
      wait_sent();
      wait_ns(CONFIRM_NS + 50.0);
      wait_status(24, 7, 0, "VB_FREE with every buffer line in use");
      if (die_buffer_credits != 0)
        fail($sformatf("%0d buffer credits at the die with every line in use", die_buffer_credits));

      set_bank(60, 5, 30);
      for (int i = 0; i < 32; i++)
        push_insert(line_address(tag + 24'd2, 680 + i, i % 4), 1'b1);
      wait_quiet("reset_rx cut-off", 60000);
      for (int i = 0; i < BUFFER_LINES; i++)
        push_lookup(line_address(tag, 600 + i, i % 4));
      for (int i = 0; i < 32; i++)
        push_lookup(line_address(tag + 24'd2, 680 + i, i % 4));
      wait_quiet("reset_rx cut-off lookups", 60000);
      check_idle_status("reset_rx cut-off");
    endtask

    // ------------------------------------------------------------------
    // Run reset_core
    // ------------------------------------------------------------------

    task run_reset_core();
      set_bank(60, 10, 40);
      make_pool(48, 300, 11);
      set_control(1'b1, 1'b0);

      for (int round = 0; round < 3; round++) begin
        // hits in flight, read data owed, and receive traffic going on
        random_traffic(150, 1'b0);
        cycles(random_range(150, 400));
        reset_pulse(1'b1, 1'b0, 1'b0, RESET_CYCLES + 4 * round);
        read_expect(REG_ID, ID_VALUE, "ID after the core reset");
        read_expect(REG_CONTROL, 32'h3, "CONTROL after the core reset");
        wait_restart("reset_core");
        wait_quiet("reset_core", 60000);
        read_expect(REG_STATUS, idle_status(), "STATUS after the core reset");
        set_control(1'b1, 1'b0);
      end

      // a request in the first cycle that the credits allow
      set_control(1'b1, 1'b1);
      clear_counters();
      random_traffic(30, 1'b0);
      reset_pulse(1'b1, 1'b0, 1'b0, RESET_CYCLES);
      random_traffic(60, 1'b0);
      wait_restart("reset_core early request");
      wait_quiet("reset_core early request", 60000);
      clear_counters();
      random_traffic(80, 1'b0);
      wait_quiet("reset_core counters", 60000);
      check_counters("reset_core");
    endtask

    // ------------------------------------------------------------------
    // Run reset_cfg
    // ------------------------------------------------------------------

    bit background_axi = 1'b0;

    task background_axi_traffic();
      bit [31:0] value;
      bit [1:0]  response;
      bit        aborted;
      bit [11:0] address;
      while (background_axi) begin
        address = 12'(4 * random_range(0, 11));
        if (address == REG_CONTROL && chance(50)) begin
          axi_request_t request;
          axi_result_t  result;
          request         = '{default: '0};
          request.write   = 1'b1;
          request.address = REG_CONTROL;
          request.data    = 32'h3;
          request.strobe  = 4'hF;
          request.order   = random_range(0, 2);
          request.delay   = random_range(0, 3);
          axi_transfer(request, result);
        end else begin
          register_read(address, value, response, aborted);
          if (!aborted && response != 0)
            fail($sformatf("read of %03h returned response %0d", address, response));
          if (!aborted && address == REG_ID && value != ID_VALUE)
            fail($sformatf("ID reads %08h", value));
          if (!aborted && address == REG_STATUS &&
              (value[20:16] > QUEUE_PLACES || value[30:24] > BUFFER_LINES || value[31] || value[23:21] != 0 || value[15] || value[7:2] != 0))
            fail($sformatf("STATUS reads %08h, out of range", value));
        end
        cycles(random_range(0, 6));
      end
    endtask

    task run_reset_cfg();
      set_bank(80, 2, 20);
      make_pool(48, 500, 13);

      // during AXI4-Lite and link traffic
      for (int round = 0; round < 4; round++) begin
        background_axi = 1'b1;
        fork
          background_axi_traffic();
        join_none
        random_traffic(80, 1'b0);
        cycles(random_range(100, 300));
        reset_pulse(1'b0, 1'b1, 1'b0, RESET_CYCLES + round);
        background_axi = 1'b0;
        cycles(1);
        read_expect(REG_ID, ID_VALUE, "ID after the configuration reset");
        read_expect(REG_CONTROL, 32'h3, "CONTROL after the configuration reset");
        if (restart_count != 1)
          fail("the configuration reset disturbed the link");
        wait_quiet("reset_cfg traffic", 60000);
      end

      // CONTROL returns to its reset value, so held requests go on
      set_control(1'b0, 1'b0);
      for (int i = 0; i < 8; i++)
        push_lookup(line_address(24'hC00, 20 + i, i % 4));
      wait_sent();
      wait_ns(CONFIRM_NS + 100.0);
      if (board.expected_response_count != 8 || die_queue_credits != QUEUE_PLACES - 8)
        fail($sformatf("with issue held: %0d responses outstanding, %0d queue credits", board.expected_response_count,
                       die_queue_credits));
      reset_pulse(1'b0, 1'b1, 1'b0, RESET_CYCLES);
      wait_quiet("reset_cfg held requests");

      // counters run again from zero under the reset value of CONTROL
      reset_pulse(1'b0, 1'b1, 1'b0, RESET_CYCLES);
      cycles(4);
      counters_valid = 1'b1;
      model.clear_counts();
      base_link_errors = link_errors_sent;
      base_tx_flits    = tx_flits;
      read_expect(REG_LOOKUPS, 32'd0, "LOOKUPS after the configuration reset");
      read_expect(REG_TX_FLITS, 32'd0, "TX_FLITS after the configuration reset");
      random_traffic(60, 1'b1);
      wait_quiet("reset_cfg counters");
      check_counters("reset_cfg");

      // a write cut off by the reset, and a write in the first cycle after
      begin
        axi_request_t request;
        request         = '{default: '0};
        request.write   = 1'b1;
        request.address = REG_CONTROL;
        request.data    = 32'h1;
        request.strobe  = 4'hF;
        request.order   = 0;
        request.delay   = 6;
        request.number  = -1;
        axi_requests.push_back(request);
        cycles(4);
        reset_pulse(1'b0, 1'b1, 1'b0, RESET_CYCLES);
        write_expect(REG_CONTROL, 32'h2, "CONTROL in the first cycle after the reset");
        read_expect(REG_CONTROL, 32'h2, "CONTROL after the write");
        write_expect(REG_CONTROL, 32'h3, "CONTROL");
      end
      if (restart_count != 1)
        fail("the configuration reset disturbed the link");
    endtask

    // ------------------------------------------------------------------
    // Run reset_all
    // ------------------------------------------------------------------

    task run_reset_all();
      bit  core;
      bit  cfg;
      bit  rx;
      real release_time;
      real offset;

      set_bank(70, 2, 30);
      make_pool(64, 700, 5);
      for (int round = 0; round < 28; round++) begin
        core = (round % 7) inside {0, 3, 4, 6};
        cfg  = (round % 7) inside {1, 3, 5, 6};
        rx   = (round % 7) inside {2, 4, 5, 6};

        // random start state
        background_axi = 1'b1;
        fork
          background_axi_traffic();
        join_none
        random_traffic(60, 1'b0);
        cycles(random_range(150, 500));

        // The release lands at a new phase of rx_fclk and core_clk in each
        // round, sweeping the cycles of the crossings.
        offset       = (round * 0.043) + ((round * 9) % 28) * (1.25 / 28.0);
        release_time = $ceil((now_ns() + RESET_CYCLES * core_period_ns + 2.0) / 1.25) * 1.25 + offset;
        background_axi = 1'b0;
        wait_ns(release_time - RESET_CYCLES * core_period_ns - now_ns());
        assert_resets(core, cfg, rx);
        wait_ns(release_time - now_ns());
        release_resets(core, cfg, rx);
        read_expect(REG_ID, ID_VALUE, "ID in the first cycle after the reset");
        if (core || cfg)
          read_expect(REG_CONTROL, 32'h3, "CONTROL after the reset");
        if (core || rx)
          wait_restart("reset_all");
        wait_quiet("reset_all", 60000);
      end
      clear_counters();
      random_traffic(60, 1'b1);
      wait_quiet("reset_all counters");
      check_counters("reset_all");
    endtask

    // ------------------------------------------------------------------
    // Run axi
    // ------------------------------------------------------------------

    task run_axi();
      bit [31:0]    value;
      bit [31:0]    status;
      bit [1:0]     response;
      bit           aborted;
      axi_request_t request;
      axi_result_t  result;
      bit [11:0]    unmapped [6] = '{12'h030, 12'h034, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
      bit [31:0]    counts_before [8];
      bit [31:0]    counts_after [8];

      set_bank(80, 2, 16);

      // reset values
      read_expect(REG_ID, ID_VALUE, "ID");
      read_expect(REG_CONTROL, 32'h3, "CONTROL");
      read_expect(REG_STATUS, idle_status(), "STATUS");
      read_expect(REG_COUNT_CLEAR, 32'd0, "COUNT_CLEAR");
      for (int r = 4; r < 11; r++)
        read_expect(12'(4 * r), 32'd0, "a counter after reset");
      read_expect(REG_TX_FLITS, 32'(tx_flits), "TX_FLITS after reset");

      // byte address bits are ignored, unmapped offsets give DECERR
      read_expect(12'h001, ID_VALUE, "ID at byte 1");
      read_expect(12'h006, 32'h3, "CONTROL at byte 2");
      read_expect(12'h00F, 32'd0, "COUNT_CLEAR at byte 3");
      foreach (unmapped[i]) begin
        read_expect(unmapped[i], 32'd0, "an unmapped offset", 2'b11);
        write_expect(unmapped[i], 32'h0, "an unmapped offset", 2'b11);
      end
      read_expect(REG_CONTROL, 32'h3, "CONTROL after unmapped writes");

      // read-only registers ignore writes
      write_expect(REG_ID, 32'h0, "ID");
      write_expect(REG_STATUS, 32'h0, "STATUS");
      write_expect(REG_LOOKUPS, 32'h1234, "LOOKUPS");
      read_expect(REG_ID, ID_VALUE, "ID after a write");
      read_expect(REG_LOOKUPS, 32'd0, "LOOKUPS after a write");

      // strobes and write orders
      write_expect(REG_CONTROL, 32'h0, "CONTROL without byte 0", 2'b00, 4'b1110);
      read_expect(REG_CONTROL, 32'h3, "CONTROL after a write without byte 0");
      write_expect(REG_CONTROL, 32'hFFFF_FFF0, "CONTROL byte 0", 2'b00, 4'b0001);
      read_expect(REG_CONTROL, 32'h0, "CONTROL after clearing byte 0");
      write_expect(REG_CONTROL, 32'hFFFF_FFFF, "CONTROL", 2'b00, 4'hF, 0, 3);
      read_expect(REG_CONTROL, 32'h3, "CONTROL with writable bits only");
      write_expect(REG_CONTROL, 32'h2, "CONTROL data first", 2'b00, 4'hF, 1, 4);
      read_expect(REG_CONTROL, 32'h2, "CONTROL after a data-first write");
      write_expect(REG_CONTROL, 32'h1, "CONTROL address first", 2'b00, 4'hF, 0, 5);
      read_expect(REG_CONTROL, 32'h1, "CONTROL after an address-first write");

      // a read and a write in the same cycle are ordered write first
      for (int i = 0; i < 4; i++) begin
        request              = '{default: '0};
        request.write        = 1'b1;
        request.address      = REG_CONTROL;
        request.data         = 32'(i % 4);
        request.strobe       = 4'hF;
        request.order        = 2;
        request.with_read    = 1'b1;
        request.read_address = REG_CONTROL;
        axi_transfer(request, result);
        if (result.aborted || result.write_response != 0 || result.read_response != 0)
          fail("write and read together failed");
        else if (result.read_cycle >= result.write_cycle && result.read_data != 32'(i % 4))
          fail($sformatf("read accepted with the write of CONTROL returns %08h, expected %08h", result.read_data, i % 4));
      end
      write_expect(REG_CONTROL, 32'h3, "CONTROL");

      // ISSUE_EN holds the queue and its credits
      clear_counters();
      for (int i = 0; i < 12; i++)
        push_insert(line_address(24'hD00 + 24'(i), 60 + 8 * i, i % 4), i % 2);
      wait_quiet("axi setup");
      set_control(1'b0, 1'b1);
      for (int i = 0; i < 5; i++)
        push_lookup(line_address(24'hD00 + 24'(i), 60 + 8 * i, i % 4));
      push_insert(line_address(24'hD80, 30, 1), 1'b1);
      push_insert(line_address(24'hD81, 31, 1), 1'b0);
      wait_sent();
      wait_ns(CONFIRM_NS + 100.0);
      if (board.expected_response_count != 5 || die_queue_credits != QUEUE_PLACES - 7)
        fail($sformatf("with ISSUE_EN clear: %0d responses outstanding and %0d queue credits", board.expected_response_count,
                       die_queue_credits));
      read_status(status);
      if (status[20:16] != 7 || status[30:24] != BUFFER_LINES - 2 || status[14:8] != 0 || status[1:0] != 2'b11)
        fail($sformatf("STATUS with seven requests held reads %08h", status));
      set_control(1'b1, 1'b1);
      wait_quiet("axi issue enable");

      // PMT_USED with hits held by a stalled neighbor
      set_bank(0, 2, 16);
      for (int i = 5; i < 8; i++)
        push_lookup(line_address(24'hD00 + 24'(i), 60 + 8 * i, i % 4));
      wait_sent();
      cycles(60);
      read_status(status);
      if (status[14:8] != 3)
        fail($sformatf("STATUS.PMT_USED reads %0d with three hits waiting for the neighbor", status[14:8]));
      set_bank(80, 2, 16);
      wait_quiet("axi pending-miss table");

      // STALL_CYCLES stays at zero without a same-set meeting
      for (int i = 8; i < 12; i++)
        push_lookup(line_address(24'hD00 + 24'(i), 60 + 8 * i, i % 4));
      wait_quiet("axi distinct sets");
      read_expect(REG_STALLS, 32'd0, "STALL_CYCLES after lookups of distinct sets");

      // back-to-back requests of one set at the queue head must wait
      push_insert(line_address(24'hD90, 90, 0), 1'b1);
      wait_quiet("axi stall setup");
      set_control(1'b0, 1'b1);
      push_insert(line_address(24'hD91, 90, 1), 1'b1);
      push_insert(line_address(24'hD90, 90, 2), 1'b0);
      push_lookup(line_address(24'hD90, 90, 0));
      push_lookup(line_address(24'hD91, 90, 1));
      wait_sent();
      wait_ns(CONFIRM_NS);
      set_control(1'b1, 1'b1);
      wait_quiet("axi stall");
      register_read(REG_STALLS, value, response, aborted);
      if (aborted || response != 0 || value == 0)
        fail($sformatf("STALL_CYCLES reads %0d after four back-to-back requests of one set", value));

      // link errors of every kind
      for (int i = 0; i < 3; i++) begin
        push_link_error(i);
        push_idle(4);
      end
      wait_quiet("axi link errors");
      check_counters("axi");

      // COUNT_EN stops every counter
      set_control(1'b1, 1'b0);
      read_counters(counts_before);
      for (int i = 0; i < 4; i++)
        push_insert(line_address(24'hDA0 + 24'(i), 70 + 8 * i, i % 4), 1'b1);
      for (int i = 0; i < 4; i++)
        push_lookup(line_address(24'hDA0 + 24'(i), 70 + 8 * i, i % 4));
      push_link_error(0);
      wait_quiet("axi count enable");
      read_counters(counts_after);
      for (int r = 0; r < 8; r++)
        if (counts_after[r] != counts_before[r])
          fail($sformatf("counter at %03h moved from %0d to %0d while COUNT_EN was clear", REG_LOOKUPS + 4 * r,
                         counts_before[r], counts_after[r]));
      set_control(1'b1, 1'b1);

      // COUNT_CLEAR
      write_expect(REG_COUNT_CLEAR, 32'd0, "COUNT_CLEAR with bit 0 clear");
      read_expect(REG_LINK_ERRORS, counts_before[5], "LINK_ERRORS after writing 0 to COUNT_CLEAR");
      clear_counters();
      for (int r = 4; r < 12; r++)
        read_expect(12'(4 * r), 32'd0, "a counter after COUNT_CLEAR");
      read_expect(REG_COUNT_CLEAR, 32'd0, "COUNT_CLEAR");

      // counts of mixed traffic
      make_pool(16, 900, 3);
      random_traffic(120, 1'b1);
      wait_quiet("axi counters", 60000);
      check_counters("axi mixed");
    endtask

    // ------------------------------------------------------------------
    // Run latency
    // ------------------------------------------------------------------

    // The words of a flit are taken to leave the crossing in the cycle that
    // starts at the second core_clk edge after the last group's
    // elastic-buffer write, the earliest that the two-flop pointer
    // synchronizer allows, and an edge that coincides with the write counts
    // as the first. A slower crossing therefore makes the figure too high,
    // never too low.
    function int miss_token_cycles(message_record_t miss);
      int crossing_cycle;
      int transmit_cycle;
      int first_edge;

      foreach (rx_writes[g])
        if (rx_writes[g].size() != 1) begin
          fail($sformatf("latency: receive group %0d wrote %0d words for one LOOKUP", g, rx_writes[g].size()));
          return -1;
        end
      if (rx_writes[0][0].word[3:0] != KIND_LOOKUP || rx_writes[0][0].word[19:4] != miss.rtag) begin
        fail($sformatf("latency: MISS rtag %04h does not answer the written word %016h", miss.rtag,
                       rx_writes[0][0].word[63:0]));
        return -1;
      end

      crossing_cycle = -1;
      foreach (rx_writes[g]) begin
        first_edge = -1;
        foreach (core_edge_times[i])
          if (first_edge < 0 && core_edge_times[i] > rx_writes[g][0].write_time - 0.0005)
            first_edge = i;
        if (first_edge < 0) begin
          fail($sformatf("latency: no core_clk edge recorded after the write of receive group %0d", g));
          return -1;
        end
        if (first_edge + 1 > crossing_cycle)
          crossing_cycle = first_edge + 1;
      end

      transmit_cycle = -1;
      foreach (core_edge_times[i])
        if (core_edge_times[i] > miss.header_time - 0.0005 && core_edge_times[i] < miss.header_time + 0.0005)
          transmit_cycle = i;
      if (transmit_cycle < 0) begin
        fail($sformatf("latency: the MISS header edge at %0.3f ns is not a recorded core_clk edge", miss.header_time));
        return -1;
      end
      return transmit_cycle - crossing_cycle + 1;
    endfunction

    task run_latency();
      real capture_time;
      real latency;
      real worst;
      real best;
      int  bound;
      int  worst_offset;
      int  token_cycles;
      int  token_worst;
      int  token_best;
      int  token_count;

      set_bank(100, 4, 8);
      worst_offset = 0;
      foreach (rx_offset_ps[g])
        if (rx_offset_ps[g] > worst_offset)
          worst_offset = rx_offset_ps[g];
      worst       = 0.0;
      best        = 1.0e9;
      token_worst = 0;
      token_best  = 1000;
      token_count = 0;
      for (int trial = 0; trial < 12; trial++) begin
        wait_quiet("latency idle");
        cycles(20 + trial);
        record_enable = 1'b1;
        message_records.delete();
        foreach (rx_writes[g])
          rx_writes[g].delete();
        core_edge_times.delete();
        edge_record_enable = 1'b1;
        push_lookup(line_address(24'hE00 + 24'(trial), 10 * trial, trial % 4));
        wait_quiet("latency");
        record_enable      = 1'b0;
        edge_record_enable = 1'b0;
        if (message_records.size() != 1 || message_records[0].kind != KIND_MISS) begin
          fail("latency: the lookup did not return a single MISS");
          continue;
        end

        // the receive words end at the falling edge of the latest group
        capture_time = last_capture_time + 0.001 + worst_offset * 0.001 + 0.937;
        latency      = (message_records[0].header_time - capture_time) / core_period_ns;
        if (latency > worst)
          worst = latency;
        if (latency < best)
          best = latency;

        token_cycles = miss_token_cycles(message_records[0]);
        if (token_cycles < 0)
          continue;
        token_count++;
        if (token_cycles > token_worst)
          token_worst = token_cycles;
        if (token_cycles < token_best)
          token_best = token_cycles;
      end

      // The crossing adds at most one rx_fclk cycle to write the elastic buffer
      // and three core_clk cycles of pointer synchronizer to the 8 cycles.
      bound = 8 + 3 + $rtoi($ceil(1.25 / core_period_ns));
      $display("miss latency from the last receive edge to the transmit edge: %0.2f to %0.2f core cycles, bound %0d",
               best, worst, bound);
      $display("FIGURE miss_latency_cycles %0d", $rtoi($ceil(worst)));
      if (worst > bound)
        fail($sformatf("miss latency of %0.2f cycles exceeds the bound of %0d", worst, bound));

      if (token_count == 12) begin
        $display("miss token from the receive crossing to the transmit flops: %0d to %0d core cycles", token_best,
                 token_worst);
        $display("FIGURE miss_token_cycles %0d", token_worst);
      end
    endtask

    // ------------------------------------------------------------------
    // Run random
    // ------------------------------------------------------------------

    task run_random();
      int modes [4][3] = '{'{100, 2, 12}, '{80, 2, 30}, '{40, 20, 70}, '{95, 1, 4}};
      int mode;

      make_pool(12, random_range(0, SETS - 1), 17);
      clear_counters();
      background_axi = 1'b1;
      fork
        background_axi_traffic();
      join_none
      for (int block = 0; block < 120; block++) begin
        mode = random_range(0, 3);
        set_bank(modes[mode][0], modes[mode][1], modes[mode][2]);
        random_traffic(60, 1'b1, 1'b1);
        if (block % 30 == 29) begin
          background_axi = 1'b0;
          wait_quiet("random", 80000);

          // requests without a credit, with the queue full and issue held
          set_control(1'b0, 1'b1);
          for (int i = 0; i < QUEUE_PLACES; i++)
            push_lookup(line_address(24'hF10, random_range(0, SETS - 1), i % 4));
          wait_sent();
          wait_ns(CONFIRM_NS + 100.0);
          begin
            die_command_t command;
            command           = new_command(DIE_LOOKUP);
            command.address   = line_address(24'hF20, random_range(0, SETS - 1), 0);
            command.no_credit = 1'b1;
            die_commands.push_back(command);
            command           = new_command(DIE_INSERT);
            command.address   = line_address(24'hF21, random_range(0, SETS - 1), 1);
            command.data      = random_line();
            command.no_credit = 1'b1;
            die_commands.push_back(command);
          end
          wait_sent();
          wait_ns(CONFIRM_NS);
          set_control(1'b1, 1'b1);
          wait_quiet("random without credit", 80000);
          background_axi = 1'b1;
          fork
            background_axi_traffic();
          join_none
        end
      end
      background_axi = 1'b0;
      wait_quiet("random end", 80000);

      // an insert without a buffer credit, once every line is held
      set_bank(0, 2, 12);
      for (int i = 0; i < BUFFER_LINES; i++)
        push_insert(line_address(24'hF30, (8 * i + 3) % SETS, i % 4), 1'b0);
      for (int count = 0; count < 4000 && (die_commands.size() > 0 || die_in_message); count++)
        @(core_tick);
      die_commands.delete();
      wait_ns(CONFIRM_NS + 100.0);
      if (die_buffer_credits == 0 && die_queue_credits > 0) begin
        die_command_t command;
        command           = new_command(DIE_INSERT);
        command.address   = line_address(24'hF40, 5, 1);
        command.data      = random_line();
        command.no_credit = 1'b1;
        die_commands.push_back(command);
        wait_sent();
        wait_ns(CONFIRM_NS);
      end else begin
        note($sformatf("the pending-miss table holds fewer inserts than there are buffer lines (credits %0d and %0d); no insert was sent without a buffer credit",
                       die_queue_credits, die_buffer_credits));
      end
      set_bank(90, 2, 20);
      wait_quiet("random buffer credits", 80000);
      check_counters("random");
    endtask

    // ------------------------------------------------------------------
    // Dispatch
    // ------------------------------------------------------------------

    task run(string name);
      case (name)
        "basic":      run_basic();
        "workload":   run_workload();
        "same_set":   run_same_set();
        "pmt_full":   run_pmt_full();
        "insert_gap": run_insert_gap();
        "reset_rx":   run_reset_rx();
        "reset_core": run_reset_core();
        "reset_cfg":  run_reset_cfg();
        "reset_all":  run_reset_all();
        "axi":        run_axi();
        "latency":    run_latency();
        "random":     run_random();
        default:      fail($sformatf("unknown test %s", name));
      endcase
    endtask
  endclass

endpackage
