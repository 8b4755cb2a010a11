-- ------------------------------------------------------------------
-- vct_pipe.m
-- Tag pipeline, pending-miss table and response select
-- ------------------------------------------------------------------

-- ------------------------------------------------------------------
-- Sizes and rule switches
-- ------------------------------------------------------------------

const
  QUEUE_PLACES      : 1;
  SETS              : 2;
  TAGS              : 2;
  SECTOR_LINES      : 2;
  PMT_ENTRIES       : 2;
  LINE_SLOTS        : 3;
  MISS_TOKENS       : 2;

  -- set 0 holds every tag and line; set 1 holds one line, tag 0 line 0
  ADDRESSES         : TAGS*SECTOR_LINES + 1;

  LINE_BLOCK        : true;
  PIPE_SET_CHECK    : true;
  RESERVE_IN_FLIGHT : true;
  TOKEN_PRIORITY    : true;
  FREE_AFTER_DATA   : true;
  ONE_PAYLOAD_WORD  : true;

  -- the WRITEBACK order of the Requests section read as a port rule
  WRITEBACK_LINE_ORDER : false;

-- ------------------------------------------------------------------
-- Types
-- ------------------------------------------------------------------

type
  SetIndex   : 0..SETS-1;
  Tag        : 0..TAGS-1;
  LineIndex  : 0..SECTOR_LINES-1;
  Address    : 0..ADDRESSES-1;
  Beat       : 0..1;
  Entry      : 0..PMT_ENTRIES-1;
  SlotIndex  : 0..LINE_SLOTS-1;
  TokenIndex : 0..MISS_TOKENS-1;
  Pending    : 0..LINE_SLOTS+MISS_TOKENS;

  RequestKind : enum { LOOKUP, INSERT };
  Request : record
    kind  : RequestKind;
    set   : SetIndex;
    tag   : Tag;
    line  : LineIndex;
    dirty : boolean;
  end;

  Row : record
    tag   : Tag;
    valid : array [LineIndex] of boolean;
    dirty : array [LineIndex] of boolean;
  end;

  Decide : record
    request : Request;
    row     : Row;
  end;

  TagWrite : record
    set : SetIndex;
    row : Row;
  end;

  JobKind : enum { HIT_READ, INSERT_WRITE };
  PmtEntry : record
    kind       : JobKind;
    set        : SetIndex;
    to_read    : array [LineIndex] of boolean;
    to_arrive  : array [LineIndex] of boolean;
    to_write   : boolean;
    sequenced  : boolean;
  end;

  SlotState : enum { FREE, BOUND, COMPLETE, SENDING };
  LineSlot : record
    state     : SlotState;
    entry     : Entry;
    line      : LineIndex;
    writeback : boolean;
    address   : Address;
    beats     : array [Beat] of boolean;
  end;

  Expected : record
    address : Address;
    token   : boolean;
    index   : 0..LINE_SLOTS-1;
  end;

  -- a request is {address, kind}, a returned beat {entry, line, beat}
  ArrivalChoice : 1..ADDRESSES*3;
  ReturnChoice  : 1..PMT_ENTRIES*SECTOR_LINES*2;

-- ------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------

var
  queue        : array [0..QUEUE_PLACES-1] of Request;
  queue_count  : 0..QUEUE_PLACES;

  t1           : Request;
  t2           : Decide;
  tag_write    : TagWrite;
  tags         : array [SetIndex] of Row;

  pmt          : array [Entry] of PmtEntry;
  jobs         : array [Entry] of Entry;
  job_count    : 0..PMT_ENTRIES;
  write_beat   : boolean;
  in_flight    : array [Entry] of array [LineIndex] of array [Beat] of boolean;

  slots        : array [SlotIndex] of LineSlot;
  complete       : array [SlotIndex] of SlotIndex;
  complete_count : 0..LINE_SLOTS;
  tokens       : array [TokenIndex] of Address;
  token_count  : 0..MISS_TOKENS;
  sending      : SlotIndex;
  flits_left   : 0..2;

  -- responses in request order, for the order check
  expected     : array [0..LINE_SLOTS+MISS_TOKENS-1] of Expected;
  expected_count : Pending;

