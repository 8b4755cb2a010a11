-- ------------------------------------------------------------------
-- vct_pipe.m
-- Tag pipeline, pending-miss table and response select
-- ------------------------------------------------------------------

-- ------------------------------------------------------------------
-- Sizes and rule switches
-- ------------------------------------------------------------------

const
  SETS              : 2;
  TAGS              : 2;
  SECTOR_LINES      : 2;
  PMT_ENTRIES       : 2;
  SEQUENCER_JOBS    : 2;
  LINE_SLOTS        : 2;
  MISS_TOKENS       : 2;

  -- set 0 holds every tag and line; set 1 holds one line, tag 0 line 0
  ADDRESSES         : TAGS*SECTOR_LINES + 1;
  DUE_PLACES        : MISS_TOKENS + PMT_ENTRIES*SECTOR_LINES + LINE_SLOTS + 1;
  REQUEST_WORK      : DUE_PLACES + PMT_ENTRIES*(SECTOR_LINES+1) + LINE_SLOTS + 1;
  WORK_LIMIT        : 4*REQUEST_WORK;

  -- each switch is true in the RTL
  PIPE_SET_CHECK    : true;
  LINE_BLOCK        : true;
  W_BLOCK           : true;
  RESERVE_IN_FLIGHT : true;
  WRITE_SLOT        : true;
  RELEASE_AT_SEND   : true;
  SLOT_CHECK        : true;
  SLOT_ENTRY_ORDER  : true;
  WRITE_GAP         : true;
  ONE_PAYLOAD_WORD  : true;

  -- cycles within which some work completes
  PROGRESS_CYCLES   : 6;

-- ------------------------------------------------------------------
-- Types
-- ------------------------------------------------------------------

type
  SetIndex    : 0..SETS-1;
  Tag         : 0..TAGS-1;
  LineIndex   : 0..SECTOR_LINES-1;
  Address     : 0..ADDRESSES-1;
  Beat        : 0..1;
  Entry       : 0..PMT_ENTRIES-1;
  SlotIndex   : 0..LINE_SLOTS-1;
  DueIndex    : 0..DUE_PLACES-1;

  -- a request is {address, kind}, a returned beat {entry, line, beat}
  ArrivalChoice : 0..ADDRESSES*3;
  BeatChoice    : 0..PMT_ENTRIES*SECTOR_LINES*2;

  RequestKind : enum { LOOKUP, INSERT };
  Request : record
    kind  : RequestKind;
    set   : SetIndex;
    tag   : Tag;
    line  : LineIndex;
    dirty : boolean;
  end;

  LineMask : array [LineIndex] of boolean;

  Row : record
    tag   : Tag;
    valid : LineMask;
    dirty : LineMask;
  end;

  -- a released entry still blocks its lines for one cycle, as the
  -- registered line-block check of the next head has not seen it go
  EntryState : enum { FREE, HELD, RELEASED };
  PmtEntry : record
    state         : EntryState;
    kind          : RequestKind;
    set           : SetIndex;
    tag           : Tag;
    mask          : LineMask;
    to_load       : LineMask;
    open          : LineMask;
    write_pending : boolean;
  end;

  Command : record
    write : boolean;
    entry : Entry;
    line  : LineIndex;
  end;

  ReadId : record
    entry : Entry;
    line  : LineIndex;
  end;

  -- the header is written at the read load, as the RTL slot holds it
  LineSlot : record
    entry     : Entry;
    line      : LineIndex;
    address   : Address;
    writeback : boolean;
    have      : array [Beat] of boolean;
    selected  : boolean;
  end;

  Due : record
    address : Address;
    token   : boolean;
    entry   : Entry;
  end;

  -- T1 holds no row. The row that T1 registers is the array row, unless T2
  -- wrote that set at the end of T1, which t2_stale records.
  Pipeline : record
    -- request queue head, T1, T2 and the tag array
    head            : Request;
    t1              : Request;
    t2              : Request;
    t2_stale        : boolean;
    tags            : array [SetIndex] of Row;
    return_entry    : boolean;
    return_token    : boolean;
    w_entry         : Entry;

    -- pending-miss table, job FIFO and sequencer
    pmt             : array [Entry] of PmtEntry;
    jobs            : array [Entry] of Entry;
    job_count       : 0..PMT_ENTRIES;
    fetch           : Entry;
    sequencer       : array [0..SEQUENCER_JOBS-1] of Entry;
    sequencer_count : 0..SEQUENCER_JOBS;

    -- data-bank port and neighbor
    command         : Command;
    write_beat      : boolean;
    read_accepted   : ReadId;
    in_flight       : array [Entry] of array [LineIndex] of array [Beat] of boolean;

    -- line slots oldest first, miss tokens and transmit
    slots           : array [SlotIndex] of LineSlot;
    slot_count      : 0..LINE_SLOTS;
    flits_left      : 0..2;
    tokens          : array [0..MISS_TOKENS-1] of Address;
    token_count     : 0..MISS_TOKENS;

    -- responses due, by address and then in request order
    due             : array [DueIndex] of Due;
    due_count       : 0..DUE_PLACES;
  end;

