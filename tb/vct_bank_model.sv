// ------------------------------------------------------------------
// vct_bank_model.sv
// Data-bank neighbor with random latency and order
// ------------------------------------------------------------------

`timescale 1ns/1ps

module vct_bank_model (
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic         db_cmd_valid,
  output logic         db_cmd_ready,
  input  logic         db_cmd_write,
  input  logic [14:0]  db_cmd_addr,
  input  logic [8:0]   db_cmd_id,
  input  logic [255:0] db_wdata,
  output logic         db_rdata_valid,
  output logic [9:0]   db_rdata_id,
  output logic [255:0] db_rdata
);

  import vct_tb_pkg::*;

  typedef struct {
    bit [9:0]   id;
    bit [255:0] data;
  } beat_t;

  bit [511:0] lines        [bit [14:0]];
  beat_t      beats        [longint];
  longint     address_last [bit [14:0]];
  int         outstanding  [bit [8:0]];
  longint     cycle         = 0;
  bit         write_pending = 1'b0;
  bit         write_before  = 1'b0;
  command_t   write_command;
  int         reset_cycles  = 0;

  initial begin
    db_cmd_ready   = 1'b0;
    db_rdata_valid = 1'b0;
    db_rdata_id    = '0;
    db_rdata       = '0;
  end

  function automatic longint free_slot(longint wanted);
    longint slot;
    slot = wanted;
    while (beats.exists(slot))
      slot++;
    return slot;
  endfunction

  // Beats of one address keep their order, so a later read never returns
  // before an earlier one of the same line.
  function automatic void schedule_read(bit [14:0] address, bit [8:0] id);
    bit [511:0] line;
    longint     earliest;
    longint     slot [2];
    int         first;
    line     = lines.exists(address) ? lines[address] : {16{32'hDEAD_BEEF}};
    earliest = address_last.exists(address) ? address_last[address] + 1 : cycle + 1;
    first    = random_range(0, 1);
    for (int b = 0; b < 2; b++) begin
      int     beat;
      longint wanted;
      beat   = b == 0 ? first : 1 - first;
      wanted = cycle + random_range(bank_latency_min, bank_latency_max);
      if (wanted < earliest)
        wanted = earliest;
      slot[b] = free_slot(wanted);
      beats[slot[b]] = '{id: {id, 1'(beat)}, data: line[256*beat +: 256]};
      if (slot[b] > cycle + 16)
        bank_late_returns++;
    end
    address_last[address] = slot[0] > slot[1] ? slot[0] : slot[1];
    outstanding[id] = 2;
    bank_pending += 2;
  endfunction

  // ------------------------------------------------------------------
  // Sample at the falling edge, after the block's outputs have settled
  // ------------------------------------------------------------------

  always @(negedge core_clk) begin
    reset_cycles = rst_core_n ? 0 : reset_cycles + 1;
    if (checks_enable && $isunknown(db_cmd_valid))
      fail("db_cmd_valid is unknown");
    if (checks_enable && reset_cycles > RESET_GRACE && db_cmd_valid)
      fail("db_cmd_valid is high while rst_core_n is asserted");

    if (write_pending) begin
      write_command.data[511:256] = db_wdata;
      lines[write_command.address][511:256] = db_wdata;
      write_pending = 1'b0;
      board.add_actual_command(write_command);
    end

    if (db_cmd_valid === 1'b1 && db_cmd_ready && rst_core_n) begin
      command_t command;
      command         = '{default: '0};
      command.write   = db_cmd_write;
      command.address = db_cmd_addr;
      command.id      = db_cmd_id;
      command.arrival = board.next_command_arrival();
      if (int'(db_cmd_id[8:2]) > bank_top_entry)
        bank_top_entry = int'(db_cmd_id[8:2]);
      if (bank_accept_budget > 0)
        bank_accept_budget--;
      if (db_cmd_write) begin
        bank_writes++;
        if (write_before)
          fail($sformatf("write command at %04h in the cycle after a write command", db_cmd_addr));
        command.data[255:0] = db_wdata;
        if (!lines.exists(db_cmd_addr))
          lines[db_cmd_addr] = '0;
        lines[db_cmd_addr][255:0] = db_wdata;
        write_command = command;
        write_pending = 1'b1;
      end else begin
        bank_reads++;
        if (db_cmd_id[1:0] != db_cmd_addr[1:0])
          fail($sformatf("read command ID %03h names line %0d, its address line %0d", db_cmd_id, db_cmd_id[1:0], db_cmd_addr[1:0]));
        if (outstanding.exists(db_cmd_id))
          fail($sformatf("read command ID %03h is reused while its data is outstanding", db_cmd_id));
        schedule_read(db_cmd_addr, db_cmd_id);
        board.add_actual_command(command);
      end
      write_before = db_cmd_write;
    end else begin
      write_before = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Drive after the rising edge
  // ------------------------------------------------------------------

  always @(posedge core_clk) begin
    cycle++;
    #0.1;
    db_cmd_ready = chance(bank_ready_percent) && bank_accept_budget != 0;
    if (beats.exists(cycle)) begin
      beat_t beat;
      beat           = beats[cycle];
      beats.delete(cycle);
      db_rdata_valid = 1'b1;
      db_rdata_id    = beat.id;
      db_rdata       = beat.data;
      bank_pending--;
      if (outstanding.exists(beat.id[9:1])) begin
        outstanding[beat.id[9:1]]--;
        if (outstanding[beat.id[9:1]] == 0)
          outstanding.delete(beat.id[9:1]);
      end
    end else begin
      db_rdata_valid = 1'b0;
      db_rdata_id    = 10'(random32());
      db_rdata       = {8{random32()}};
    end
  end

  // Read data owed across a core reset is driven only while the reset is
  // asserted, where the block must ignore it.
  always @(posedge rst_core_n) begin
    beats.delete();
    outstanding.delete();
    address_last.delete();
    bank_pending  = 0;
    write_pending = 1'b0;
    write_before  = 1'b0;
  end

endmodule