-- ------------------------------------------------------------------
-- Helpers
-- ------------------------------------------------------------------

function AddressOf(set : SetIndex; tag : Tag; line : LineIndex) : Address;
begin
  if set = 0 then return tag * SECTOR_LINES + line; else return ADDRESSES-1; end;
end;

function LineNeeds(request : Request) : 0..SECTOR_LINES;
begin
  if request.kind = LOOKUP then return 1; else return SECTOR_LINES; end;
end;

function EntriesUsed() : 0..PMT_ENTRIES;
var count : 0..PMT_ENTRIES;
begin
  count := 0;
  for e : Entry do
    if !isundefined(pmt[e].kind) then count := count + 1; end;
  end;
  return count;
end;

function SlotsUsed() : 0..LINE_SLOTS;
var count : 0..LINE_SLOTS;
begin
  count := 0;
  for s : SlotIndex do
    if slots[s].state != FREE then count := count + 1; end;
  end;
  return count;
end;

function LineHit(row : Row; request : Request) : boolean;
begin
  return row.tag = request.tag & row.valid[request.line];
end;

function SectorHit(row : Row; request : Request) : boolean;
begin
  return row.tag = request.tag & exists l : LineIndex do row.valid[l] end;
end;

function WritesRow(decide : Decide) : boolean;
begin
  return decide.request.kind = INSERT | LineHit(decide.row, decide.request);
end;

procedure Expect(address : Address; token : boolean; index : 0..LINE_SLOTS-1);
begin
  expected[expected_count].address := address;
  expected[expected_count].token := token;
  expected[expected_count].index := index;
  expected_count := expected_count + 1;
end;

-- a response must be the oldest one still due for its line
procedure CheckOrder(address : Address; token : boolean; index : 0..LINE_SLOTS-1);
var found : boolean;
    position : Pending;
begin
  found := false;
  for i := 0 to LINE_SLOTS+MISS_TOKENS-1 do
    if !found & i < expected_count then
      if expected[i].address = address then
        found := true;
        position := i;
      end;
    end;
  end;
  if !found then error "response that no request is due"; end;
  if expected[position].token != token | expected[position].index != index then
    error "response overtakes an earlier response of its line";
  end;
  for i := 0 to LINE_SLOTS+MISS_TOKENS-2 do
    if i >= position then expected[i] := expected[i+1]; end;
  end;
  undefine expected[LINE_SLOTS+MISS_TOKENS-1];
  expected_count := expected_count - 1;
end;

function FreeSlot() : SlotIndex;
begin
  for s : SlotIndex do
    if slots[s].state = FREE then return s; end;
  end;
  error "line slot allocation fails after issue";
  return 0;
end;

procedure BindSlot(entry : Entry; line : LineIndex; writeback : boolean; address : Address);
var s : SlotIndex;
begin
  s := FreeSlot();
  slots[s].state := BOUND;
  slots[s].entry := entry;
  slots[s].line := line;
  slots[s].writeback := writeback;
  slots[s].address := address;
  slots[s].beats[0] := false;
  slots[s].beats[1] := false;
  Expect(address, false, s);
end;

-- ------------------------------------------------------------------
-- Issue condition at the queue head
-- ------------------------------------------------------------------

function SetMatch(set : SetIndex) : boolean;
begin
  if PIPE_SET_CHECK then
    if !isundefined(t1.kind) then
      if t1.set = set then return true; end;
    end;
    if !isundefined(t2.request.kind) then
      if t2.request.set = set then return true; end;
    end;
    if !isundefined(tag_write.set) then
      if tag_write.set = set then return true; end;
    end;
  end;
  if LINE_BLOCK then
    for e : Entry do
      if !isundefined(pmt[e].kind) then
        if pmt[e].set = set then return true; end;
      end;
    end;
  end;
  return false;
end;

function CanReserve(request : Request) : boolean;
var entries : 0..PMT_ENTRIES+2;
    lines : 0..LINE_SLOTS+2*SECTOR_LINES;
    misses : 0..MISS_TOKENS+2;