-- ------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------

var
  pipe : Pipeline;

-- ------------------------------------------------------------------
-- Helpers
-- ------------------------------------------------------------------

function AddressOf(set : SetIndex; tag : Tag; line : LineIndex) : Address;
begin
  if set = 0 then return tag * SECTOR_LINES + line; else return ADDRESSES-1; end;
end;

function LineOfAddress(address : Address) : LineIndex;
begin
  if address = ADDRESSES-1 then return 0; else return address % SECTOR_LINES; end;
end;

function LineHit(row : Row; request : Request) : boolean;
begin
  return row.tag = request.tag & row.valid[request.line];
end;

function SectorHit(row : Row; request : Request) : boolean;
begin
  return row.tag = request.tag & exists l : LineIndex do row.valid[l] end;
end;

function AnyLine(lines : LineMask) : boolean;
begin
  return exists l : LineIndex do lines[l] end;
end;

function LowestLine(lines : LineMask) : LineIndex;
begin
  for l : LineIndex do
    if lines[l] then return l; end;
  end;
  error "no line in mask";
  return 0;
end;

function T2Writes(var p : Pipeline) : boolean;
begin
  if isundefined(p.t2.kind) then return false; end;
  return p.t2.kind = INSERT | LineHit(p.tags[p.t2.set], p.t2);
end;

-- ------------------------------------------------------------------
-- Responses due
-- ------------------------------------------------------------------

procedure Expect(var p : Pipeline; address : Address; token : boolean; entry : Entry);
var position : 0..DUE_PLACES;
begin
  if p.due_count = DUE_PLACES then error "due list overflow"; end;
  position := 0;
  for i : DueIndex do
    if i < p.due_count then
      if p.due[i].address <= address then position := i + 1; end;
    end;
  end;
  for i := DUE_PLACES-1 to 1 by -1 do
    if i > position & i <= p.due_count then p.due[i] := p.due[i-1]; end;
  end;
  undefine p.due[position];
  p.due[position].address := address;
  p.due[position].token := token;
  if !token then p.due[position].entry := entry; end;
  p.due_count := p.due_count + 1;
end;

-- a response must be the oldest one still due for its line
procedure CheckOrder(var p : Pipeline; address : Address; token : boolean; entry : Entry);
var found : boolean;
    position : DueIndex;
begin
  found := false;
  for i : DueIndex do
    if !found & i < p.due_count then
      if p.due[i].address = address then
        found := true;
        position := i;
      end;
    end;
  end;
  if !found then error "response that no request is due"; end;
  if p.due[position].token != token then
    error "response overtakes an earlier response of its line";
  end;
  if !token then
    if p.due[position].entry != entry then
      error "response overtakes an earlier response of its line";
    end;
  end;
  for i := 0 to DUE_PLACES-2 do
    if i >= position & i + 1 < p.due_count then p.due[i] := p.due[i+1]; end;
  end;
  undefine p.due[p.due_count-1];
  p.due_count := p.due_count - 1;
