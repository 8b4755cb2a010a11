// ------------------------------------------------------------------
// vct_tb_pkg.sv
// Testbench types, reference model and scoreboard
// ------------------------------------------------------------------

`timescale 1ns/1ps

package vct_tb_pkg;

  // ------------------------------------------------------------------
  // Sizes and codes
  // ------------------------------------------------------------------

  localparam int       QUEUE_PLACES   = 16;
  localparam int       BUFFER_LINES   = 64;
  localparam int       SETS           = 1024;
  localparam int       WAYS           = 8;
  localparam int       SWEEP_CYCLES   = 256;
  localparam int       RESET_CYCLES   = 16;
  localparam int       RESET_GRACE    = 8;
  localparam real      CONFIRM_NS     = 200.0;

  localparam bit [3:0] KIND_LOOKUP    = 4'h1;
  localparam bit [3:0] KIND_INSERT    = 4'h2;
  localparam bit [3:0] KIND_LINE      = 4'h1;
  localparam bit [3:0] KIND_MISS      = 4'h3;
  localparam bit [3:0] KIND_WRITEBACK = 4'h4;
  localparam bit [3:0] KIND_CREDIT    = 4'h5;
  localparam bit [3:0] KIND_RESTART   = 4'h6;

  localparam bit [11:0] REG_ID          = 12'h000;
  localparam bit [11:0] REG_CONTROL     = 12'h004;
  localparam bit [11:0] REG_STATUS      = 12'h008;
  localparam bit [11:0] REG_COUNT_CLEAR = 12'h00C;
  localparam bit [11:0] REG_LOOKUPS     = 12'h010;
  localparam bit [11:0] REG_LOOKUP_HITS = 12'h014;
  localparam bit [11:0] REG_INSERTS     = 12'h018;
  localparam bit [11:0] REG_EVICTIONS   = 12'h01C;
  localparam bit [11:0] REG_WRITEBACKS  = 12'h020;
  localparam bit [11:0] REG_LINK_ERRORS = 12'h024;
  localparam bit [11:0] REG_STALLS      = 12'h028;
  localparam bit [11:0] REG_TX_FLITS    = 12'h02C;
  localparam bit [31:0] ID_VALUE        = 32'h5643_5401;

  // ------------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------------

  real    core_period_ns = 1.176;
  string  test_name      = "basic";
  int     run_seed       = 1;
  bit     trace_enable   = 1'b0;
  int     error_count    = 0;
  longint core_cycle     = 0;
  event   core_tick;
  bit     checks_enable  = 1'b0;

  function automatic real now_ns();
    return $realtime;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("BENCH ERROR at %0.3f ns: %s", now_ns(), message);
    if (error_count >= 25) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE at %0.3f ns: %s", now_ns(), message);
  endfunction

  // ------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------

  // xorshift64* keeps the runs repeatable on every simulator
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic void random_seed(int value);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(value) * 64'hD1B5_4A32_D192_ED03);
    if (random_state == 0)
      random_state = 64'd1;
    repeat (8) void'(random32());
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic bit [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic bit [511:0] random_line();
    bit [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = random32();
    return value;
  endfunction

  // ------------------------------------------------------------------
  // Addresses and flits
  // ------------------------------------------------------------------

  function automatic bit [35:0] line_address(bit [23:0] tag, int set, int line);
    return {tag, 10'(set), 2'(line)};
  endfunction

  function automatic int set_of(bit [35:0] address);
    return int'(address[11:2]);
  endfunction

  function automatic int line_of(bit [35:0] address);
    return int'(address[1:0]);
  endfunction

  function automatic bit [14:0] bank_address(int set, int way, int line);
    return {10'(set), 3'(way), 2'(line)};
  endfunction

  function automatic bit [255:0] header_flit(bit [3:0] kind, bit [15:0] rtag, bit [35:0] address, bit dirty);
    bit [255:0] flit;
    flit        = '0;
    flit[3:0]   = kind;
    flit[19:4]  = rtag;
    flit[55:20] = address;
    flit[56]    = dirty;
    return flit;
  endfunction

  function automatic string kind_name(bit [3:0] kind, bit outbound);
    if (outbound) begin
      case (kind)
        KIND_LINE:      return "LINE";
        KIND_MISS:      return "MISS";
        KIND_WRITEBACK: return "WRITEBACK";
        KIND_CREDIT:    return "CREDIT";
        KIND_RESTART:   return "RESTART";
        default:        return $sformatf("KIND%0d", kind);
      endcase
    end
    case (kind)
      KIND_LOOKUP: return "LOOKUP";
      KIND_INSERT: return "INSERT";
      default:     return $sformatf("KIND%0d", kind);
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Records
  // ------------------------------------------------------------------

  typedef struct {
    int         index;
    bit [3:0]   kind;
    bit [15:0]  rtag;
    bit [35:0]  address;
    bit         dirty;
    bit [511:0] data;
    real        send_time;
  } request_t;

  typedef struct {
    bit [3:0]   kind;
    bit [15:0]  rtag;
    bit [35:0]  address;
    bit         dirty;
    bit [511:0] data;
    int         request;
    int         order;
    bit         optional;
    longint     arrival;
  } response_t;

  typedef struct {
    bit         write;
    bit [14:0]  address;
    bit [511:0] data;
    bit [8:0]   id;
    int         request;
    bit         optional;
    longint     arrival;
  } command_t;

  typedef enum int {
    DIE_LOOKUP,
    DIE_INSERT,
    DIE_IDLE,
    DIE_RESERVED_KIND,
    DIE_RESERVED_VALID,
    DIE_START_RUNNING
  } die_action_e;

  typedef struct {
    die_action_e action;
    bit [35:0]   address;
    bit          dirty;
    bit [511:0]  data;
    int          header_gap;
    int          data_gap;
    int          count;
    bit          no_credit;
    bit          window;
    bit          noisy;
    bit [3:0]    reserved_kind;
  } die_command_t;

  // ------------------------------------------------------------------
  // Reference model of the tag array
  // ------------------------------------------------------------------

  class vct_tag_model;
    bit [23:0]  tag   [SETS][WAYS];
    bit [3:0]   valid [SETS][WAYS];
    bit [3:0]   dirty [SETS][WAYS];
    bit [6:0]   plru  [SETS];
    bit [511:0] data  [bit [14:0]];
    int         cost  [int];
    longint     lookups;
    longint     lookup_hits;
    longint     inserts;
    longint     evictions;
    longint     writebacks;
    response_t  responses[$];
    command_t   commands[$];

    function new();
      clear();
    endfunction

    function void clear_counts();
      lookups     = 0;
      lookup_hits = 0;
      inserts     = 0;
      evictions   = 0;
      writebacks  = 0;
    endfunction

    function void clear();
      for (int s = 0; s < SETS; s++) begin
        plru[s] = '0;
        for (int w = 0; w < WAYS; w++) begin
          tag[s][w]   = '0;
          valid[s][w] = '0;
          dirty[s][w] = '0;
        end
      end
      data.delete();
      responses.delete();
      commands.delete();
      clear_counts();
    endfunction

    function void copy_from(vct_tag_model other);
      tag   = other.tag;
      valid = other.valid;
      dirty = other.dirty;
      plru  = other.plru;
      data  = other.data;
    endfunction

    function int sector_way(int set, bit [23:0] sector_tag);
      for (int w = 0; w < WAYS; w++)
        if (valid[set][w] != 0 && tag[set][w] == sector_tag)
          return w;
      return -1;
    endfunction

    function int victim_way(int set);
      bit [6:0] p;
      for (int w = 0; w < WAYS; w++)
        if (valid[set][w] == 0)
          return w;
      p = plru[set];
      if (!p[0])
        return p[1] ? (p[4] ? 3 : 2) : (p[3] ? 1 : 0);
      return p[2] ? (p[6] ? 7 : 6) : (p[5] ? 5 : 4);
    endfunction

    function void touch(int set, int way);
      plru[set][0] = (way < 4);
      if (way < 4)
        plru[set][1] = (way < 2);
      else
        plru[set][2] = (way < 6);
      plru[set][3 + way/2] = (way % 2 == 0);
    endfunction

    function bit line_present(bit [35:0] address);
      int way;
      way = sector_way(set_of(address), address[35:12]);
      return way >= 0 && valid[set_of(address)][way][line_of(address)];
    endfunction

    // a valid line of the set, or zero bit 63 when none
    function bit [63:0] any_line(int set);
      int start;
      start = random_range(0, WAYS - 1);
      for (int i = 0; i < WAYS; i++) begin
        int w;
        w = (start + i) % WAYS;
        for (int l = 0; l < 4; l++)
          if (valid[set][w][l])
            return {1'b1, 27'd0, line_address(tag[set][w], set, l)};
      end
      return '0;
    endfunction

    function void lookup(request_t request);
      int        set;
      int        line;
      int        way;
      response_t response;
      command_t  command;
      set  = set_of(request.address);
      line = line_of(request.address);
      way  = sector_way(set, request.address[35:12]);
      lookups++;
      response          = '{default: '0};
      response.rtag     = request.rtag;
      response.address  = request.address;
      response.request  = request.index;
      if (way >= 0 && valid[set][way][line]) begin
        lookup_hits++;
        response.kind       = KIND_LINE;
        response.dirty      = dirty[set][way][line];
        response.data       = data[bank_address(set, way, line)];
        command             = '{default: '0};
        command.address     = bank_address(set, way, line);
        command.request     = request.index;
        commands.push_back(command);
        valid[set][way][line] = 1'b0;
        dirty[set][way][line] = 1'b0;
        data.delete(bank_address(set, way, line));
        touch(set, way);
        cost[request.index] = 2;
      end else begin
        response.kind = KIND_MISS;
        cost[request.index] = 1;
      end
      responses.push_back(response);
    endfunction

    function void insert(request_t request);
      int        set;
      int        line;
      int        way;
      int        order;
      response_t response;
      command_t  command;
      set  = set_of(request.address);
      line = line_of(request.address);
      way  = sector_way(set, request.address[35:12]);
      inserts++;
      cost[request.index] = 2;
      if (way >= 0) begin
        dirty[set][way][line] = request.dirty | (valid[set][way][line] & dirty[set][way][line]);
        valid[set][way][line] = 1'b1;
      end else begin
        way   = victim_way(set);
        order = 0;
        if (valid[set][way] != 0)
          evictions++;
        for (int l = 0; l < 4; l++) begin
          if (valid[set][way][l] && dirty[set][way][l]) begin
            command          = '{default: '0};
            command.address  = bank_address(set, way, l);
            command.request  = request.index;
            commands.push_back(command);
            response         = '{default: '0};
            response.kind    = KIND_WRITEBACK;
            response.rtag    = request.rtag;
            response.address = line_address(tag[set][way], set, l);
            response.dirty   = 1'b1;
            response.data    = data[bank_address(set, way, l)];
            response.request = request.index;
            response.order   = order;
            responses.push_back(response);
            order++;
            writebacks++;
          end
          if (valid[set][way][l])
            data.delete(bank_address(set, way, l));
        end
        tag[set][way]         = request.address[35:12];
        valid[set][way]       = '0;
        dirty[set][way]       = '0;
        valid[set][way][line] = 1'b1;
        dirty[set][way][line] = request.dirty;
      end
      data[bank_address(set, way, line)] = request.data;
      command          = '{default: '0};
      command.write    = 1'b1;
      command.address  = bank_address(set, way, line);
      command.data     = request.data;
      command.request  = request.index;
      commands.push_back(command);
      touch(set, way);
    endfunction

    function void apply(request_t request);
      if (request.kind == KIND_INSERT)
        insert(request);
      else
        lookup(request);
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Scoreboard
  // ------------------------------------------------------------------

  class vct_scoreboard;
    response_t expected_responses [bit [35:0]][$];
    response_t actual_responses   [bit [35:0]][$];
    command_t  expected_commands  [bit [14:0]][$];
    command_t  actual_commands    [bit [14:0]][$];
    int        expected_response_count;
    int        actual_response_count;
    int        expected_command_count;
    int        actual_command_count;
    longint    response_arrivals;
    longint    command_arrivals;
    longint    matched_responses;
    longint    matched_commands;
    longint    writeback_arrival [longint];
    longint    read_arrival_last [int];
    longint    write_arrival     [int];

    function new();
      expected_response_count = 0;
      actual_response_count   = 0;
      expected_command_count  = 0;
      actual_command_count    = 0;
      response_arrivals       = 0;
      command_arrivals        = 0;
      matched_responses       = 0;
      matched_commands        = 0;
    endfunction

    function string describe_response(response_t r);
      return $sformatf("%s rtag %04h addr %09h dirty %0d", kind_name(r.kind, 1'b1), r.rtag, r.address, r.dirty);
    endfunction

    function string describe_command(command_t c);
      return $sformatf("%s at %04h (set %0d way %0d line %0d)", c.write ? "write" : "read", c.address,
                       c.address[14:5], c.address[4:2], c.address[1:0]);
    endfunction

    function bit same_response(response_t e, response_t a);
      if (e.kind != a.kind || e.rtag != a.rtag)
        return 1'b0;
      if (e.kind == KIND_MISS)
        return 1'b1;
      return e.dirty == a.dirty && e.data == a.data;
    endfunction

    function void response_mismatch(response_t e, response_t a);
      string detail;
      detail = "";
      if (e.kind == a.kind && e.rtag == a.rtag && e.data != a.data)
        for (int i = 0; i < 64; i++)
          if (e.data[8*i +: 8] != a.data[8*i +: 8]) begin
            detail = $sformatf(", first differing byte %0d: expected %02h, got %02h", i, e.data[8*i +: 8], a.data[8*i +: 8]);
            break;
          end
      fail($sformatf("response for line %09h: expected %s, got %s%s", e.address, describe_response(e),
                     describe_response(a), detail));
    endfunction

    function void response_matched(response_t e, response_t a);
      matched_responses++;
      if (e.kind != KIND_WRITEBACK)
        return;
      writeback_arrival[longint'(e.request) * 4 + e.order] = a.arrival;
      if (e.order > 0 && writeback_arrival.exists(longint'(e.request) * 4 + e.order - 1))
        if (writeback_arrival[longint'(e.request) * 4 + e.order - 1] > a.arrival)
          fail($sformatf("WRITEBACK of line %09h left before a lower line of the same insert (rtag %04h)", e.address, e.rtag));
      if (e.order < 3 && writeback_arrival.exists(longint'(e.request) * 4 + e.order + 1))
        if (writeback_arrival[longint'(e.request) * 4 + e.order + 1] < a.arrival)
          fail($sformatf("WRITEBACK of line %09h left after a higher line of the same insert (rtag %04h)", e.address, e.rtag));
    endfunction

    function void add_expected_response(response_t e);
      if (actual_responses.exists(e.address) && actual_responses[e.address].size() > 0) begin
        response_t a;
        a = actual_responses[e.address][0];
        if (same_response(e, a)) begin
          void'(actual_responses[e.address].pop_front());
          actual_response_count--;
          response_matched(e, a);
          return;
        end
        if (e.optional)
          return;
        void'(actual_responses[e.address].pop_front());
        actual_response_count--;
        response_mismatch(e, a);
        return;
      end
      expected_responses[e.address].push_back(e);
      if (!e.optional)
        expected_response_count++;
    endfunction

    function void add_actual_response(response_t a);
      a.arrival = response_arrivals;
      response_arrivals++;
      while (expected_responses.exists(a.address) && expected_responses[a.address].size() > 0) begin
        response_t e;
        e = expected_responses[a.address].pop_front();
        if (!e.optional)
          expected_response_count--;
        if (same_response(e, a)) begin
          response_matched(e, a);
          return;
        end
        if (!e.optional) begin
          response_mismatch(e, a);
          return;
        end
      end
      actual_responses[a.address].push_back(a);
      actual_response_count++;
    endfunction

    function bit same_command(command_t e, command_t a);
      if (e.write != a.write)
        return 1'b0;
      return !e.write || e.data == a.data;
    endfunction

    function void command_matched(command_t e, command_t a);
      matched_commands++;
      if (e.write) begin
        write_arrival[e.request] = a.arrival;
        if (read_arrival_last.exists(e.request) && read_arrival_last[e.request] > a.arrival)
          fail($sformatf("insert write %s was sent before a read of its evicted lines", describe_command(a)));
      end else begin
        if (!read_arrival_last.exists(e.request) || read_arrival_last[e.request] < a.arrival)
          read_arrival_last[e.request] = a.arrival;
        if (write_arrival.exists(e.request) && write_arrival[e.request] < a.arrival)
          fail($sformatf("read %s of an evicted line was sent after the insert's write", describe_command(a)));
      end
    endfunction

    function void command_mismatch(command_t e, command_t a);
      fail($sformatf("data-bank command at %04h: expected %s, got %s%s", e.address, describe_command(e),
                     describe_command(a), e.write == a.write ? " with other write data" : ""));
    endfunction

    function longint next_command_arrival();
      command_arrivals++;
      return command_arrivals;
    endfunction

    function void add_expected_command(command_t e);
      if (actual_commands.exists(e.address) && actual_commands[e.address].size() > 0) begin
        command_t a;
        a = actual_commands[e.address][0];
        if (same_command(e, a)) begin
          void'(actual_commands[e.address].pop_front());
          actual_command_count--;
          command_matched(e, a);
          return;
        end
        if (e.optional)
          return;
        void'(actual_commands[e.address].pop_front());
        actual_command_count--;
        command_mismatch(e, a);
        return;
      end
      expected_commands[e.address].push_back(e);
      if (!e.optional)
        expected_command_count++;
    endfunction

    function void add_actual_command(command_t a);
      while (expected_commands.exists(a.address) && expected_commands[a.address].size() > 0) begin
        command_t e;
        e = expected_commands[a.address].pop_front();
        if (!e.optional)
          expected_command_count--;
        if (same_command(e, a)) begin
          command_matched(e, a);
          return;
        end
        if (!e.optional) begin
          command_mismatch(e, a);
          return;
        end
      end
      actual_commands[a.address].push_back(a);
      actual_command_count++;
    endfunction

    function void mark_all_optional();
      foreach (expected_responses[address])
        foreach (expected_responses[address][i])
          expected_responses[address][i].optional = 1'b1;
      foreach (expected_commands[address])
        foreach (expected_commands[address][i])
          expected_commands[address][i].optional = 1'b1;
      expected_response_count = 0;
      expected_command_count  = 0;
    endfunction

    // after a core restart nothing from before the reset may still arrive
    function void flush_optional();
      foreach (actual_responses[address])
        foreach (actual_responses[address][i])
          fail($sformatf("response %s was not expected", describe_response(actual_responses[address][i])));
      foreach (actual_commands[address])
        foreach (actual_commands[address][i])
          fail($sformatf("data-bank %s was not expected", describe_command(actual_commands[address][i])));
      expected_responses.delete();
      actual_responses.delete();
      expected_commands.delete();
      actual_commands.delete();
      expected_response_count = 0;
      actual_response_count   = 0;
      expected_command_count  = 0;
      actual_command_count    = 0;
      writeback_arrival.delete();
      read_arrival_last.delete();
      write_arrival.delete();
    endfunction

    function bit empty();
      return expected_response_count == 0 && actual_response_count == 0 &&
             expected_command_count == 0 && actual_command_count == 0;
    endfunction

    function void final_check();
      int shown;
      shown = 0;
      foreach (expected_responses[address])
        foreach (expected_responses[address][i])
          if (!expected_responses[address][i].optional && shown < 8) begin
            fail($sformatf("missing response %s", describe_response(expected_responses[address][i])));
            shown++;
          end
      foreach (actual_responses[address])
        foreach (actual_responses[address][i])
          if (shown < 8) begin
            fail($sformatf("extra response %s", describe_response(actual_responses[address][i])));
            shown++;
          end
      foreach (expected_commands[address])
        foreach (expected_commands[address][i])
          if (!expected_commands[address][i].optional && shown < 8) begin
            fail($sformatf("missing data-bank %s", describe_command(expected_commands[address][i])));
            shown++;
          end
      foreach (actual_commands[address])
        foreach (actual_commands[address][i])
          if (shown < 8) begin
            fail($sformatf("extra data-bank %s", describe_command(actual_commands[address][i])));
            shown++;
          end
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Shared state of the agents
  // ------------------------------------------------------------------

  vct_tag_model  model  = new;
  vct_tag_model  shadow = new;
  vct_scoreboard board  = new;

  // compute die
  die_command_t die_commands[$];
  bit [65:0]    die_word [4];
  int           rx_offset_ps [4];
  bit           die_hold             = 1'b0;
  bit           die_link_running     = 1'b0;
  bit           die_need_start       = 1'b0;
  bit           die_start_hold       = 1'b0;
  bit [7:0]     die_stale_starts[$];
  bit           die_in_message       = 1'b0;
  bit           die_in_header_gap    = 1'b0;
  int           die_queue_credits    = 0;
  int           die_buffer_credits   = 0;
  longint       die_cycle            = 0;
  int           request_count        = 0;
  int           link_errors_sent     = 0;
  real          last_capture_time    = 0.0;
  longint       window_flits         = 0;
  longint       window_idle          = 0;

  // requests and reset episodes
  request_t     unconfirmed[$];
  bit           episode_active       = 1'b0;
  bit           episode_core         = 1'b0;
  bit [15:0]    last_confirmed_rtag  = '0;
  bit           accepted_since_reset = 1'b0;
  int           restart_count        = 0;
  int           restarts_since_core  = 0;
  bit [7:0]     die_restart_number   = '0;
  bit [15:0]    restart_rtag         = '0;
  bit           restart_valid        = 1'b0;
  int           lost_requests        = 0;
  int           accepted_order [int];
  int           accepted_count       = 0;

  // resets as driven at the ports
  bit           reset_core_low       = 1'b1;
  bit           reset_cfg_low        = 1'b1;
  bit           reset_rx_low         = 1'b1;
  real          core_release_time    = 0.0;

  // transmit side
  typedef struct {
    bit [63:0] word;
    longint    cycle;
    real       edge_time;
  } tx_word_t;

  typedef struct {
    longint cycle;
    int     queue_credits;
    bit     after_data;
  } credit_record_t;

  typedef struct {
    bit [15:0] rtag;
    longint    first;
    longint    last;
    real       header_time;
    bit [3:0]  kind;
  } message_record_t;

  tx_word_t        tx_words [4][$];
  longint          tx_flits            = 0;
  int              queue_credits_total = 0;
  bit              record_enable       = 1'b0;
  longint          tx_flit_cycles[$];
  credit_record_t  credit_records[$];
  message_record_t message_records[$];

  // elastic-buffer writes and core edges of the latency run
  typedef struct {
    bit [65:0] word;
    real       write_time;
  } rx_write_t;

  bit              edge_record_enable  = 1'b0;
  rx_write_t       rx_writes [4][$];
  real             core_edge_times[$];

  // data-bank neighbor
  int           bank_ready_percent   = 100;
  int           bank_latency_min     = 2;
  int           bank_latency_max     = 12;
  int           bank_pending         = 0;
  longint       bank_reads           = 0;
  longint       bank_writes          = 0;
  longint       bank_late_returns    = 0;
  int           bank_top_entry       = 0;
  int           bank_accept_budget   = -1;

  // scan clock, toggled in some functional runs
  bit           scan_clock_enable    = 1'b0;

  // AXI4-Lite master
  typedef struct {
    int        number;
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
    int        order;
    int        delay;
    bit        with_read;
    bit [11:0] read_address;
  } axi_request_t;

  typedef struct {
    int        number;
    bit        aborted;
    bit [1:0]  write_response;
    bit [1:0]  read_response;
    bit [31:0] read_data;
    longint    write_cycle;
    longint    read_cycle;
  } axi_result_t;

  axi_request_t axi_requests[$];
  axi_result_t  axi_results[$];
  longint       cfg_cycle            = 0;

  // ------------------------------------------------------------------
  // Request bookkeeping
  // ------------------------------------------------------------------

  function automatic void trace_request(request_t request);
    if (trace_enable)
      $display("TRACE %0.3f REQ %s rtag=%04h addr=%09h dirty=%0d data=%0128h", now_ns(),
               kind_name(request.kind, 1'b0), request.rtag, request.address, request.dirty,
               request.kind == KIND_INSERT ? request.data : 512'd0);
  endfunction

  function automatic void apply_request(request_t request, bit optional);
    model.apply(request);
    if (!optional) begin
      last_confirmed_rtag  = request.rtag;
      accepted_since_reset = 1'b1;
      accepted_order[accepted_count] = request.index;
      accepted_count++;
    end
    while (model.responses.size() > 0) begin
      response_t response;
      response          = model.responses.pop_front();
      response.optional = optional;
      board.add_expected_response(response);
    end
    while (model.commands.size() > 0) begin
      command_t command;
      command          = model.commands.pop_front();
      command.optional = optional;
      board.add_expected_command(command);
    end
  endfunction

  function automatic void confirm_requests();
    while (!episode_active && unconfirmed.size() > 0 && unconfirmed[0].send_time + CONFIRM_NS <= now_ns())
      apply_request(unconfirmed.pop_front(), 1'b0);
  endfunction

  function automatic void core_reset_event();
    episode_active      = 1'b1;
    episode_core        = 1'b1;
    restarts_since_core = 0;
    board.mark_all_optional();
    while (unconfirmed.size() > 0)
      apply_request(unconfirmed.pop_front(), 1'b1);
    if (trace_enable)
      $display("TRACE %0.3f RESET core low", now_ns());
  endfunction

  function automatic void rx_reset_event();
    episode_active = 1'b1;
    if (trace_enable)
      $display("TRACE %0.3f RESET rx low", now_ns());
  endfunction

  function automatic void restart_event(bit [15:0] rtag, bit valid, bit [7:0] number);
    restart_count++;
    restarts_since_core++;
    if (number != 8'(restarts_since_core))
      fail($sformatf("RESTART carries number %0d, expected %0d", number, 8'(restarts_since_core)));
    die_restart_number = number;
    restart_rtag       = rtag;
    restart_valid      = valid;
    if (!episode_active)
      fail("RESTART without a reset of the core or the receive groups");
    if (reset_core_low || reset_rx_low)
      fail("RESTART while a reset port is still asserted");
    if (episode_core) begin
      if (valid)
        fail($sformatf("RESTART after a core reset names rtag %04h as accepted", rtag));
      if (now_ns() - core_release_time < SWEEP_CYCLES * core_period_ns)
        fail($sformatf("RESTART %0.1f ns after the core reset, before the initialization sweep can end",
                       now_ns() - core_release_time));
      board.flush_optional();
      lost_requests += unconfirmed.size();
      unconfirmed.delete();
      model.clear();
      shadow.clear();
      accepted_since_reset = 1'b0;
    end else begin
      int last;
      last = -1;
      if (valid) begin
        for (int i = unconfirmed.size() - 1; i >= 0; i--)
          if (unconfirmed[i].rtag == rtag) begin
            last = i;
            break;
          end
        if (last < 0 && !(accepted_since_reset && last_confirmed_rtag == rtag))
          fail($sformatf("RESTART names rtag %04h, which is not the last request that can have been accepted", rtag));
      end else if (accepted_since_reset) begin
        fail("RESTART says that no request was accepted since the core reset");
      end
      for (int i = 0; i <= last; i++)
        apply_request(unconfirmed[i], 1'b0);
      lost_requests += unconfirmed.size() - last - 1;
      if (trace_enable)
        for (int i = last + 1; i < unconfirmed.size(); i++)
          $display("TRACE %0.3f LOST rtag=%04h", now_ns(), unconfirmed[i].rtag);
      unconfirmed.delete();
      shadow.copy_from(model);
    end
    episode_active     = 1'b0;
    episode_core       = 1'b0;
    die_queue_credits  = 0;
    die_buffer_credits = 0;
    die_link_running   = 1'b0;
    die_need_start     = 1'b1;
  endfunction

endpackage