begin
  entries := EntriesUsed();
  lines := SlotsUsed();
  misses := token_count;
  if RESERVE_IN_FLIGHT then
    if !isundefined(t1.kind) then
      entries := entries + 1;
      misses := misses + 1;
      lines := lines + LineNeeds(t1);
    end;
    if !isundefined(t2.request.kind) then
      entries := entries + 1;
      misses := misses + 1;
      lines := lines + LineNeeds(t2.request);
    end;
  end;
  return entries < PMT_ENTRIES & misses < MISS_TOKENS
         & lines + LineNeeds(request) <= LINE_SLOTS;
end;

function CanIssue() : boolean;
begin
  if queue_count = 0 then return false; end;
  if SetMatch(queue[0].set) then return false; end;
  if !CanReserve(queue[0]) then return false; end;

  -- the row write of T2 takes the tag port in the next cycle
  if !isundefined(t2.request.kind) then
    if WritesRow(t2) then return false; end;
  end;
  return true;
end;

-- ------------------------------------------------------------------
-- T2 decide
-- ------------------------------------------------------------------

procedure AllocateEntry(var entry : Entry);
var found : boolean;
begin
  found := false;
  for e : Entry do
    if !found & isundefined(pmt[e].kind) then
      found := true;
      entry := e;
    end;
  end;
  if !found then error "PMT allocation fails after issue"; end;
  if job_count = PMT_ENTRIES then error "job FIFO overflow"; end;
  jobs[job_count] := entry;
  job_count := job_count + 1;
end;

procedure DecideT2();
var request : Request;
    row : Row;
    entry : Entry;
    payload_words : 0..SECTOR_LINES+1;
begin
  request := t2.request;
  row := t2.row;
  payload_words := 0;

  if request.kind = LOOKUP then
    if LineHit(row, request) then
      AllocateEntry(entry);
      payload_words := 1;
      pmt[entry].kind := HIT_READ;
      pmt[entry].set := request.set;
      for l : LineIndex do
        pmt[entry].to_read[l] := l = request.line;
        pmt[entry].to_arrive[l] := l = request.line;
      end;
      pmt[entry].to_write := false;
      pmt[entry].sequenced := false;
      BindSlot(entry, request.line, false, AddressOf(request.set, request.tag, request.line));
      row.valid[request.line] := false;
      row.dirty[request.line] := false;
    else
      if token_count = MISS_TOKENS then error "miss token allocation fails after issue"; end;
      tokens[token_count] := AddressOf(request.set, request.tag, request.line);
      Expect(tokens[token_count], true, 0);
      token_count := token_count + 1;
    end;

  else
    AllocateEntry(entry);
    payload_words := 1;
    pmt[entry].kind := INSERT_WRITE;
    pmt[entry].set := request.set;
    pmt[entry].to_write := true;
    pmt[entry].sequenced := false;
    for l : LineIndex do
      pmt[entry].to_read[l] := false;
      pmt[entry].to_arrive[l] := false;
    end;

    if SectorHit(row, request) then
      row.dirty[request.line] := request.dirty | (row.valid[request.line] & row.dirty[request.line]);
      row.valid[request.line] := true;
    else
      for l : LineIndex do
        if row.valid[l] & row.dirty[l] then
          pmt[entry].to_read[l] := true;
          pmt[entry].to_arrive[l] := true;
          BindSlot(entry, l, true, AddressOf(request.set, row.tag, l));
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

  if WritesRow(t2) then
    tag_write.set := request.set;
    tag_write.row := row;
  end;
end;

-- ------------------------------------------------------------------
-- Writeback sequencer and data-bank port
-- ------------------------------------------------------------------

procedure Sequence(accepted : boolean);
var entry : Entry;
    line : LineIndex;
    found : boolean;
    write_next : boolean;