end;

-- ------------------------------------------------------------------
-- T0 issue
-- ------------------------------------------------------------------

function SameSet(var p : Pipeline; set : SetIndex) : boolean;
begin
  if !PIPE_SET_CHECK then return false; end;
  if !isundefined(p.t1.kind) then
    if p.t1.set = set then return true; end;
  end;
  if !isundefined(p.t2.kind) then
    if p.t2.set = set then return true; end;
  end;
  return false;
end;

-- The registered check sees the entries held in the previous cycle, which
-- are the held and just-released ones except the one allocated at the
-- last edge. The stage W compare adds that one.
function LineBlocked(var p : Pipeline; request : Request) : boolean;
begin
  if !LINE_BLOCK then return false; end;
  for e : Entry do
    if p.pmt[e].state != FREE then
      if p.pmt[e].set = request.set & p.pmt[e].mask[request.line] then
        if W_BLOCK | isundefined(p.w_entry) then return true; end;
        if p.w_entry != e then return true; end;
      end;
    end;
  end;
  return false;
end;

function EntriesUsed(var p : Pipeline) : 0..PMT_ENTRIES+3;
var count : 0..PMT_ENTRIES+3;
begin
  count := 0;
  for e : Entry do
    if p.pmt[e].state != FREE then count := count + 1; end;
  end;
  if p.return_entry then count := count + 1; end;
  if RESERVE_IN_FLIGHT then
    if !isundefined(p.t1.kind) then count := count + 1; end;
    if !isundefined(p.t2.kind) then count := count + 1; end;
  end;
  return count;
end;

function TokensUsed(var p : Pipeline) : 0..MISS_TOKENS+3;
var count : 0..MISS_TOKENS+3;
begin
  count := p.token_count;
  if p.return_token then count := count + 1; end;
  if RESERVE_IN_FLIGHT then
    if !isundefined(p.t1.kind) then
      if p.t1.kind = LOOKUP then count := count + 1; end;
    end;
    if !isundefined(p.t2.kind) then
      if p.t2.kind = LOOKUP then count := count + 1; end;
    end;
  end;
  return count;
end;

function CanIssue(var p : Pipeline; writes : boolean) : boolean;
begin
  if isundefined(p.head.kind) then return false; end;
  if SameSet(p, p.head.set) then return false; end;
  if LineBlocked(p, p.head) then return false; end;
  if EntriesUsed(p) >= PMT_ENTRIES then return false; end;
  if p.head.kind = LOOKUP & TokensUsed(p) >= MISS_TOKENS then return false; end;

  -- T2 drives the row write in this cycle's port slot
  if WRITE_SLOT & writes then return false; end;
  return true;
end;

-- ------------------------------------------------------------------
-- T2 decide
-- ------------------------------------------------------------------

procedure HoldEntry(var p : Pipeline; entry : Entry; request : Request; tag : Tag);
begin
  -- the last flit of a slot names its line by {entry, line}
  for s : SlotIndex do
    if s < p.slot_count then
      if p.slots[s].entry = entry then error "PMT entry allocated while a line slot holds its line"; end;
    end;
  end;
  undefine p.pmt[entry];
  p.pmt[entry].state := HELD;
  p.pmt[entry].kind := request.kind;
  p.pmt[entry].set := request.set;
  p.pmt[entry].tag := tag;
  p.pmt[entry].write_pending := request.kind = INSERT;
  for l : LineIndex do
    p.pmt[entry].mask[l] := l = request.line;
    p.pmt[entry].to_load[l] := request.kind = LOOKUP & l = request.line;
    p.pmt[entry].open[l] := request.kind = LOOKUP & l = request.line;
  end;
end;

procedure DecideT2(var p : Pipeline; entry : Entry);
var request : Request;
    row : Row;
    payload_words : 0..SECTOR_LINES+1;
