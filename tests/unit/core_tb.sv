// ------------------------------------------------------------------
// core_tb.sv
// Core units against a reference model, without link and cfg
// ------------------------------------------------------------------

module core_tb;
  import vct_pkg::*;

  // ------------------------------------------------------------------
  // Clock, resets and bench-driven inputs
  // ------------------------------------------------------------------

  logic             clk = 1'b0;
  logic             reset = 1'b1;
  logic             rx_reset = 1'b1;
  logic             issue_enable = 1'b1;
  logic [3:0]       word_valid = '0;
  logic [3:0][65:0] word;
  logic [3:0]       word_pop;
  logic             db_cmd_valid;
  logic             db_cmd_ready = 1'b0;
  logic             db_cmd_write;
  logic [14:0]      db_cmd_addr;
  logic [8:0]       db_cmd_id;
  logic [255:0]     db_wdata;
  logic             db_rdata_valid = 1'b0;
  logic [9:0]       db_rdata_id;
  logic [255:0]     db_rdata;

  always #0.588 clk = ~clk;

  // ------------------------------------------------------------------
  // Flit align and decode
  // ------------------------------------------------------------------

  logic         queue_full;
  logic         vb_available;
  logic [5:0]   vb_free_line;
  logic         vb_allocate;
  logic         vb_cancel;
  logic [5:0]   vb_cancel_line;
  logic         vb_write_first;
  logic         vb_write_second;
  logic [5:0]   vb_write_line;
  logic [255:0] vb_write_data;
  logic         push;
  request_t     push_request;
  logic         link_running;
  logic         last_valid;
  logic [15:0]  last_rtag;
  logic [2:0]   link_errors;
  logic         restart_sent;
  logic [7:0]   restart_number;

  vct_rx_align u_rx_align (
    .clk             (clk),
    .reset           (reset),
    .rx_reset        (rx_reset),
    .restart_sent    (restart_sent),
    .restart_number  (restart_number),
    .word_valid      (word_valid),
    .word            (word),
    .word_pop        (word_pop),
    .queue_full      (queue_full),
    .vb_available    (vb_available),
    .vb_free_line    (vb_free_line),
    .vb_allocate     (vb_allocate),
    .vb_cancel       (vb_cancel),
    .vb_cancel_line  (vb_cancel_line),
    .vb_write_first  (vb_write_first),
    .vb_write_second (vb_write_second),
    .vb_write_line   (vb_write_line),
    .vb_write_data   (vb_write_data),
    .push            (push),
    .push_request    (push_request),
    .link_running    (link_running),
    .last_valid      (last_valid),
    .last_rtag       (last_rtag),
    .link_errors     (link_errors)
  );

  // ------------------------------------------------------------------
  // Request queue
  // ------------------------------------------------------------------

  logic       pop;
  logic       head_valid;
  request_t   head;
  logic [9:0] second_set;
  logic [1:0] second_line;
  logic [4:0] queue_count;

  vct_req_queue u_req_queue (
    .clk          (clk),
    .reset        (reset),
    .push         (push),
    .push_request (push_request),
    .pop          (pop),
    .head_valid   (head_valid),
    .head         (head),
    .second_set   (second_set),
    .second_line  (second_line),
    .count        (queue_count),
    .full         (queue_full)
  );

  // ------------------------------------------------------------------
  // Victim buffer
  // ------------------------------------------------------------------

  logic         vb_release_valid;
  logic [5:0]   vb_release_line;
  logic [6:0]   vb_free_count;
  logic         vb_read_first;
  logic         vb_read_second;
  logic [5:0]   vb_read_line;
  logic         vb_read_first_grant;
  logic         vb_read_second_grant;
  logic [255:0] vb_data_first;
  logic [255:0] vb_data_second;

  vct_victim_buffer u_victim_buffer (
    .clk               (clk),
    .reset             (reset),
    .allocate          (vb_allocate),
    .cancel            (vb_cancel),
    .cancel_line       (vb_cancel_line),
    .release_valid     (vb_release_valid),
    .release_line      (vb_release_line),
    .available         (vb_available),
    .free_line         (vb_free_line),
    .free_count        (vb_free_count),
    .write_first       (vb_write_first),
    .write_second      (vb_write_second),
    .write_line        (vb_write_line),
    .write_data        (vb_write_data),
    .read_first        (vb_read_first),
    .read_second       (vb_read_second),
    .read_line         (vb_read_line),
    .read_first_grant  (vb_read_first_grant),
    .read_second_grant (vb_read_second_grant),
    .read_data_first   (vb_data_first),
    .read_data_second  (vb_data_second)
  );

  // ------------------------------------------------------------------
  // Tag pipeline and pseudo-LRU store
  // ------------------------------------------------------------------

  logic       init_done;
  logic       plru_read_enable;
  logic [9:0] plru_read_set;
  logic [6:0] plru_read_bits;
  logic       plru_write_enable;
  logic [9:0] plru_write_set;
  logic [6:0] plru_write_bits;
  logic       plru_clear_enable;
  logic [6:0] plru_clear_word;
  logic [9:0] stay_set;
  logic [1:0] stay_line;
  logic [9:0] advance_set;
  logic [1:0] advance_line;
  logic       stay_match;
  logic       advance_match;
  logic       allocate;
  logic [9:0] allocate_set;
  logic [3:0] allocate_mask;
  logic [3:0] allocate_reads;
  logic       allocate_write;
  payload_t   allocate_payload;
  logic [6:0] allocate_entry;
  logic [1:0] pmt_freed;
  logic       token_push;
  token_t     token;
  logic       token_sent;
  logic       event_lookup;
  logic       event_lookup_hit;
  logic       event_insert;
  logic       event_eviction;
  logic       event_stall;

  vct_tag_pipe u_tag_pipe (
    .clk               (clk),
    .reset             (reset),
    .head_valid        (head_valid),
    .head              (head),
    .second_set        (second_set),
    .second_line       (second_line),
    .queue_count       (queue_count),
    .push_set          (push_request.set),
    .push_line         (push_request.line),
    .pop               (pop),
    .issue_enable      (issue_enable),
    .init_done         (init_done),
    .plru_read_enable  (plru_read_enable),
    .plru_read_set     (plru_read_set),
    .plru_read_bits    (plru_read_bits),
    .plru_write_enable (plru_write_enable),
    .plru_write_set    (plru_write_set),
    .plru_write_bits   (plru_write_bits),
    .plru_clear_enable (plru_clear_enable),
    .plru_clear_word   (plru_clear_word),
    .stay_set          (stay_set),
    .stay_line         (stay_line),
    .advance_set       (advance_set),
    .advance_line      (advance_line),
    .stay_match        (stay_match),
    .advance_match     (advance_match),
    .allocate          (allocate),
    .allocate_set      (allocate_set),
    .allocate_mask     (allocate_mask),
    .allocate_reads    (allocate_reads),
    .allocate_write    (allocate_write),
    .allocate_payload  (allocate_payload),
    .pmt_freed         (pmt_freed),
    .token_push        (token_push),
    .token             (token),
    .token_sent        (token_sent),
    .event_lookup      (event_lookup),
    .event_lookup_hit  (event_lookup_hit),
    .event_insert      (event_insert),
    .event_eviction    (event_eviction),
    .event_stall       (event_stall)
  );

  vct_plru u_plru (
    .clk          (clk),
    .read_enable  (plru_read_enable),
    .read_set     (plru_read_set),
    .read_bits    (plru_read_bits),
    .write_enable (plru_write_enable),
    .write_set    (plru_write_set),
    .write_bits   (plru_write_bits),
    .clear_enable (plru_clear_enable),
    .clear_word   (plru_clear_word)
  );

  // ------------------------------------------------------------------
  // Pending-miss table
  // ------------------------------------------------------------------

  logic       direct_ready;
  logic       direct_valid;
  logic       job_valid;
  logic [6:0] job_entry;
  logic [9:0] job_set;
  logic       job_pop;
  payload_t   job_payload;
  logic       line_done;
  logic [6:0] line_done_entry;
  logic [1:0] line_done_line;
  logic       write_done;
  logic [6:0] write_done_entry;
  logic [6:0] pmt_used;

  vct_pmt u_pmt (
    .clk              (clk),
    .reset            (reset),
    .stay_set         (stay_set),
    .stay_line        (stay_line),
    .advance_set      (advance_set),
    .advance_line     (advance_line),
    .stay_match       (stay_match),
    .advance_match    (advance_match),
    .allocate         (allocate),
    .allocate_set     (allocate_set),
    .allocate_mask    (allocate_mask),
    .allocate_reads   (allocate_reads),
    .allocate_write   (allocate_write),
    .allocate_payload (allocate_payload),
    .allocate_entry   (allocate_entry),
    .direct_ready     (direct_ready),
    .direct_valid     (direct_valid),
    .job_valid        (job_valid),
    .job_entry        (job_entry),
    .job_set          (job_set),
    .job_pop          (job_pop),
    .job_payload      (job_payload),
    .line_done        (line_done),
    .line_done_entry  (line_done_entry),
    .line_done_line   (line_done_line),
    .write_done       (write_done),
    .write_done_entry (write_done_entry),
    .freed            (pmt_freed),
    .used             (pmt_used)
  );

  // ------------------------------------------------------------------
  // Data-bank port
  // ------------------------------------------------------------------

  logic         slot_available;
  logic         slot_allocate;
  slot_header_t slot_header;
  logic         read_valid;
  logic [9:0]   read_id;
  logic [255:0] read_data;

  vct_db_port u_db_port (
    .clk                  (clk),
    .reset                (reset),
    .job_valid            (job_valid),
    .job_entry            (job_entry),
    .job_set              (job_set),
    .job_pop              (job_pop),
    .job_payload          (job_payload),
    .direct_ready         (direct_ready),
    .direct_valid         (direct_valid),
    .direct_entry         (allocate_entry),
    .direct_set           (allocate_set),
    .direct_payload       (allocate_payload),
    .vb_read_first        (vb_read_first),
    .vb_read_second       (vb_read_second),
    .vb_read_line         (vb_read_line),
    .vb_read_first_grant  (vb_read_first_grant),
    .vb_read_second_grant (vb_read_second_grant),
    .vb_data_first        (vb_data_first),
    .vb_data_second       (vb_data_second),
    .vb_release_valid     (vb_release_valid),
    .vb_release_line      (vb_release_line),
    .slot_available       (slot_available),
    .slot_allocate        (slot_allocate),
    .slot_header          (slot_header),
    .write_done           (write_done),
    .write_done_entry     (write_done_entry),
    .read_valid           (read_valid),
    .read_id              (read_id),
    .read_data            (read_data),
    .db_cmd_valid         (db_cmd_valid),
    .db_cmd_ready         (db_cmd_ready),
    .db_cmd_write         (db_cmd_write),
    .db_cmd_addr          (db_cmd_addr),
    .db_cmd_id            (db_cmd_id),
    .db_wdata             (db_wdata),
    .db_rdata_valid       (db_rdata_valid),
    .db_rdata_id          (db_rdata_id),
    .db_rdata             (db_rdata)
  );

  // ------------------------------------------------------------------
  // Responses
  // ------------------------------------------------------------------

  logic         tx_valid;
  logic [255:0] tx_flit;
  logic         event_tx_flit;
  logic         event_writeback;

  vct_resp u_resp (
    .clk             (clk),
    .reset           (reset),
    .rx_reset        (rx_reset),
    .token_push      (token_push),
    .token           (token),
    .token_sent      (token_sent),
    .slot_allocate   (slot_allocate),
    .slot_header     (slot_header),
    .slot_available  (slot_available),
    .read_valid      (read_valid),
    .read_id         (read_id),
    .read_data       (read_data),
    .line_done       (line_done),
    .line_done_entry (line_done_entry),
    .line_done_line  (line_done_line),
    .link_running    (link_running),
    .queue_count     (queue_count),
    .vb_free_count   (vb_free_count),
    .queue_return    (pop),
    .vb_return       (vb_release_valid),
    .init_done       (init_done),
    .last_valid      (last_valid),
    .last_rtag       (last_rtag),
    .restart_sent    (restart_sent),
    .restart_number  (restart_number),
    .tx_valid        (tx_valid),
    .tx_flit         (tx_flit),
    .event_tx_flit   (event_tx_flit),
    .event_writeback (event_writeback)
  );

  // ------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------

  int          errors = 0;
  int          cycle = 0;
  int          max_latency = 16;
  bit          fixed_latency = 1'b0;
  int          ready_percent = 100;
  int          queue_credits = 0;
  int          vb_credits = 0;
  int          restarts = 0;
  logic [16:0] restart_field;
  logic [7:0]  restart_echo = 8'd0;
  logic [15:0] next_rtag = 16'h0100;
  int          tx_flits = 0;
  int          responses = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int link_error_total = 0;

  always @(posedge clk) begin
    if (!rx_reset) link_error_total <= link_error_total + int'(link_errors);
  end

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0d: %s", cycle, text);
  endtask

  // ------------------------------------------------------------------
  // Word sources, first word falls through
  // ------------------------------------------------------------------

  logic [65:0] group_words [4][$];

  int last_flit_pop = 0;
  int last_miss = 0;

  always @(posedge clk) begin
    if (word_pop == 4'hf) last_flit_pop <= cycle;
    for (int g = 0; g < 4; g++) begin
      if (word_pop[g]) begin
        void'(group_words[g].pop_front());
      end
    end
  end

  always @(negedge clk) begin
    #0.1;
    for (int g = 0; g < 4; g++) begin
      word_valid[g] = (group_words[g].size() != 0);
      word[g]       = word_valid[g] ? group_words[g][0] : 66'd0;
    end
  end

  task automatic send_flit(input logic [255:0] flit);
    for (int g = 0; g < 4; g++) begin
      group_words[g].push_back({2'b11, flit[64*g +: 64]});
    end
  endtask

  // the die echoes the restart number in word[7:0] of every group
  task automatic send_start(input logic [7:0] number);
    for (int g = 0; g < 4; g++) begin
      group_words[g].push_back({2'b10, $urandom(), 24'($urandom()), number});
    end
  endtask

  // ------------------------------------------------------------------
  // Reference model
  // ------------------------------------------------------------------

  typedef struct {
    logic [3:0]   kind;
    logic [15:0]  rtag;
    logic [35:0]  address;
    logic         dirty;
    logic [511:0] data;
    int           order;
  } expect_t;

  expect_t      expected [$];
  // data-bank commands expected at each address, 1 for a write
  typedef bit   command_queue_t [$];
  command_queue_t expected_commands [logic [14:0]];
  int           order = 0;
  logic [23:0]  model_tag   [1024][8];
  logic [3:0]   model_valid [1024][8];
  logic [3:0]   model_dirty [1024][8];
  logic [6:0]   model_plru  [1024];
  logic [511:0] model_data  [logic [35:0]];

  initial begin
    for (int s = 0; s < 1024; s++) begin
      model_plru[s] = 7'd0;
      for (int w = 0; w < 8; w++) begin
        model_tag[s][w]   = 24'd0;
        model_valid[s][w] = 4'd0;
        model_dirty[s][w] = 4'd0;
      end
    end
  end

  task automatic expect_response(input logic [3:0] kind, input logic [15:0] rtag, input logic [35:0] address,
                                 input logic dirty, input logic [511:0] data);
    expect_t item;
    item.kind    = kind;
    item.rtag    = rtag;
    item.address = address;
    item.dirty   = dirty;
    item.data    = data;
    item.order   = order++;
    expected.push_back(item);
  endtask

  // way w's path in the tree, written out bit by bit
  function automatic logic [6:0] model_touch(input logic [6:0] p, input int w);
    p[0] = (w < 4);
    if (w < 4) p[1] = (w < 2); else p[2] = (w < 6);
    case (w)
      0: p[3] = 1'b1;
      1: p[3] = 1'b0;
      2: p[4] = 1'b1;
      3: p[4] = 1'b0;
      4: p[5] = 1'b1;
      5: p[5] = 1'b0;
      6: p[6] = 1'b1;
      default: p[6] = 1'b0;
    endcase
    return p;
  endfunction

  function automatic int model_victim(input logic [6:0] p);
    int w;
    if (!p[0]) w = p[1] ? (p[4] ? 3 : 2) : (p[3] ? 1 : 0);
    else       w = p[2] ? (p[6] ? 7 : 6) : (p[5] ? 5 : 4);
    return w;
  endfunction

  task automatic expect_command(input int set, input int way, input int line, input bit write);
    expected_commands[{10'(set), 3'(way), 2'(line)}].push_back(write);
  endtask

  task automatic model_lookup(input logic [15:0] rtag, input logic [35:0] address);
    int set;
    int line;
    int found;
    set   = int'(address[11:2]);
    line  = int'(address[1:0]);
    found = -1;
    for (int w = 0; w < 8; w++) begin
      if (model_tag[set][w] == address[35:12] && model_valid[set][w] != 0 && model_valid[set][w][line]) found = w;
    end
    if (found >= 0) begin
      expect_response(KIND_LINE, rtag, address, model_dirty[set][found][line], model_data[address]);
      expect_command(set, found, line, 1'b0);
      model_valid[set][found][line] = 1'b0;
      model_dirty[set][found][line] = 1'b0;
      model_plru[set] = model_touch(model_plru[set], found);
    end else begin
      expect_response(KIND_MISS, rtag, address, 1'b0, 512'd0);
    end
  endtask

  task automatic model_insert(input logic [15:0] rtag, input logic [35:0] address, input logic dirty,
                              input logic [511:0] data);
    int set;
    int line;
    int way;
    logic merged;
    set  = int'(address[11:2]);
    line = int'(address[1:0]);
    way  = -1;
    for (int w = 0; w < 8; w++) begin
      if (model_tag[set][w] == address[35:12] && model_valid[set][w] != 0) way = w;
    end
    if (way >= 0) begin
      merged = dirty | (model_dirty[set][way][line] & model_valid[set][way][line]);
      model_valid[set][way][line] = 1'b1;
      model_dirty[set][way][line] = merged;
    end else begin
      for (int w = 7; w >= 0; w--) begin
        if (model_valid[set][w] == 0) way = w;
      end
      if (way < 0) way = model_victim(model_plru[set]);
      for (int l = 0; l < 4; l++) begin
        if (model_valid[set][way][l] && model_dirty[set][way][l]) begin
          logic [35:0] old_address;
          old_address = {model_tag[set][way], address[11:2], 2'(l)};
          expect_response(KIND_WRITEBACK, rtag, old_address, 1'b1, model_data[old_address]);
          expect_command(set, way, l, 1'b0);
        end
      end
      model_tag[set][way]   = address[35:12];
      model_valid[set][way] = 4'b0001 << line;
      model_dirty[set][way] = dirty ? (4'b0001 << line) : 4'b0000;
    end
    expect_command(set, way, line, 1'b1);
    model_data[address] = data;
    model_plru[set] = model_touch(model_plru[set], way);
  endtask

  // ------------------------------------------------------------------
  // Compute-die requests
  // ------------------------------------------------------------------

  task automatic lookup(input logic [35:0] address);
    logic [255:0] flit;
    while (queue_credits == 0) @(negedge clk);
    queue_credits--;
    flit        = 256'd0;
    flit[3:0]   = KIND_LOOKUP;
    flit[19:4]  = next_rtag;
    flit[55:20] = address;
    model_lookup(next_rtag, address);
    next_rtag++;
    send_flit(flit);
  endtask

  task automatic insert(input logic [35:0] address, input logic dirty);
    logic [255:0] flit;
    logic [511:0] data;
    while (queue_credits == 0 || vb_credits == 0) @(negedge clk);
    queue_credits--;
    vb_credits--;
    for (int i = 0; i < 16; i++) data[32*i +: 32] = $urandom();
    flit        = 256'd0;
    flit[3:0]   = KIND_INSERT;
    flit[19:4]  = next_rtag;
    flit[55:20] = address;
    flit[56]    = dirty;
    model_insert(next_rtag, address, dirty, data);
    next_rtag++;
    send_flit(flit);
    send_flit(data[255:0]);
    send_flit(data[511:256]);
  endtask

  // ------------------------------------------------------------------
  // Transmit monitor
  // ------------------------------------------------------------------

  int           flits_left = 0;
  int           first_line_cycle = -1;
  int           last_line_cycle = 0;
  int           line_flits = 0;
  logic [255:0] line_header;
  logic [255:0] line_first;

  task automatic check_response(input logic [255:0] header, input logic [511:0] data);
    int found;
    found = -1;
    for (int i = 0; i < expected.size(); i++) begin
      if (found < 0 && expected[i].kind == header[3:0] && expected[i].rtag == header[19:4] &&
          expected[i].address == header[55:20]) found = i;
    end
    if (found < 0) begin
      fail($sformatf("unexpected kind %0h rtag %h address %h", header[3:0], header[19:4], header[55:20]));
      return;
    end
    for (int i = 0; i < expected.size(); i++) begin
      if (expected[i].address == header[55:20] && expected[i].order < expected[found].order) begin
        fail($sformatf("kind %0h rtag %h overtakes rtag %h at %h", header[3:0], header[19:4],
                       expected[i].rtag, header[55:20]));
      end
    end
    // the WRITEBACKs of one insert leave in increasing line order
    if (header[3:0] == KIND_WRITEBACK) begin
      for (int i = 0; i < expected.size(); i++) begin
        if (expected[i].kind == KIND_WRITEBACK && expected[i].rtag == header[19:4] && expected[i].order < expected[found].order) begin
          fail($sformatf("WRITEBACK of rtag %h leaves before a lower line", header[19:4]));
        end
      end
    end
    if (header[3:0] != KIND_MISS) begin
      if (header[56] != expected[found].dirty) fail($sformatf("dirty of rtag %h", header[19:4]));
      if (data !== expected[found].data) fail($sformatf("data of rtag %h", header[19:4]));
    end
    expected.delete(found);
    responses++;
  endtask

  always @(posedge clk) begin
    if (tx_valid && !reset) begin
      tx_flits <= tx_flits + 1;
      if (flits_left == 2) begin
        line_first = tx_flit;
        flits_left = 1;
      end else if (flits_left == 1) begin
        check_response(line_header, {tx_flit, line_first});
        flits_left = 0;
      end else begin
        if (tx_flit[3:0] == KIND_RESTART) begin
          restarts++;
          restart_field = {tx_flit[56], tx_flit[19:4]};
          restart_echo  = tx_flit[83:76];
          if (tx_flit[83:76] != 8'(restarts)) fail($sformatf("RESTART %0d carries number %0d", restarts, tx_flit[83:76]));
          if (tx_flit[75:64] != 12'd0) fail("RESTART carries credits");
        end else begin
          queue_credits += int'(tx_flit[68:64]);
          vb_credits    += int'(tx_flit[75:69]);
          if (queue_credits > QUEUE_PLACES || vb_credits > VB_LINES) fail("credits overfill");
          if (tx_flit[3:0] == KIND_MISS) begin
            last_miss = cycle;
            check_response(tx_flit, 512'd0);
          end else if (tx_flit[3:0] == KIND_LINE || tx_flit[3:0] == KIND_WRITEBACK) begin
            line_header = tx_flit;
            flits_left  = 2;
            if (first_line_cycle < 0) first_line_cycle = cycle;
            last_line_cycle = cycle + 2;
            line_flits += 3;
          end else if (tx_flit[3:0] != KIND_CREDIT) begin
            fail($sformatf("kind %0h", tx_flit[3:0]));
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Data-bank neighbor
  // ------------------------------------------------------------------

  typedef struct {
    int           due;
    logic [9:0]   id;
    logic [255:0] data;
  } beat_t;

  logic [511:0] bank [logic [14:0]];
  beat_t        beats [$];
  logic         write_open = 1'b0;
  logic [14:0]  write_address;
  logic [255:0] write_first;
  int           commands = 0;

  always @(posedge clk) begin
    if (write_open) begin
      bank[write_address] = {db_wdata, write_first};
      write_open = 1'b0;
      if (db_cmd_valid && db_cmd_write) fail("write in the cycle after a write");
    end
    if (db_cmd_valid && db_cmd_ready) begin
      commands++;
      if (!expected_commands.exists(db_cmd_addr) || expected_commands[db_cmd_addr].size() == 0) begin
        fail($sformatf("unexpected command at %h", db_cmd_addr));
      end else begin
        if (expected_commands[db_cmd_addr][0] != db_cmd_write) fail($sformatf("command order at %h", db_cmd_addr));
        void'(expected_commands[db_cmd_addr].pop_front());
      end
      if (db_cmd_write) begin
        write_open    = 1'b1;
        write_address = db_cmd_addr;
        write_first   = db_wdata;
      end else begin
        beat_t item;
        logic [511:0] line;
        line = bank.exists(db_cmd_addr) ? bank[db_cmd_addr] : {512{1'bx}};
        for (int b = 0; b < 2; b++) begin
          item.due  = cycle + (fixed_latency ? max_latency : 1 + int'($urandom_range(max_latency - 1)));
          item.id   = {db_cmd_id, 1'(b)};
          item.data = line[256*b +: 256];
          beats.push_back(item);
        end
      end
    end
  end

  always @(negedge clk) begin
    int pick;
    pick = -1;
    for (int i = 0; i < beats.size(); i++) begin
      if (beats[i].due <= cycle && (pick < 0 || beats[i].due < beats[pick].due)) pick = i;
    end
    db_rdata_valid = (pick >= 0);
    if (pick >= 0) begin
      db_rdata_id = beats[pick].id;
      db_rdata    = beats[pick].data;
      beats.delete(pick);
    end
    db_cmd_ready = ($urandom_range(99) < ready_percent);
  end

  // ------------------------------------------------------------------
  // Sequences
  // ------------------------------------------------------------------

  task automatic start_link();
    repeat (20) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    rx_reset = 1'b0;
    while (restarts == 0) @(negedge clk);
    if (restart_field[16]) fail("restart after reset carries a valid rtag");
    send_start(restart_echo);
    while (queue_credits != QUEUE_PLACES || vb_credits != VB_LINES) @(negedge clk);
  endtask

  // A start word left from before the core reset arrives during the sweep.
  // The answer to RESTART 1 arrives after a receive reset, skewed so that
  // groups 0 and 1 pop it before RESTART 2 leaves and groups 2 and 3 after.
  // Every group must drop both uncounted, and the credits must leave once,
  // after the answer to RESTART 2.
  task automatic start_link_stale();
    repeat (20) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    rx_reset = 1'b0;
    repeat (20) @(negedge clk);
    send_start(8'd1);
    while (restarts == 0) @(negedge clk);
    if (link_running) fail("a start word sent before RESTART 1 started the link");

    // receive reset before the die answers
    rx_reset = 1'b1;
    repeat (16) @(negedge clk);
    rx_reset = 1'b0;

    // late answer to RESTART 1 around RESTART 2
    for (int g = 0; g < 2; g++) group_words[g].push_back({2'b10, 56'd0, 8'd1});
    while (restarts == 1) @(negedge clk);
    if (restart_field[16]) fail("RESTART 2 carries a valid rtag");
    for (int g = 2; g < 4; g++) group_words[g].push_back({2'b10, 56'd0, 8'd1});
    group_words[3].push_back({2'b01, 64'd0});
    repeat (40) @(negedge clk);
    if (link_running) fail("the start word of RESTART 1 started the link");
    if (queue_credits != 0 || vb_credits != 0) fail("credits returned before the start word of RESTART 2");

    // answer to RESTART 2
    send_start(restart_echo);
    while (queue_credits != QUEUE_PLACES || vb_credits != VB_LINES) @(negedge clk);
    repeat (100) @(negedge clk);
    if (queue_credits != QUEUE_PLACES || vb_credits != VB_LINES) fail("credits returned more than once");
    if (restarts != 2) fail($sformatf("%0d RESTARTs sent, 2 expected", restarts));
    if (link_error_total != 0) fail($sformatf("%0d link errors counted while the groups waited", link_error_total));
  endtask

  task automatic drain();
    int idle;
    idle = 0;
    for (int waited = 0; idle < 200; waited++) begin
      @(negedge clk);
      idle = (expected.size() == 0 && beats.size() == 0 && !tx_valid) ? idle + 1 : 0;
      if (waited == 100000) begin
        fail("responses still missing after 100000 cycles");
        break;
      end
    end
  endtask

  task automatic check_empty();
    if (expected.size() != 0) fail($sformatf("%0d responses missing", expected.size()));
    foreach (expected_commands[a]) begin
      if (expected_commands[a].size() != 0) fail($sformatf("commands missing at %h", a));
    end
    if (queue_credits != QUEUE_PLACES || vb_credits != VB_LINES) fail("credits not all returned");
    if (pmt_used != 0) fail("PMT entries left");
    if (u_tag_pipe.free_entries != 7'(PMT_ENTRIES)) fail("entry reservations leak");
    if (u_tag_pipe.free_tokens != 4'(MISS_TOKENS)) fail("token reservations leak");
  endtask

  function automatic logic [35:0] address_of(input int tag, input int set, input int line);
    return {24'(tag), 10'(set), 2'(line)};
  endfunction

  // issue cycles of the tag pipeline, for spacing checks
  int issue_cycles [$];

  always @(posedge clk) begin
    if (u_tag_pipe.issue) issue_cycles.push_back(cycle);
  end

  task automatic test_basic();
    // miss path on an idle block: the flit register is stage C5
    lookup(address_of(24'h1234, 5, 3));
    drain();
    $display("FIGURE miss_pop_to_flit_register_cycles %0d", last_miss - last_flit_pop);
    if (last_miss - last_flit_pop != 5) fail("miss path is not five cycles to the flit register");
    // hit, miss and a second lookup of the same line
    insert(address_of(24'h1234, 5, 1), 1'b1);
    lookup(address_of(24'h1234, 5, 1));
    lookup(address_of(24'h1234, 5, 1));
    lookup(address_of(24'h1234, 5, 2));
    // eight sectors in one set, then a ninth evicts dirty lines
    for (int t = 0; t < 8; t++) begin
      insert(address_of(24'h500 + t, 9, 0), 1'b1);
      insert(address_of(24'h500 + t, 9, 3), t[0]);
    end
    insert(address_of(24'h600, 9, 2), 1'b0);
    lookup(address_of(24'h500, 9, 0));
    lookup(address_of(24'h501, 9, 3));
    // an insert to a present sector merges dirty bits
    insert(address_of(24'h502, 9, 3), 1'b0);
    lookup(address_of(24'h502, 9, 3));
    drain();
  endtask

  task automatic test_same_set();
    int first;
    // four lines of one sector, looked up back to back
    for (int l = 0; l < 4; l++) insert(address_of(24'h77, 40, l), 1'b0);
    drain();
    issue_cycles.delete();
    for (int l = 0; l < 4; l++) lookup(address_of(24'h77, 40, l));
    drain();
    if (issue_cycles.size() != 4) fail("sequential lookups did not issue four times");
    for (int i = 1; i < issue_cycles.size(); i++) begin
      if (issue_cycles[i] - issue_cycles[i - 1] != 3) fail($sformatf("sequential spacing %0d", issue_cycles[i] - issue_cycles[i - 1]));
    end
    // an insert that evicts a dirty line, then a lookup of that line at once
    for (int t = 0; t < 8; t++) insert(address_of(24'h900 + t, 41, 1), 1'b1);
    drain();
    insert(address_of(24'ha00, 41, 0), 1'b1);
    first = model_victim(model_plru[41]);
    lookup(address_of(24'h900 + first, 41, 1));
    lookup(address_of(24'ha00, 41, 0));
    insert(address_of(24'ha00, 41, 0), 1'b0);
    lookup(address_of(24'ha00, 41, 0));
    insert(address_of(24'ha01, 41, 2), 1'b1);
    drain();
  endtask

  task automatic test_random(input int count, input int sets);
    for (int i = 0; i < count; i++) begin
      int set;
      int tag;
      int line;
      set  = 100 + int'($urandom_range(sets - 1));
      tag  = int'($urandom_range(11));
      line = int'($urandom_range(3));
      if ($urandom_range(1)) insert(address_of(tag, set, line), 1'($urandom_range(1)));
      else lookup(address_of(tag, set, line));
    end
    drain();
  endtask

  // lookups that hit sequential lines, measured from the first LINE to the last
  task automatic test_stream();
    for (int t = 0; t < 16; t++) begin
      for (int l = 0; l < 4; l++) insert(address_of(24'h3000 + t, 200 + t, l), 1'b0);
    end
    drain();
    first_line_cycle = -1;
    line_flits       = 0;
    for (int t = 0; t < 16; t++) begin
      for (int l = 0; l < 4; l++) lookup(address_of(24'h3000 + t, 200 + t, l));
    end
    drain();
    $display("FIGURE stream_line_flits %0d stream_cycles %0d", line_flits, last_line_cycle - first_line_cycle + 1);
    if (line_flits != last_line_cycle - first_line_cycle + 1) fail("the line stream left idle cycles");
  endtask

  // inserts that each evict one dirty line, the receive side backlogged
  task automatic test_insert_stream();
    int start;
    int flits;
    for (int t = 0; t < 8; t++) begin
      for (int s = 0; s < 32; s++) insert(address_of(24'h7000 + t, 600 + s, t % 4), 1'b1);
    end
    drain();
    @(negedge clk);
    start = cycle;
    flits = 0;
    for (int t = 8; t < 16; t++) begin
      for (int s = 0; s < 32; s++) begin
        insert(address_of(24'h7000 + t, 600 + s, 0), 1'b1);
        flits += 3;
      end
    end
    while (group_words[0].size() != 0) @(negedge clk);
    $display("FIGURE insert_stream_flits %0d cycles %0d", flits, cycle - start);
    if (flits * 100 < (cycle - start) * 95) fail("inserts accepted below 0.95 flits per cycle");
    drain();
  endtask

  // three hits to two clean inserts, every request to its own set
  int tag_accesses = 0;

  always @(posedge clk) begin
    if (!reset && u_tag_pipe.init_done && (u_tag_pipe.issue || u_tag_pipe.port_busy)) tag_accesses <= tag_accesses + 1;
  end

  task automatic test_mix();
    int start;
    int accesses;
    for (int i = 0; i < 120; i++) insert(address_of(24'h9000, 700 + i, 0), 1'b0);
    drain();
    @(negedge clk);
    start    = cycle;
    accesses = tag_accesses;
    for (int i = 0; i < 120; i += 3) begin
      lookup(address_of(24'h9000, 700 + i, 0));
      insert(address_of(24'h9100, 900 + i, 1), 1'b0);
      lookup(address_of(24'h9000, 701 + i, 0));
      insert(address_of(24'h9100, 901 + i, 1), 1'b0);
      lookup(address_of(24'h9000, 702 + i, 0));
    end
    while (group_words[0].size() != 0 || head_valid) @(negedge clk);
    $display("FIGURE mix_tag_accesses %0d cycles %0d", tag_accesses - accesses, cycle - start);
    if ((tag_accesses - accesses) * 100 < (cycle - start) * 95) fail("tag port below 0.95 accesses per cycle");
    drain();
  endtask

  task automatic test_pmt_full();
    for (int i = 0; i < 100; i++) insert(address_of(24'h4000 + i, 300 + i, i % 4), 1'b1);
    for (int i = 0; i < 100; i++) lookup(address_of(24'h4000 + i, 300 + i, i % 4));
    drain();
  endtask

  task automatic test_evict_four();
    for (int t = 0; t < 8; t++) begin
      for (int l = 0; l < 4; l++) insert(address_of(24'h6000 + t, 500, l), 1'b1);
    end
    for (int t = 8; t < 16; t++) begin
      insert(address_of(24'h6000 + t, 500, 0), 1'b1);
      lookup(address_of(24'h6000 + t, 500, 0));
      insert(address_of(24'h6000 + t, 500, 1), 1'b0);
    end
    drain();
  endtask

  task automatic test_errors();
    logic [255:0] flit;
    flit      = 256'd0;
    flit[3:0] = 4'hf;
    send_flit(flit);
    group_words[2].push_back({2'b01, 64'd0});
    send_start(restart_echo);
    insert(address_of(24'h55, 60, 2), 1'b1);
    // a full queue, then a lookup and an insert without credit
    issue_enable = 1'b0;
    for (int i = 0; i < QUEUE_PLACES - 1; i++) lookup(address_of(24'h55, 60, 2));
    repeat (40) @(negedge clk);
    flit[3:0] = KIND_LOOKUP;
    send_flit(flit);
    flit[3:0] = KIND_INSERT;
    send_flit(flit);
    send_flit(256'd0);
    send_flit(256'd0);
    repeat (40) @(negedge clk);
    issue_enable = 1'b1;
    lookup(address_of(24'h55, 60, 2));
    drain();
    if (link_error_total != 8) fail($sformatf("%0d link errors counted, 8 sent", link_error_total));
  endtask

  task automatic test_rx_reset();
    logic [255:0] flit;
    logic [15:0]  accepted;
    int           sent;
    for (int i = 0; i < 6; i++) insert(address_of(24'h81, 70 + i, 1), 1'b1);
    lookup(address_of(24'h81, 70, 1));
    accepted = next_rtag - 16'd1;
    repeat (30) @(negedge clk);
    // an insert cut off after its first data flit
    flit        = 256'd0;
    flit[3:0]   = KIND_INSERT;
    flit[19:4]  = next_rtag;
    flit[55:20] = address_of(24'h82, 80, 0);
    queue_credits--;
    vb_credits--;
    send_flit(flit);
    send_flit(256'd0);
    repeat (10) @(negedge clk);
    sent     = restarts;
    rx_reset = 1'b1;
    for (int g = 0; g < 4; g++) group_words[g].delete();
    repeat (16) @(negedge clk);
    rx_reset = 1'b0;
    while (restarts == sent) @(negedge clk);
    if (restart_field != {1'b1, accepted}) fail("restart does not carry the last accepted rtag");
    queue_credits = 0;
    vb_credits    = 0;
    send_start(restart_echo);
    insert(address_of(24'h82, 80, 0), 1'b0);
    lookup(address_of(24'h82, 80, 0));
    lookup(address_of(24'h81, 71, 1));
    drain();
  endtask

  // restart numbers wrap from 255 to 0
  task automatic test_restart_wrap();
    while (restarts < 256) begin
      int sent;
      sent     = restarts;
      rx_reset = 1'b1;
      repeat (16) @(negedge clk);
      rx_reset = 1'b0;
      while (restarts == sent) @(negedge clk);
    end
    if (restart_echo != 8'd0) fail("RESTART 256 does not carry number 0");
    queue_credits = 0;
    vb_credits    = 0;
    send_start(restart_echo);
    lookup(address_of(24'h81, 72, 1));
    drain();
  endtask

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) test = "basic";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("latency=%d", max_latency));
    void'($value$plusargs("ready=%d", ready_percent));
    fixed_latency = $test$plusargs("fixed");
    if (test == "rx_reset") start_link_stale();
    else start_link();
    case (test)
      "basic":    test_basic();
      "same_set": test_same_set();
      "random":   test_random(3000, 6);
      "slow":     test_random(800, 40);
      "stream":   test_stream();
      "pmt_full": test_pmt_full();
      "inserts":  test_insert_stream();
      "mix":      test_mix();
      "evict":    test_evict_four();
      "errors":   test_errors();
      "rx_reset": begin
        test_rx_reset();
        test_restart_wrap();
      end
      default:    fail("unknown test");
    endcase
    check_empty();
    $display("responses %0d commands %0d flits %0d cycles %0d", responses, commands, tx_flits, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