begin
  write_next := false;
  if job_count > 0 & accepted then
    entry := jobs[0];
    found := false;
    for l : LineIndex do
      if !found & pmt[entry].to_read[l] then
        found := true;
        line := l;
      end;
    end;

    if found then
      for b : Beat do
        if in_flight[entry][line][b] then error "read ID still in flight"; end;
        in_flight[entry][line][b] := true;
      end;
      pmt[entry].to_read[line] := false;
    elsif pmt[entry].to_write then
      -- no write command in the cycle that carries the previous write's beat 1
      if !write_beat then
        pmt[entry].to_write := false;
        write_next := true;
      end;
    end;

    if !(exists l : LineIndex do pmt[entry].to_read[l] end) & !pmt[entry].to_write then
      pmt[entry].sequenced := true;
      for i := 0 to PMT_ENTRIES-2 do
        if i + 1 < job_count then jobs[i] := jobs[i+1]; else undefine jobs[i]; end;
      end;
      undefine jobs[PMT_ENTRIES-1];
      job_count := job_count - 1;
    end;
  end;
  write_beat := write_next;
end;

procedure ReturnBeat(choice : ReturnChoice);
var entry : Entry;
    line : LineIndex;
    beat : Beat;
    found : boolean;
begin
  entry := (choice - 1) / (SECTOR_LINES * 2);
  line := ((choice - 1) / 2) % SECTOR_LINES;
  beat := (choice - 1) % 2;
  in_flight[entry][line][beat] := false;

  found := false;
  for s : SlotIndex do
    if !found & slots[s].state = BOUND then
      if slots[s].entry = entry & slots[s].line = line then
        found := true;
        if slots[s].beats[beat] then error "beat returned twice"; end;
        slots[s].beats[beat] := true;
        if slots[s].beats[0] & slots[s].beats[1] then
          slots[s].state := COMPLETE;
          complete[complete_count] := s;
          complete_count := complete_count + 1;
          if !isundefined(pmt[entry].kind) then
            pmt[entry].to_arrive[line] := false;
          end;
        end;
      end;
    end;
  end;
  if !found then error "read data without a line slot"; end;
end;

procedure FreeEntries();
begin
  for e : Entry do
    if !isundefined(pmt[e].kind) then
      if pmt[e].sequenced & !pmt[e].to_write
         & (!FREE_AFTER_DATA | !exists l : LineIndex do pmt[e].to_arrive[l] end) then
        undefine pmt[e];
      end;
    end;
  end;
end;

-- ------------------------------------------------------------------
-- Response select and transmit
-- ------------------------------------------------------------------

procedure SendToken();
begin
  CheckOrder(tokens[0], true, 0);
  for i : TokenIndex do
    if i + 1 < token_count then tokens[i] := tokens[i+1]; else undefine tokens[i]; end;
  end;
  undefine tokens[MISS_TOKENS-1];
  token_count := token_count - 1;
end;

procedure SendSlot();
var s : SlotIndex;
begin
  s := complete[0];
  for i := 0 to LINE_SLOTS-2 do
    if i + 1 < complete_count then complete[i] := complete[i+1]; else undefine complete[i]; end;
  end;
  undefine complete[LINE_SLOTS-1];
  complete_count := complete_count - 1;
  CheckOrder(slots[s].address, false, s);
  if WRITEBACK_LINE_ORDER & slots[s].writeback then
    for other : SlotIndex do
      if (slots[other].state = BOUND | slots[other].state = COMPLETE) then
        if slots[other].writeback & slots[other].entry = slots[s].entry
           & slots[other].line < slots[s].line then
          error "WRITEBACK lines leave out of line order";
        end;
      end;
    end;
  end;
  slots[s].state := SENDING;
  sending := s;
  flits_left := 2;
end;

procedure Transmit();
begin
  if flits_left > 0 then
    flits_left := flits_left - 1;
    if flits_left = 0 then
      undefine slots[sending];
      slots[sending].state := FREE;
      undefine sending;
    end;
  elsif TOKEN_PRIORITY then
    if complete_count > 0 then
      SendSlot();
    elsif token_count > 0 then
      SendToken();
    end;
  else
    if token_count > 0 then
      SendToken();
    elsif complete_count > 0 then
      SendSlot();
    end;
  end;
end;

-- ------------------------------------------------------------------
-- One core_clk cycle
-- ------------------------------------------------------------------