begin
  request := p.t2;
  row := p.tags[request.set];
  payload_words := 0;

  if request.kind = LOOKUP then
    if LineHit(row, request) then
      HoldEntry(p, entry, request, request.tag);
      payload_words := 1;
      Expect(p, AddressOf(request.set, request.tag, request.line), false, entry);
      row.valid[request.line] := false;
      row.dirty[request.line] := false;
    else
      Expect(p, AddressOf(request.set, request.tag, request.line), true, 0);
    end;

  else
    HoldEntry(p, entry, request, row.tag);
    payload_words := 1;
    if SectorHit(row, request) then
      row.dirty[request.line] := request.dirty | (row.valid[request.line] & row.dirty[request.line]);
      row.valid[request.line] := true;
    else
      for l : LineIndex do
        if row.valid[l] & row.dirty[l] then
          p.pmt[entry].mask[l] := true;
          p.pmt[entry].to_load[l] := true;
          p.pmt[entry].open[l] := true;
          Expect(p, AddressOf(request.set, row.tag, l), false, entry);
          if !ONE_PAYLOAD_WORD then payload_words := payload_words + 1; end;
        end;
      end;
      row.tag := request.tag;
      for l : LineIndex do
        row.valid[l] := l = request.line;
        row.dirty[l] := l = request.line & request.dirty;
      end;
    end;
  end;

  if payload_words > 1 then error "more than one PMT payload write in a cycle"; end;

  -- an empty row keeps no tag, which the array cannot tell apart
  if !AnyLine(row.valid) then row.tag := 0; end;
  p.tags[request.set] := row;
end;

-- ------------------------------------------------------------------
-- Line slots and transmit
-- ------------------------------------------------------------------

function Eligible(var p : Pipeline; s : SlotIndex) : boolean;
begin
  if !(p.slots[s].have[0] & p.slots[s].have[1]) | p.slots[s].selected then return false; end;

  -- the WRITEBACKs of one insert leave in the order of their slots
  if SLOT_ENTRY_ORDER then
    for j : SlotIndex do
      if j < s then
        if p.slots[j].entry = p.slots[s].entry then return false; end;
      end;
    end;
  end;
  return true;
end;

procedure RemoveSlot(var p : Pipeline; s : SlotIndex);
begin
  for i := 0 to LINE_SLOTS-2 do
    if i >= s & i + 1 < p.slot_count then p.slots[i] := p.slots[i+1]; end;
  end;
  undefine p.slots[p.slot_count-1];
  p.slot_count := p.slot_count - 1;
end;

procedure SelectLine(var p : Pipeline; s : SlotIndex);
var entry : Entry;
    line : LineIndex;
begin
  entry := p.slots[s].entry;
  line := p.slots[s].line;
  CheckOrder(p, p.slots[s].address, false, entry);
  if p.slots[s].writeback then
    for i : DueIndex do
      if i < p.due_count then
        if !p.due[i].token then
          if p.due[i].entry = entry & LineOfAddress(p.due[i].address) < line then
            error "WRITEBACK lines of one INSERT leave out of line order";
          end;
        end;
      end;
    end;
  end;
  p.slots[s].selected := true;
  p.slots[s].have[0] := false;
  p.slots[s].have[1] := false;
  p.flits_left := 2;
end;

procedure LastFlit(var p : Pipeline);
var found : boolean;
    s : SlotIndex;
begin
  found := false;
  for i : SlotIndex do
    if !found & i < p.slot_count then
      if p.slots[i].selected then
        found := true;
        s := i;
      end;
    end;
  end;
  if !found then error "last flit without a slot"; end;
  if RELEASE_AT_SEND then
    p.pmt[p.slots[s].entry].open[p.slots[s].line] := false;
  end;
  RemoveSlot(p, s);
end;

procedure ReturnBeat(var p : Pipeline; choice : BeatChoice);
var entry : Entry;
    line : LineIndex;
    beat : Beat;
    found : boolean;
