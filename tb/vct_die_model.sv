// ------------------------------------------------------------------
// vct_die_model.sv
// Compute-die link model with credits and restart
// ------------------------------------------------------------------

`timescale 1ns/1ps

module vct_die_model (
  input logic core_clk
);

  import vct_tb_pkg::*;

  // ------------------------------------------------------------------
  // Sender
  // ------------------------------------------------------------------

  bit [15:0]    next_rtag      = 16'h0;
  die_command_t message;
  int           message_gap    = 0;
  int           message_flits  = 0;

  function automatic bit [65:0] idle_word();
    return {2'b00, random64()};
  endfunction

  function automatic void put_flit(bit [255:0] flit);
    for (int g = 0; g < 4; g++)
      die_word[g] = {2'b11, flit[64*g +: 64]};
    last_capture_time = now_ns();
  endfunction

  function automatic bit [255:0] request_header(die_command_t command, bit [3:0] kind, bit [15:0] rtag);
    bit [255:0] flit;
    flit = header_flit(kind, rtag, command.address, command.dirty);
    if (command.noisy) begin
      flit[63:57]   = 7'(random32());
      flit[75:64]   = 12'(random32());
      flit[255:76]  = 180'({random64(), random64(), random64()});
    end
    return flit;
  endfunction

  function automatic bit can_send(die_command_t command);
    if (!die_link_running)
      return 1'b0;
    if (command.no_credit)
      return 1'b1;
    if (die_queue_credits < 1)
      return 1'b0;
    return command.action != DIE_INSERT || die_buffer_credits >= 1;
  endfunction

  // A request completed while a start word is still owed is lost in the
  // receive groups, which discard everything up to the start word.
  function automatic void record_request(die_command_t command, bit [3:0] kind, bit [15:0] rtag);
    request_t request;
    request.index     = request_count;
    request.kind      = kind;
    request.rtag      = rtag;
    request.address   = command.address;
    request.dirty     = command.dirty;
    request.data      = command.data;
    request.send_time = now_ns();
    request_count++;
    trace_request(request);
    if (command.no_credit) begin
      link_errors_sent++;
      return;
    end
    if (die_need_start)
      return;
    unconfirmed.push_back(request);
    shadow.apply(request);
    shadow.responses.delete();
    shadow.commands.delete();
  endfunction

  function automatic bit send_cycle();
    bit sent;
    sent = 1'b0;
    for (int g = 0; g < 4; g++)
      die_word[g] = idle_word();

    if (die_in_message) begin
      if (message_gap > 0) begin
        message_gap--;
      end else begin
        put_flit(message_flits == 2 ? message.data[255:0] : message.data[511:256]);
        sent = 1'b1;
        message_flits--;
        die_in_header_gap = 1'b0;
        if (message_flits == 0) begin
          die_in_message = 1'b0;
          record_request(message, KIND_INSERT, next_rtag - 16'd1);
        end else begin
          message_gap = message.data_gap;
        end
      end
      return sent;
    end

    // A start word held back from an earlier RESTART goes out late, and the
    // die's own state is left as it is.
    if (die_stale_starts.size() > 0) begin
      bit [7:0] number;
      number = die_stale_starts.pop_front();
      for (int g = 0; g < 4; g++)
        die_word[g] = {2'b10, random64()};
      for (int g = 0; g < 4; g++)
        die_word[g][7:0] = number;
      if (trace_enable)
        $display("TRACE %0.3f START number=%0d", now_ns(), number);
      return sent;
    end

    // the start word echoes the number of the RESTART that it answers
    if (die_need_start && !die_start_hold) begin
      for (int g = 0; g < 4; g++)
        die_word[g] = {2'b10, random64()};
      for (int g = 0; g < 4; g++)
        die_word[g][7:0] = die_restart_number;
      die_need_start   = 1'b0;
      die_link_running = 1'b1;
      if (trace_enable)
        $display("TRACE %0.3f START number=%0d", now_ns(), die_restart_number);
      return sent;
    end

    if (die_hold || die_commands.size() == 0)
      return sent;

    case (die_commands[0].action)
      DIE_IDLE: begin
        die_commands[0].count--;
        if (die_commands[0].count <= 0)
          void'(die_commands.pop_front());
      end
      DIE_LOOKUP: begin
        if (can_send(die_commands[0])) begin
          message = die_commands.pop_front();
          put_flit(request_header(message, KIND_LOOKUP, next_rtag));
          sent = 1'b1;
          if (!message.no_credit)
            die_queue_credits--;
          next_rtag++;
          record_request(message, KIND_LOOKUP, next_rtag - 16'd1);
        end
      end
      DIE_INSERT: begin
        if (can_send(die_commands[0])) begin
          message = die_commands.pop_front();
          put_flit(request_header(message, KIND_INSERT, next_rtag));
          sent = 1'b1;
          if (!message.no_credit) begin
            die_queue_credits--;
            die_buffer_credits--;
          end
          if (trace_enable)
            $display("TRACE %0.3f HEADER INSERT rtag=%04h", now_ns(), next_rtag);
          next_rtag++;
          die_in_message    = 1'b1;
          die_in_header_gap = message.header_gap > 0;
          message_gap       = message.header_gap;
          message_flits     = 2;
        end
      end
      DIE_RESERVED_KIND: begin
        message = die_commands.pop_front();
        put_flit(request_header(message, message.reserved_kind, next_rtag));
        link_errors_sent++;
        if (trace_enable)
          $display("TRACE %0.3f ERROR kind=%0d", now_ns(), message.reserved_kind);
      end
      DIE_RESERVED_VALID: begin
        message = die_commands.pop_front();
        die_word[message.count] = {2'b01, random64()};
        link_errors_sent++;
        if (trace_enable)
          $display("TRACE %0.3f ERROR valid group=%0d", now_ns(), message.count);
      end
      DIE_START_RUNNING: begin
        message = die_commands.pop_front();
        die_word[message.count] = {2'b10, random64()};
        link_errors_sent++;
        if (trace_enable)
          $display("TRACE %0.3f ERROR start group=%0d", now_ns(), message.count);
      end
      default: ;
    endcase
    return sent;
  endfunction

  initial begin
    bit sent;
    bit counted;
    for (int g = 0; g < 4; g++)
      die_word[g] = '0;
    forever begin
      #1.25;
      die_cycle++;
      counted = die_in_message ? message.window :
                (die_commands.size() > 0 && !die_need_start && die_commands[0].window);
      sent = send_cycle();
      if (counted) begin
        if (sent)
          window_flits++;
        else
          window_idle++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Receiver of the transmit groups
  // ------------------------------------------------------------------

  bit [255:0] held_header  = '0;
  bit [511:0] held_data    = '0;
  int         data_left    = 0;
  longint     last_cycle   = 0;
  longint     data_cycle   = -2;
  real        header_time  = 0.0;
  longint     header_cycle = 0;

  function automatic void take_credits(bit [255:0] flit, longint cycle);
    int queue_credits;
    int buffer_credits;
    queue_credits  = int'(flit[68:64]);
    buffer_credits = int'(flit[75:69]);
    if (queue_credits > QUEUE_PLACES || buffer_credits > BUFFER_LINES)
      fail($sformatf("header returns %0d queue and %0d buffer credits", queue_credits, buffer_credits));
    if (queue_credits == 0 && buffer_credits == 0)
      return;
    if (trace_enable)
      $display("TRACE %0.3f RETURN q=%0d v=%0d", now_ns(), queue_credits, buffer_credits);
    if (!die_link_running)
      fail($sformatf("%0d queue and %0d buffer credits returned before the start word", queue_credits, buffer_credits));
    die_queue_credits   += queue_credits;
    die_buffer_credits  += buffer_credits;
    queue_credits_total += queue_credits;
    if (die_queue_credits > QUEUE_PLACES)
      fail($sformatf("queue credits at the die reach %0d, more than the %0d places", die_queue_credits, QUEUE_PLACES));
    if (die_buffer_credits > BUFFER_LINES)
      fail($sformatf("buffer credits at the die reach %0d, more than the %0d lines", die_buffer_credits, BUFFER_LINES));
    if (record_enable && queue_credits > 0) begin
      credit_record_t record;
      record.cycle         = cycle;
      record.queue_credits = queue_credits;
      record.after_data    = cycle == data_cycle + 1;
      credit_records.push_back(record);
    end
  endfunction

  function automatic void deliver(bit [255:0] header, bit [511:0] data, longint first, longint last);
    response_t response;
    response         = '{default: '0};
    response.kind    = header[3:0];
    response.rtag    = header[19:4];
    response.address = header[55:20];
    response.dirty   = header[56];
    response.data    = data;
    if (trace_enable)
      $display("TRACE %0.3f RSP %s rtag=%04h addr=%09h dirty=%0d data=%0128h", now_ns(),
               kind_name(response.kind, 1'b1), response.rtag, response.address, response.dirty, data);
    if (response.kind == KIND_WRITEBACK && !response.dirty)
      fail($sformatf("WRITEBACK of line %09h has dirty clear", response.address));
    if (record_enable) begin
      message_record_t record;
      record.rtag        = response.rtag;
      record.first       = first;
      record.last        = last;
      record.header_time = header_time;
      record.kind        = response.kind;
      message_records.push_back(record);
    end
    board.add_actual_response(response);
  endfunction

  function automatic void decode(bit [255:0] flit, longint cycle, real edge_time);
    tx_flits++;
    if (record_enable)
      tx_flit_cycles.push_back(cycle);

    // A message cut by a core reset is dropped, and the flit is a header.
    if (data_left > 0 && cycle != last_cycle + 1) begin
      if (!episode_core)
        fail($sformatf("data flit of %s rtag %04h is %0d cycles after the previous flit",
                       kind_name(held_header[3:0], 1'b1), held_header[19:4], cycle - last_cycle));
      data_left = 0;
    end

    if (data_left > 0) begin
      if (data_left == 2)
        held_data[255:0] = flit;
      else
        held_data[511:256] = flit;
      data_left--;
      last_cycle = cycle;
      data_cycle = cycle;
      if (data_left == 0)
        deliver(held_header, held_data, header_cycle, cycle);
      return;
    end

    if (flit[63:57] != 0 || flit[255:84] != 0 || (flit[3:0] != KIND_RESTART && flit[83:76] != 0))
      fail($sformatf("%s header has reserved bits set", kind_name(flit[3:0], 1'b1)));
    last_cycle   = cycle;
    header_time  = edge_time;
    header_cycle = cycle;
    case (flit[3:0])
      KIND_LINE, KIND_WRITEBACK: begin
        take_credits(flit, cycle);
        held_header = flit;
        data_left   = 2;
      end
      KIND_MISS: begin
        take_credits(flit, cycle);
        deliver(flit, '0, cycle, cycle);
      end
      KIND_CREDIT:
        take_credits(flit, cycle);
      KIND_RESTART: begin
        if (trace_enable)
          $display("TRACE %0.3f RSP RESTART rtag=%04h valid=%0d number=%0d", now_ns(), flit[19:4], flit[56],
                   flit[83:76]);
        if (flit[75:64] != 0)
          fail("RESTART carries credits");
        restart_event(flit[19:4], flit[56], flit[83:76]);
      end
      default:
        fail($sformatf("transmit header of reserved kind %0d", flit[3:0]));
    endcase
  endfunction

  always @(posedge core_clk) begin
    while (tx_words[0].size() > 0 && tx_words[1].size() > 0 &&
           tx_words[2].size() > 0 && tx_words[3].size() > 0) begin
      tx_word_t   words [4];
      bit [255:0] flit;
      for (int g = 0; g < 4; g++) begin
        words[g]          = tx_words[g].pop_front();
        flit[64*g +: 64] = words[g].word;
      end
      if (words[1].cycle != words[0].cycle || words[2].cycle != words[0].cycle || words[3].cycle != words[0].cycle)
        fail($sformatf("transmit groups carry one flit in cycles %0d, %0d, %0d and %0d",
                       words[0].cycle, words[1].cycle, words[2].cycle, words[3].cycle));
      decode(flit, words[0].cycle, words[0].edge_time);
    end
  end

endmodule