procedure Arrive(choice : ArrivalChoice);
var index : 0..ADDRESSES*3-1;
    address : Address;
begin
  index := choice - 1;
  address := index / 3;
  alias request : queue[queue_count] do
    if address = ADDRESSES-1 then
      request.set := 1;
      request.tag := 0;
      request.line := 0;
    else
      request.set := 0;
      request.tag := address / SECTOR_LINES;
      request.line := address % SECTOR_LINES;
    end;
    switch index % 3
    case 0:
      request.kind := LOOKUP;
    case 1:
      request.kind := INSERT;
      request.dirty := false;
    else
      request.kind := INSERT;
      request.dirty := true;
    end;
  end;
  queue_count := queue_count + 1;
end;

-- Requests and read beats come between cycles. More than one read beat
-- may come in one cycle, which covers every order the neighbor can give.
ruleset arrival : ArrivalChoice do
  rule "request enters queue"
    queue_count < QUEUE_PLACES
  ==>
  begin
    Arrive(arrival);
  end;
end;

ruleset returned : ReturnChoice do
  rule "neighbor returns beat"
    in_flight[(returned - 1) / (SECTOR_LINES * 2)]
                             [((returned - 1) / 2) % SECTOR_LINES]
                             [(returned - 1) % 2]
  ==>
  begin
    ReturnBeat(returned);
  end;
end;

ruleset command_ready : boolean do
  rule "core_clk cycle"
    true
  ==>
  var issue : boolean;
  begin
    issue := CanIssue();

    -- response select sees the slots and tokens of the previous cycle
    Transmit();

    -- data-bank port
    Sequence(command_ready);

    -- W: the row write takes the tag port
    if !isundefined(tag_write.set) then
      if !isundefined(t1.kind) then error "tag port read and written in one cycle"; end;
      tags[tag_write.set] := tag_write.row;
      if !exists l : LineIndex do tag_write.row.valid[l] end then
        tags[tag_write.set].tag := 0;
      end;
      undefine tag_write;
    end;

    -- T2 decide
    if !isundefined(t2.request.kind) then
      DecideT2();
      undefine t2;
    end;

    -- T1 read
    if !isundefined(t1.kind) then
      if !isundefined(tag_write.set) then
        if tag_write.set = t1.set then error "T1 reads a set row that T2 is about to write"; end;
      end;
      t2.request := t1;
      t2.row := tags[t1.set];
      undefine t1;
    end;

    -- T0 issue
    if issue then
      t1 := queue[0];
      for i := 0 to QUEUE_PLACES-1 do
        if i + 1 < queue_count then queue[i] := queue[i+1]; end;
      end;
      undefine queue[QUEUE_PLACES-1];
      queue_count := queue_count - 1;
    end;

    FreeEntries();
  end;
end;

-- ------------------------------------------------------------------
-- Start: core reset and tag sweep just ended
-- ------------------------------------------------------------------

startstate "after sweep"
begin
  undefine queue;
  queue_count := 0;
  undefine t1;
  undefine t2;
  undefine tag_write;
  for s : SetIndex do
    tags[s].tag := 0;
    for l : LineIndex do
      tags[s].valid[l] := false;
      tags[s].dirty[l] := false;
    end;
  end;

  undefine pmt;
  undefine jobs;
  job_count := 0;
  write_beat := false;
  for e : Entry do
    for l : LineIndex do
      for b : Beat do
        in_flight[e][l][b] := false;
      end;
    end;
  end;

  for s : SlotIndex do
    undefine slots[s];
    slots[s].state := FREE;
  end;
  undefine complete;
  complete_count := 0;
  undefine tokens;
  token_count := 0;
  undefine sending;
  flits_left := 0;
  undefine expected;
  expected_count := 0;
end;

-- ------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------

liveness "every request drains"
  queue_count = 0 & isundefined(t1.kind) & isundefined(t2.request.kind)
  & isundefined(tag_write.set) & job_count = 0 & token_count = 0 & flits_left = 0
  & (forall e : Entry do isundefined(pmt[e].kind) end)
  & (forall s : SlotIndex do slots[s].state = FREE end);