begin
  entry := (choice - 1) / (SECTOR_LINES * 2);
  line := ((choice - 1) / 2) % SECTOR_LINES;
  beat := (choice - 1) % 2;
  p.in_flight[entry][line][beat] := false;

  found := false;
  for s : SlotIndex do
    if s < p.slot_count then
      if p.slots[s].entry = entry & p.slots[s].line = line & !p.slots[s].selected then
        if found then error "read data matches two line slots"; end;
        found := true;
        if p.slots[s].have[beat] then error "beat returned twice"; end;
        p.slots[s].have[beat] := true;
        if !RELEASE_AT_SEND & p.slots[s].have[0] & p.slots[s].have[1] then
          p.pmt[entry].open[line] := false;
        end;
      end;
    end;
  end;
  if !found then error "read data without a line slot"; end;
end;

function BeatDue(var p : Pipeline; choice : BeatChoice) : boolean;
var entry : Entry;
    line : LineIndex;
begin
  entry := (choice - 1) / (SECTOR_LINES * 2);
  line := ((choice - 1) / 2) % SECTOR_LINES;
  if !p.in_flight[entry][line][(choice - 1) % 2] then return false; end;

  -- the neighbor answers from the cycle after the command, and the port
  -- registers the beat, so a read accepted in the last cycle cannot return
  if !isundefined(p.read_accepted.entry) then
    if p.read_accepted.entry = entry & p.read_accepted.line = line then return false; end;
  end;
  return true;
end;

-- ------------------------------------------------------------------
-- Data-bank sequencer
-- ------------------------------------------------------------------

procedure LoadRead(var p : Pipeline; entry : Entry; line : LineIndex);
begin
  if p.slot_count = LINE_SLOTS then error "read command loaded with no free line slot"; end;
  for s : SlotIndex do
    if s < p.slot_count then
      if p.slots[s].entry = entry & p.slots[s].line = line then
        error "read ID {entry, line} still held by a line slot";
      end;
    end;
  end;
  for b : Beat do
    if p.in_flight[entry][line][b] then error "read ID {entry, line} still in flight"; end;
  end;

  undefine p.slots[p.slot_count];
  p.slots[p.slot_count].entry := entry;
  p.slots[p.slot_count].line := line;
  p.slots[p.slot_count].address := AddressOf(p.pmt[entry].set, p.pmt[entry].tag, line);
  p.slots[p.slot_count].writeback := p.pmt[entry].kind = INSERT;
  p.slots[p.slot_count].have[0] := false;
  p.slots[p.slot_count].have[1] := false;
  p.slots[p.slot_count].selected := false;
  p.slot_count := p.slot_count + 1;

  p.pmt[entry].to_load[line] := false;
  undefine p.command;
  p.command.write := false;
  p.command.entry := entry;
  p.command.line := line;
end;

procedure AcceptCommand(var p : Pipeline);
begin
  if p.command.write then
    p.pmt[p.command.entry].write_pending := false;
  else
    for b : Beat do
      p.in_flight[p.command.entry][p.command.line][b] := true;
    end;
    p.read_accepted.entry := p.command.entry;
    p.read_accepted.line := p.command.line;
  end;
  undefine p.command;
end;

-- ------------------------------------------------------------------
-- Request arrival
-- ------------------------------------------------------------------

procedure Arrive(var p : Pipeline; choice : ArrivalChoice);
var index : 0..ADDRESSES*3-1;
    address : Address;
begin
  index := choice - 1;
  address := index / 3;
  undefine p.head;
  if address = ADDRESSES-1 then
    p.head.set := 1;
    p.head.tag := 0;
    p.head.line := 0;
  else
    p.head.set := 0;
    p.head.tag := address / SECTOR_LINES;
    p.head.line := address % SECTOR_LINES;
  end;
  switch index % 3
  case 0:
    p.head.kind := LOOKUP;
  case 1:
    p.head.kind := INSERT;
    p.head.dirty := false;
  else
    p.head.kind := INSERT;
    p.head.dirty := true;
  end;
end;

-- ------------------------------------------------------------------
-- One core_clk cycle
-- ------------------------------------------------------------------

-- Every decision is taken from the registers at the start of the cycle,
-- and the updates below are those of the clock edge at its end. The beat
-- is the one in the port's read data register.
procedure Cycle(var p : Pipeline; returned : BeatChoice; ready : boolean)
var hit : boolean;
    writes : boolean;
    token_push : boolean;
    token_address : Address;
    issue : boolean;
    line_ready : boolean;
    line_choice : SlotIndex;
    select_token : boolean;
    select_line : boolean;
    bypass : boolean;
    accept : boolean;
    write_accept : boolean;
    command_free : boolean;
    head_entry : Entry;
    read_line : LineIndex;
    load_read : boolean;
    load_write : boolean;
    done : boolean;
    job_pop : boolean;
    direct : boolean;
    arriving : Entry;
    release : array [Entry] of boolean;
    allocate : boolean;
    new_entry : Entry;
    found : boolean;
    t2_set : SetIndex;
begin
  -- T2 and T0
  hit := false;
  token_push := false;
  writes := T2Writes(p);
  if !isundefined(p.t2.kind) then
    hit := p.t2.kind = LOOKUP & writes;
    token_push := p.t2.kind = LOOKUP & !writes;
    token_address := AddressOf(p.t2.set, p.t2.tag, p.t2.line);
    t2_set := p.t2.set;
  end;
  issue := CanIssue(p, writes);
  if issue & writes then error "tag port read and written in one cycle"; end;

  -- response select
  line_ready := false;
  for s : SlotIndex do
    if !line_ready & s < p.slot_count then
      if Eligible(p, s) then
        line_ready := true;
        line_choice := s;
      end;
    end;
  end;
  select_token := false;
  select_line := false;
  if p.flits_left = 0 then
    select_token := p.token_count > 0 | token_push;
    select_line := !select_token & line_ready;
  end;
  bypass := select_token & p.token_count = 0;

  -- sequencer
  accept := !isundefined(p.command.write) & ready;
  write_accept := accept & p.command.write;
  command_free := isundefined(p.command.write) | accept;
  load_read := false;
  load_write := false;
  done := false;
  if p.sequencer_count > 0 then
    head_entry := p.sequencer[0];
    if AnyLine(p.pmt[head_entry].to_load) then
      read_line := LowestLine(p.pmt[head_entry].to_load);
      load_read := command_free & (!SLOT_CHECK | p.slot_count < LINE_SLOTS);
      done := load_read & p.pmt[head_entry].kind = LOOKUP;
    elsif p.pmt[head_entry].kind = INSERT then
      load_write := command_free & (!WRITE_GAP | !write_accept);
      done := load_write;
    else
      error "sequencer job without a command";
    end;
  end;

  -- job FIFO, direct path and allocation
  allocate := writes;
  if allocate then
    found := false;
    for e : Entry do
      if !found & p.pmt[e].state != HELD then
        found := true;
        new_entry := e;
      end;
    end;
    if !found then error "PMT allocation fails after issue"; end;
  end;
  job_pop := p.job_count > 0 & p.sequencer_count + (isundefined(p.fetch) ? 0 : 1) < SEQUENCER_JOBS;
  direct := allocate & p.job_count = 0 & isundefined(p.fetch) & p.sequencer_count < SEQUENCER_JOBS;
  undefine arriving;
  if !isundefined(p.fetch) then
    arriving := p.fetch;
  elsif direct then
    arriving := new_entry;
  end;

  -- entries whose write is accepted and whose lines have all left
  for e : Entry do
    release[e] := p.pmt[e].state = HELD & !AnyLine(p.pmt[e].open) & !p.pmt[e].write_pending;
  end;

  -- edge: read data register into its slot
  if returned != 0 then
    ReturnBeat(p, returned);
  end;

  -- edge: transmit
  if p.flits_left > 0 then
    if p.flits_left = 1 then LastFlit(p); end;
    p.flits_left := p.flits_left - 1;
  elsif select_line then
    SelectLine(p, line_choice);
  end;

  -- edge: data-bank port
  if write_accept & p.write_beat then
    error "write command in the cycle that carries beat 1 of a write";
  end;
  p.write_beat := write_accept;
  undefine p.read_accepted;
  if accept then
    AcceptCommand(p);
  end;
  if load_read then
    LoadRead(p, head_entry, read_line);
  elsif load_write then
    undefine p.command;
    p.command.write := true;
    p.command.entry := head_entry;
  end;

  -- edge: sequencer jobs and job FIFO
  if done then
    for i := 0 to SEQUENCER_JOBS-2 do
      if i + 1 < p.sequencer_count then p.sequencer[i] := p.sequencer[i+1]; end;
    end;
    undefine p.sequencer[p.sequencer_count-1];
    p.sequencer_count := p.sequencer_count - 1;
  end;
  if !isundefined(arriving) then
    if p.sequencer_count = SEQUENCER_JOBS then error "sequencer job overflow"; end;
    p.sequencer[p.sequencer_count] := arriving;
    p.sequencer_count := p.sequencer_count + 1;
  end;
  undefine p.fetch;
  if job_pop then
    p.fetch := p.jobs[0];
    for i := 0 to PMT_ENTRIES-2 do
      if i + 1 < p.job_count then p.jobs[i] := p.jobs[i+1]; end;
    end;
    undefine p.jobs[p.job_count-1];
    p.job_count := p.job_count - 1;
  end;
  if allocate & !direct then
    if p.job_count = PMT_ENTRIES then error "job FIFO overflow"; end;
    p.jobs[p.job_count] := new_entry;
    p.job_count := p.job_count + 1;
  end;

  -- edge: entry release
  for e : Entry do
    if p.pmt[e].state = RELEASED then
      undefine p.pmt[e];
      p.pmt[e].state := FREE;
    elsif release[e] then
      p.pmt[e].state := RELEASED;
      undefine p.pmt[e].kind;
      undefine p.pmt[e].tag;
      undefine p.pmt[e].to_load;
      undefine p.pmt[e].open;
      undefine p.pmt[e].write_pending;
    end;
  end;

  -- edge: T2 decide and row write
  if !isundefined(p.t2.kind) then
    if p.t2_stale then error "T2 decides on a row that an earlier request has changed"; end;
    if allocate then
      DecideT2(p, new_entry);
    else
      DecideT2(p, 0);
    end;
  end;

  -- edge: miss tokens
  if select_token then
    if bypass then
      CheckOrder(p, token_address, true, 0);
    else
      CheckOrder(p, p.tokens[0], true, 0);
      for i := 0 to MISS_TOKENS-2 do
        if i + 1 < p.token_count then p.tokens[i] := p.tokens[i+1]; end;
      end;
      undefine p.tokens[p.token_count-1];
      p.token_count := p.token_count - 1;
    end;
  end;
  if token_push & !bypass then
    if p.token_count = MISS_TOKENS then error "miss-token FIFO overflow"; end;
    p.tokens[p.token_count] := token_address;
    p.token_count := p.token_count + 1;
  end;

  -- edge: T1 to T2, T0 to T1, returned reservations
  p.return_entry := token_push;
  p.return_token := hit;
  if !isundefined(p.t1.kind) then
    p.t2_stale := false;
    if writes then p.t2_stale := t2_set = p.t1.set; end;
    p.t2 := p.t1;
  else
    undefine p.t2;
    p.t2_stale := false;
  end;
  undefine p.t1;
  if issue then
    p.t1 := p.head;
    undefine p.head;
  end;
  undefine p.w_entry;
  if !W_BLOCK & allocate then
    p.w_entry := new_entry;
  end;
end;

-- ------------------------------------------------------------------
-- Rules
-- ------------------------------------------------------------------

-- A request enters the free queue place between cycles, which is the
-- push at the edge that frees it.
ruleset arrival : ArrivalChoice do
  rule "request enters queue"
    arrival != 0 & isundefined(pipe.head.kind)
  ==>
  begin
    Arrive(pipe, arrival);
  end;
end;

ruleset returned : BeatChoice do
ruleset ready : boolean do
  rule "core_clk cycle"
    (returned = 0 | BeatDue(pipe, returned))
    & (ready | !isundefined(pipe.command.write))
  ==>
  begin
    Cycle(pipe, returned, ready);
  end;
end;
end;

-- ------------------------------------------------------------------
-- Start: core reset and tag sweep just ended
-- ------------------------------------------------------------------

startstate "after sweep"
begin
  undefine pipe.head;
  undefine pipe.t1;
  undefine pipe.t2;
  pipe.t2_stale := false;
  for s : SetIndex do
    pipe.tags[s].tag := 0;
    for l : LineIndex do
      pipe.tags[s].valid[l] := false;
      pipe.tags[s].dirty[l] := false;
    end;
  end;
  pipe.return_entry := false;
  pipe.return_token := false;
  undefine pipe.w_entry;

  for e : Entry do
    undefine pipe.pmt[e];
    pipe.pmt[e].state := FREE;
  end;
  undefine pipe.jobs;
  pipe.job_count := 0;
  undefine pipe.fetch;
  undefine pipe.sequencer;
  pipe.sequencer_count := 0;

  undefine pipe.command;
  pipe.write_beat := false;
  undefine pipe.read_accepted;
  for e : Entry do
    for l : LineIndex do
      for b : Beat do
        pipe.in_flight[e][l][b] := false;
      end;
    end;
  end;

  undefine pipe.slots;
  pipe.slot_count := 0;
  pipe.flits_left := 0;
  undefine pipe.tokens;
  pipe.token_count := 0;
  undefine pipe.due;
  pipe.due_count := 0;
end;

-- ------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------

function Idle(var p : Pipeline) : boolean;
begin
  return isundefined(p.head.kind) & isundefined(p.t1.kind) & isundefined(p.t2.kind)
         & p.job_count = 0 & isundefined(p.fetch) & p.sequencer_count = 0
         & isundefined(p.command.write) & p.slot_count = 0 & p.token_count = 0
         & p.flits_left = 0 & p.due_count = 0
         & (forall e : Entry do p.pmt[e].state = FREE end);
end;

-- the lowest beat that may return in this cycle, or none
function FirstBeat(var p : Pipeline) : BeatChoice;
begin
  for b := 1 to PMT_ENTRIES*SECTOR_LINES*2 do
    if BeatDue(p, b) then return b; end;
  end;
  return 0;
end;

-- Requests not yet decided weigh more than all the work that T2 can
-- make of them, so the measure falls whenever anything completes.
function Work(var p : Pipeline) : 0..WORK_LIMIT;
var count : 0..WORK_LIMIT;
begin
  count := p.due_count + p.slot_count;
  for e : Entry do
    if p.pmt[e].state != FREE then count := count + 1; end;
    if p.pmt[e].state = HELD then
      for l : LineIndex do
        if p.pmt[e].to_load[l] then count := count + 1; end;
      end;
    end;
  end;
  if !isundefined(p.head.kind) then count := count + REQUEST_WORK; end;
  if !isundefined(p.t1.kind) then count := count + REQUEST_WORK; end;
  if !isundefined(p.t2.kind) then count := count + REQUEST_WORK; end;
  return count;
end;

-- With no new request, db_cmd_ready high and each beat returned in the
-- first cycle it may, the work falls within PROGRESS_CYCLES. Since every
-- state does this, every state drains.
function Progresses(var p : Pipeline) : boolean;
var trial : Pipeline;
    start : 0..WORK_LIMIT;
begin
  if Idle(p) then return true; end;
  start := Work(p);
  trial := p;
  for i := 1 to PROGRESS_CYCLES do
    Cycle(trial, FirstBeat(trial), true);
    if Work(trial) < start then return true; end;
  end;
  return false;
end;

invariant "every request drains"
  Progresses(pipe);
