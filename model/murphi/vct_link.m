-- ------------------------------------------------------------------
-- vct_link.m
-- Link, restart and data-bank port protocol
-- ------------------------------------------------------------------

-- ------------------------------------------------------------------
-- Sizes and rule switches
-- ------------------------------------------------------------------

const
  QUEUE_PLACES        : 2;
  VICTIM_LINES        : 2;
  TAGS                : 2;
  SECTOR_LINES        : 2;
  WAYS                : 1;
  OPERATIONS          : 3;
  RECEIVE_DEPTH       : 4;
  TRANSMIT_DEPTH      : 2;
  RESETS              : 0;

  -- An rtag is kept as the number of requests sent after it. At most
  -- QUEUE_PLACES requests wait for acceptance, so older ones share one value.
  RTAG_OLD            : QUEUE_PLACES;

  -- start word taken: 0 any, 1 after RESTART, 2 after RESTART and naming it
  START_CHECK         : 2;
  LINE_ORDER          : true;
  ADDRESS_ORDER       : true;

-- ------------------------------------------------------------------
-- Types
-- ------------------------------------------------------------------

type
  Tag          : 0..TAGS-1;
  LineIndex    : 0..SECTOR_LINES-1;
  Way          : 0..WAYS-1;
  Address      : 0..TAGS*SECTOR_LINES-1;
  Rtag         : 0..RTAG_OLD;
  Age          : 0..RTAG_OLD-1;
  Slot         : 0..VICTIM_LINES-1;
  RestartNumber : 1..RESETS+1;
  QueueCount   : 0..QUEUE_PLACES;
  VictimCount  : 0..VICTIM_LINES;
  QueueIndex   : 0..QUEUE_PLACES-1;
  OpIndex      : 0..OPERATIONS-1;
  OpCount      : 0..OPERATIONS;
  ReceiveCount : 0..RECEIVE_DEPTH;
  SendCount    : 0..TRANSMIT_DEPTH;

  -- data is tracked by its line and by whether it is the latest value
  Data : record
    address : Address;
    fresh   : boolean;
  end;

  RequestKind : enum { LOOKUP, INSERT };

  WordKind : enum { HEADER, PAYLOAD, START };
  Word : record
    kind    : WordKind;
    request : RequestKind;
    rtag    : Rtag;
    address : Address;
    dirty   : boolean;
    data    : Data;
    restart : RestartNumber;
  end;

  MessageKind : enum { LINE, MISS, WRITEBACK, CREDIT, RESTART };
  Message : record
    kind           : MessageKind;
    address        : Address;
    dirty          : boolean;
    data           : Data;
    rtag           : Rtag;
    rtag_valid     : boolean;
    restart        : RestartNumber;
    queue_credits  : QueueCount;
    victim_credits : VictimCount;
  end;

  LineState : enum { INVALID, CLEAN, DIRTY, SENT_CLEAN, SENT_DIRTY };
  DieLine : record
    state       : LineState;
    lookup      : boolean;
  end;

  Outstanding : record
    kind     : RequestKind;
    address  : Address;
    accepted : boolean;
  end;

  Request : record
    kind    : RequestKind;
    rtag    : Rtag;
    address : Address;
    dirty   : boolean;
    slot    : Slot;
  end;

  TagEntry : record
    tag   : Tag;
    valid : array [LineIndex] of boolean;
    dirty : array [LineIndex] of boolean;
  end;

  OperationKind  : enum { READ_LINE, READ_WRITEBACK, WRITE_LINE, SEND_MISS };
  OperationState : enum { WAITING, ISSUED, RETURNED };
  Operation : record
    kind    : OperationKind;
    state   : OperationState;
    address : Address;
    way     : Way;
    line    : LineIndex;
    dirty   : boolean;
    slot    : Slot;
    data    : Data;
  end;

  ReceiveMode : enum { RUNNING, IN_RESET, HUNTING };

-- ------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------

var
  -- compute die
  die                 : array [Address] of DieLine;
  die_window          : array [Age] of Outstanding;
  die_queue_credits   : QueueCount;
  die_victim_credits  : VictimCount;
  die_stopped         : boolean;
  die_restart         : RestartNumber;
  memory              : array [Address] of boolean;

  -- die to block
  receive_words       : array [0..RECEIVE_DEPTH-1] of Word;
  receive_count       : ReceiveCount;

  -- block to die
  transmit_messages   : array [0..TRANSMIT_DEPTH-1] of Message;
  transmit_count      : SendCount;

  -- receive side
  receive_mode        : ReceiveMode;
  partial             : Request;
  resets              : 0..RESETS;
  restart_pending     : boolean;
  restart_sent        : boolean;
  restart_count       : 0..RESETS+1;
  withhold            : boolean;
  last_rtag           : Rtag;
  last_valid          : boolean;
  queue_view          : QueueCount;
  victim_view         : VictimCount;

  -- request queue, victim buffer and credits
  queue               : array [QueueIndex] of Request;
  queue_count         : QueueCount;
  victim              : array [Slot] of Data;
  victim_used         : array [Slot] of boolean;
  pending_queue       : QueueCount;
  pending_victim      : VictimCount;

  -- tag array and work in flight
  tags                : array [Way] of TagEntry;
  replace_way         : Way;
  operations          : array [OpIndex] of Operation;
  operation_count     : OpCount;

  -- data-array neighbor
  bank                : array [Way] of array [LineIndex] of Data;

-- ------------------------------------------------------------------
-- Helpers
-- ------------------------------------------------------------------

function IsOwned(state : LineState) : boolean;
begin
  return state = CLEAN | state = DIRTY;
end;

function IsSent(state : LineState) : boolean;
begin
  return state = SENT_CLEAN | state = SENT_DIRTY;
end;

function TagOf(address : Address) : Tag;
begin
  return address / SECTOR_LINES;
end;

function LineOf(address : Address) : LineIndex;
begin
  return address % SECTOR_LINES;
end;

function VictimFree() : VictimCount;
var count : VictimCount;
begin
  count := 0;
  for s : Slot do
    if !victim_used[s] then count := count + 1; end;
  end;
  return count;
end;

procedure Stale(var data : Data; address : Address);
begin
  if !isundefined(data.address) then
    if data.address = address then data.fresh := false; end;
  end;
end;

-- a write by the compute die makes every other copy of the line old
procedure MakeStale(address : Address);
begin
  memory[address] := false;
  for i := 0 to RECEIVE_DEPTH-1 do
    Stale(receive_words[i].data, address);
  end;
  for i := 0 to TRANSMIT_DEPTH-1 do
    Stale(transmit_messages[i].data, address);
  end;
  for s : Slot do
    Stale(victim[s], address);
  end;
  for k : OpIndex do
    Stale(operations[k].data, address);
  end;
  for w : Way do
    for l : LineIndex do
      Stale(bank[w][l], address);
    end;
  end;
end;

-- ------------------------------------------------------------------
-- Compute die
-- ------------------------------------------------------------------

procedure Resolve(rtag : Age; lost : boolean);
var address : Address;
begin
  address := die_window[rtag].address;
  alias line : die[address] do
    if lost then
      if die_window[rtag].accepted then
        error "RESTART reports an accepted request as lost";
      end;
      if die_window[rtag].kind = INSERT then
        if IsSent(line.state) then
          if line.state = SENT_CLEAN then line.state := CLEAN; else line.state := DIRTY; end;
        else
          error "lost INSERT whose line came back";
        end;
      else
        if line.lookup then
          line.lookup := false;
        else
          error "lost LOOKUP that was answered";
        end;
      end;
    else
      if !die_window[rtag].accepted then
        error "a lost request is taken as accepted";
      end;
      if die_window[rtag].kind = INSERT & IsSent(line.state) then
        line.state := INVALID;
      end;
    end;
  end;
  undefine die_window[rtag];
end;

-- a response proves that its request and every earlier one were accepted
procedure ConfirmLookup(address : Address);
var found : boolean;
begin
  found := false;
  for r : Age do
    if !isundefined(die_window[r].kind) then
      if die_window[r].kind = LOOKUP & die_window[r].address = address then
        found := true;
      end;
      if found then
        Resolve(r, false);
      end;
    end;
  end;
end;

procedure Older(var rtag : Rtag);
begin
  if !isundefined(rtag) then
    if rtag < RTAG_OLD then rtag := rtag + 1; end;
  end;
end;

-- a new request makes every rtag in the system one request older
procedure AgeRtags();
begin
  if !isundefined(die_window[RTAG_OLD-1].kind) then
    Resolve(RTAG_OLD-1, false);
  end;
  for a := RTAG_OLD-1 to 1 by -1 do
    die_window[a] := die_window[a-1];
  end;
  undefine die_window[0];

  for i := 0 to RECEIVE_DEPTH-1 do
    Older(receive_words[i].rtag);
  end;
  for i := 0 to TRANSMIT_DEPTH-1 do
    Older(transmit_messages[i].rtag);
  end;
  Older(partial.rtag);
  Older(last_rtag);
end;

procedure SendWord(word : Word);
begin
  if receive_count = RECEIVE_DEPTH then error "receive channel full"; end;
  receive_words[receive_count] := word;
  receive_count := receive_count + 1;
end;

procedure SendRequest(kind : RequestKind; address : Address; dirty : boolean);
var word : Word;
begin
  die_window[0].kind := kind;
  die_window[0].address := address;
  die_window[0].accepted := false;

  undefine word;
  word.kind := HEADER;
  word.request := kind;
  word.rtag := 0;
  word.address := address;
  if kind = INSERT then word.dirty := dirty; end;
  SendWord(word);

  die_queue_credits := die_queue_credits - 1;
end;

procedure AddCredits(queue_credits : QueueCount; victim_credits : VictimCount);
begin
  if die_queue_credits + queue_credits > QUEUE_PLACES then
    error "request-queue credits exceed the places";
  end;
  if die_victim_credits + victim_credits > VICTIM_LINES then
    error "victim-buffer credits exceed the lines";
  end;
  die_queue_credits := die_queue_credits + queue_credits;
  die_victim_credits := die_victim_credits + victim_credits;
end;

procedure TakeResponse(message : Message);
begin
  alias line : die[message.address] do
    if !line.lookup then error "response without an outstanding LOOKUP"; end;
    if IsOwned(line.state) then error "response for a line that the compute die holds"; end;
    ConfirmLookup(message.address);
    line.lookup := false;
  end;
end;

procedure DieReceive(message : Message; write : boolean);
begin
  if message.kind != RESTART then
    AddCredits(message.queue_credits, message.victim_credits);
  end;

  switch message.kind
  case LINE:
    TakeResponse(message);
    if message.data.address != message.address then error "LINE carries another line"; end;
    if !message.data.fresh then error "LINE carries old data"; end;
    if !message.dirty & !memory[message.address] then error "clean LINE differs from memory"; end;
    if message.dirty | write then
      die[message.address].state := DIRTY;
    else
      die[message.address].state := CLEAN;
    end;

  case MISS:
    TakeResponse(message);
    if !memory[message.address] then error "MISS leaves old data in memory"; end;
    if write then
      die[message.address].state := DIRTY;
    else
      die[message.address].state := CLEAN;
    end;

  case WRITEBACK:
    if IsOwned(die[message.address].state) then error "WRITEBACK of a line that the compute die holds"; end;
    if message.data.address != message.address then error "WRITEBACK carries another line"; end;
    if !message.data.fresh then error "WRITEBACK carries old data"; end;
    memory[message.address] := true;

  case CREDIT:

  case RESTART:
    for r : Age do
      if !isundefined(die_window[r].kind) then
        Resolve(r, !message.rtag_valid | r < message.rtag);
      end;
    end;
    die_queue_credits := 0;
    die_victim_credits := 0;
    die_stopped := true;
    die_restart := message.restart;
  end;
end;

ruleset x : Address do

  rule "die sends LOOKUP"
    !die_stopped & die_queue_credits > 0 & receive_count < RECEIVE_DEPTH
    & !IsOwned(die[x].state) & !die[x].lookup
  ==>
  begin
    AgeRtags();
    die[x].lookup := true;
    SendRequest(LOOKUP, x, false);
  end;

  rule "die sends INSERT"
    !die_stopped & die_queue_credits > 0 & die_victim_credits > 0
    & receive_count + 2 <= RECEIVE_DEPTH & IsOwned(die[x].state)
  ==>
  var word : Word;
  begin
    AgeRtags();
    SendRequest(INSERT, x, die[x].state = DIRTY);
    undefine word;
    word.kind := PAYLOAD;
    word.data.address := x;
    word.data.fresh := true;
    SendWord(word);
    die_victim_credits := die_victim_credits - 1;
    if die[x].state = DIRTY then die[x].state := SENT_DIRTY; else die[x].state := SENT_CLEAN; end;
  end;

end;

rule "die sends start word"
  die_stopped & receive_count < RECEIVE_DEPTH
==>
var word : Word;
begin
  undefine word;
  word.kind := START;
  word.restart := die_restart;
  SendWord(word);
  die_stopped := false;
end;

-- the compute die may write a line in the cycle in which it receives it
ruleset write : boolean do
  rule "die receives message"
    transmit_count > 0
    & (!write | transmit_messages[0].kind = LINE | transmit_messages[0].kind = MISS)
  ==>
  var message : Message;
  begin
    message := transmit_messages[0];
    for i := 0 to TRANSMIT_DEPTH-2 do
      transmit_messages[i] := transmit_messages[i+1];
    end;
    undefine transmit_messages[TRANSMIT_DEPTH-1];
    transmit_count := transmit_count - 1;
    DieReceive(message, write);
    if write then MakeStale(message.address); end;
  end;
end;

-- ------------------------------------------------------------------
-- Receive side
-- ------------------------------------------------------------------

procedure PopWord();
begin
  for i := 0 to RECEIVE_DEPTH-2 do
    receive_words[i] := receive_words[i+1];
  end;
  undefine receive_words[RECEIVE_DEPTH-1];
  receive_count := receive_count - 1;
end;

procedure Accept(request : Request);
begin
  if queue_count = QUEUE_PLACES then error "request-queue overflow"; end;
  if request.rtag = RTAG_OLD then
    error "block accepts a request that the compute die holds accepted long ago";
  end;
  alias entry : die_window[request.rtag] do
    if isundefined(entry.kind) then
      error "block accepts a request that the compute die holds lost";
    elsif entry.kind != request.kind | entry.address != request.address then
      error "block accepts a request that the compute die holds lost";
    end;
    entry.accepted := true;
  end;
  last_rtag := request.rtag;
  last_valid := true;
  queue[queue_count] := request;
  undefine queue[queue_count].rtag;
  queue_count := queue_count + 1;
end;

rule "receive port drops word in reset"
  receive_mode = IN_RESET & receive_count > 0
==>
begin
  PopWord();
end;

-- RESTARTs are numbered from 1 after the core reset
function StartTaken(number : RestartNumber) : boolean;
begin
  switch START_CHECK
  case 0: return true;
  case 1: return restart_sent;
  else    return restart_sent & number = restart_count;
  end;
end;

rule "receive groups hunt for start word"
  receive_mode = HUNTING & receive_count > 0
==>
begin
  if receive_words[0].kind = START & StartTaken(receive_words[0].restart) then
    receive_mode := RUNNING;
    withhold := false;
    pending_queue := QUEUE_PLACES - queue_count;
    pending_victim := VictimFree();
  end;
  PopWord();
end;

rule "receive groups take word"
  receive_mode = RUNNING & receive_count > 0
==>
var word : Word;
    request : Request;
    found : boolean;
begin
  word := receive_words[0];
  PopWord();
  undefine request;

  switch word.kind
  case HEADER:
    if !isundefined(partial.kind) then error "header inside an INSERT"; end;
    if queue_view = 0 then error "request without a request-queue credit"; end;
    queue_view := queue_view - 1;
    request.kind := word.request;
    request.rtag := word.rtag;
    request.address := word.address;
    if word.request = LOOKUP then
      Accept(request);
    else
      if victim_view = 0 then error "INSERT without a victim-buffer credit"; end;
      victim_view := victim_view - 1;
      request.dirty := word.dirty;
      found := false;
      for s : Slot do
        if !found & !victim_used[s] then
          found := true;
          request.slot := s;
          victim_used[s] := true;
        end;
      end;
      if !found then error "victim-buffer overflow"; end;
      partial := request;
    end;

  case PAYLOAD:
    if isundefined(partial.kind) then error "data word without an INSERT header"; end;
    victim[partial.slot] := word.data;
    Accept(partial);
    undefine partial;

  case START:
    -- discarded and counted, and with numbered start words never seen
    if START_CHECK = 2 then error "start word on a running group"; end;
  end;
end;

rule "rst_rx_n asserted"
  receive_mode != IN_RESET & resets < RESETS
==>
begin
  receive_mode := IN_RESET;
  resets := resets + 1;
  if !isundefined(partial.kind) then
    victim_used[partial.slot] := false;
    undefine victim[partial.slot];
    undefine partial;
  end;
  withhold := true;
  pending_queue := 0;
  pending_victim := 0;
  restart_sent := false;
end;

rule "rst_rx_n released"
  receive_mode = IN_RESET
==>
begin
  receive_mode := HUNTING;
  restart_pending := true;
end;

-- ------------------------------------------------------------------
-- Tag pipeline, applied one request at a time in acceptance order
-- ------------------------------------------------------------------

procedure AddOperation(operation : Operation);
begin
  if operation_count = OPERATIONS then error "operation list overflow"; end;
  operations[operation_count] := operation;
  operation_count := operation_count + 1;
end;

procedure Touch(way : Way);
begin
  if WAYS = 2 then replace_way := 1 - way; end;
end;

procedure IssueRequest(request : Request);
var tag : Tag;
    line : LineIndex;
    hit : boolean;
    occupied : boolean;
    way : Way;
    operation : Operation;
begin
  tag := TagOf(request.address);
  line := LineOf(request.address);
  hit := false;
  undefine operation;
  operation.state := WAITING;
  operation.address := request.address;

  if request.kind = LOOKUP then
    for w : Way do
      if !hit & tags[w].tag = tag & tags[w].valid[line] then
        hit := true;
        way := w;
      end;
    end;
    if hit then
      operation.kind := READ_LINE;
      operation.way := way;
      operation.line := line;
      operation.dirty := tags[way].dirty[line];
      tags[way].valid[line] := false;
      tags[way].dirty[line] := false;
      Touch(way);
    else
      operation.kind := SEND_MISS;
    end;
    AddOperation(operation);

  else
    for w : Way do
      if !hit & tags[w].tag = tag then
        for l : LineIndex do
          if tags[w].valid[l] then
            hit := true;
            way := w;
          end;
        end;
      end;
    end;

    if hit then
      tags[way].dirty[line] := request.dirty | (tags[way].valid[line] & tags[way].dirty[line]);
      tags[way].valid[line] := true;
    else
      -- an empty way first, the lowest one, else the replacement way
      way := replace_way;
      for w := WAYS-1 to 0 by -1 do
        occupied := false;
        for l : LineIndex do
          if tags[w].valid[l] then occupied := true; end;
        end;
        if !occupied then way := w; end;
      end;

      for l : LineIndex do
        if tags[way].valid[l] & tags[way].dirty[l] then
          undefine operation;
          operation.kind := READ_WRITEBACK;
          operation.state := WAITING;
          operation.address := tags[way].tag * SECTOR_LINES + l;
          operation.way := way;
          operation.line := l;
          operation.dirty := true;
          AddOperation(operation);
        end;
      end;

      tags[way].tag := tag;
      for l : LineIndex do
        tags[way].valid[l] := l = line;
        tags[way].dirty[l] := l = line & request.dirty;
      end;
    end;
    Touch(way);

    undefine operation;
    operation.kind := WRITE_LINE;
    operation.state := WAITING;
    operation.address := request.address;
    operation.way := way;
    operation.line := line;
    operation.slot := request.slot;
    AddOperation(operation);
  end;
end;

function IsCommand(k : OpIndex) : boolean;
begin
  return operations[k].kind != SEND_MISS;
end;

-- Data of a data-array line that nothing will read is dropped, and so is
-- the tag of an empty way, so that dead values do not multiply the states.
procedure Tidy();
var empty : boolean;
    read_waiting : boolean;
    write_waiting : boolean;
begin
  for w : Way do
    empty := true;
    for l : LineIndex do
      if tags[w].valid[l] then empty := false; end;
    end;
    if empty then tags[w].tag := 0; end;

    for l : LineIndex do
      read_waiting := false;
      write_waiting := false;
      for k : OpIndex do
        if k < operation_count then
          if IsCommand(k) & operations[k].state = WAITING
             & operations[k].way = w & operations[k].line = l then
            if operations[k].kind = WRITE_LINE then
              write_waiting := true;
            else
              read_waiting := true;
            end;
          end;
        end;
      end;
      if !read_waiting & (!tags[w].valid[l] | write_waiting) then
        undefine bank[w][l];
      end;
    end;
  end;
end;

rule "tag pipeline takes queue head"
  queue_count > 0
  & ((queue[0].kind = LOOKUP & operation_count < OPERATIONS)
     | (queue[0].kind = INSERT & operation_count + SECTOR_LINES + 1 <= OPERATIONS))
==>
var request : Request;
begin
  request := queue[0];
  for i := 0 to QUEUE_PLACES-2 do
    queue[i] := queue[i+1];
  end;
  undefine queue[QUEUE_PLACES-1];
  queue_count := queue_count - 1;
  if !withhold then pending_queue := pending_queue + 1; end;
  IssueRequest(request);
  Tidy();
end;

-- ------------------------------------------------------------------
-- Data-bank port and neighbor
-- ------------------------------------------------------------------

function CommandAllowed(k : OpIndex) : boolean;
var j : -1..OPERATIONS;
begin
  if ADDRESS_ORDER then
    for i : OpIndex do
      if i < k then
        if IsCommand(i) & operations[i].state = WAITING
           & operations[i].way = operations[k].way & operations[i].line = operations[k].line then
          return false;
        end;
      end;
    end;
  end;

  -- evicted lines are read before the insert's own write
  if operations[k].kind = WRITE_LINE then
    j := k - 1;
    while j >= 0 & operations[j].kind = READ_WRITEBACK do
      if operations[j].state = WAITING then return false; end;
      j := j - 1;
    end;
  end;
  return true;
end;

procedure RemoveOperation(k : OpIndex);
begin
  for i : OpIndex do
    if i >= k & i < OPERATIONS-1 then
      operations[i] := operations[i+1];
    end;
  end;
  undefine operations[OPERATIONS-1];
  operation_count := operation_count - 1;
end;

ruleset k : OpIndex do

  rule "data-bank port sends command"
    k < operation_count & IsCommand(k) & operations[k].state = WAITING & CommandAllowed(k)
  ==>
  begin
    alias operation : operations[k] do
      if operation.kind = WRITE_LINE then
        bank[operation.way][operation.line] := victim[operation.slot];
        victim_used[operation.slot] := false;
        undefine victim[operation.slot];
        if !withhold then pending_victim := pending_victim + 1; end;
        RemoveOperation(k);
      else
        if isundefined(bank[operation.way][operation.line].address) then
          error "read overtakes the write of its data-array line";
        end;
        operation.data := bank[operation.way][operation.line];
        operation.state := ISSUED;
      end;
    end;
    Tidy();
  end;

  rule "neighbor returns read data"
    k < operation_count & operations[k].state = ISSUED
  ==>
  begin
    operations[k].state := RETURNED;
  end;

end;

-- ------------------------------------------------------------------
-- Transmit side
-- ------------------------------------------------------------------

function ResponseAllowed(k : OpIndex) : boolean;
begin
  -- the WRITEBACKs of one INSERT leave in increasing line order
  if operations[k].kind = READ_WRITEBACK then
    for i : OpIndex do
      if i < k then
        if operations[i].kind = READ_WRITEBACK
           & TagOf(operations[i].address) = TagOf(operations[k].address)
           & LineOf(operations[i].address) < LineOf(operations[k].address) then
          return false;
        end;
      end;
    end;
  end;

  if LINE_ORDER then
    for i : OpIndex do
      if i < k then
        if operations[i].kind != WRITE_LINE & operations[i].address = operations[k].address then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

procedure Transmit(var message : Message);
begin
  if message.kind != RESTART then
    message.queue_credits := pending_queue;
    message.victim_credits := pending_victim;
    if queue_view + pending_queue > QUEUE_PLACES | victim_view + pending_victim > VICTIM_LINES then
      error "credits returned beyond the places";
    end;
    queue_view := queue_view + pending_queue;
    victim_view := victim_view + pending_victim;
    pending_queue := 0;
    pending_victim := 0;
  end;
  transmit_messages[transmit_count] := message;
  transmit_count := transmit_count + 1;
end;

ruleset k : OpIndex do

  rule "transmit sends response"
    k < operation_count & transmit_count < TRANSMIT_DEPTH
    & (operations[k].kind = SEND_MISS | operations[k].state = RETURNED)
    & ResponseAllowed(k)
  ==>
  var message : Message;
  begin
    undefine message;
    message.address := operations[k].address;
    switch operations[k].kind
    case SEND_MISS:
      message.kind := MISS;
    case READ_LINE:
      message.kind := LINE;
      message.dirty := operations[k].dirty;
      message.data := operations[k].data;
    case READ_WRITEBACK:
      message.kind := WRITEBACK;
      message.dirty := true;
      message.data := operations[k].data;
    end;
    RemoveOperation(k);
    Transmit(message);
  end;

end;

rule "transmit sends CREDIT"
  transmit_count < TRANSMIT_DEPTH & (pending_queue > 0 | pending_victim > 0)
==>
var message : Message;
begin
  undefine message;
  message.kind := CREDIT;
  Transmit(message);
end;

rule "transmit sends RESTART"
  restart_pending & receive_mode != IN_RESET & transmit_count < TRANSMIT_DEPTH
==>
var message : Message;
begin
  undefine message;
  message.kind := RESTART;
  message.rtag_valid := last_valid;
  if last_valid then message.rtag := last_rtag; end;
  restart_count := restart_count + 1;
  message.restart := restart_count;
  Transmit(message);
  restart_pending := false;
  restart_sent := true;
  queue_view := 0;
  victim_view := 0;
end;

-- ------------------------------------------------------------------
-- Start: core reset and sweep just ended, RESTART not yet sent
-- ------------------------------------------------------------------

startstate "after core reset"
begin
  for x : Address do
    die[x].state := INVALID;
    die[x].lookup := false;
    memory[x] := true;
  end;
  undefine die_window;
  die_queue_credits := 0;
  die_victim_credits := 0;
  die_stopped := false;
  undefine die_restart;

  undefine receive_words;
  receive_count := 0;
  undefine transmit_messages;
  transmit_count := 0;

  receive_mode := HUNTING;
  undefine partial;
  resets := 0;
  restart_pending := true;
  restart_sent := false;
  restart_count := 0;
  withhold := true;
  undefine last_rtag;
  last_valid := false;
  queue_view := 0;
  victim_view := 0;

  undefine queue;
  queue_count := 0;
  undefine victim;
  for s : Slot do victim_used[s] := false; end;
  pending_queue := 0;
  pending_victim := 0;

  for w : Way do
    tags[w].tag := 0;
    for l : LineIndex do
      tags[w].valid[l] := false;
      tags[w].dirty[l] := false;
    end;
  end;
  replace_way := 0;
  undefine operations;
  operation_count := 0;
  undefine bank;
end;

-- ------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------

invariant "a line is held by the compute die or by the block, never both"
  forall x : Address do
    IsOwned(die[x].state) ->
      !(exists w : Way do tags[w].tag = TagOf(x) & tags[w].valid[LineOf(x)] end)
  end;

function HeadersInFlight(insert_only : boolean) : ReceiveCount;
var count : ReceiveCount;
begin
  count := 0;
  for i := 0 to RECEIVE_DEPTH-1 do
    if i < receive_count then
      if receive_words[i].kind = HEADER & (!insert_only | receive_words[i].request = INSERT) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function CreditsInFlight(victim_lines : boolean) : 0..TRANSMIT_DEPTH*(QUEUE_PLACES+VICTIM_LINES);
var count : 0..TRANSMIT_DEPTH*(QUEUE_PLACES+VICTIM_LINES);
begin
  count := 0;
  for i := 0 to TRANSMIT_DEPTH-1 do
    if i < transmit_count & transmit_messages[i].kind != RESTART then
      if victim_lines then
        count := count + transmit_messages[i].victim_credits;
      else
        count := count + transmit_messages[i].queue_credits;
      end;
    end;
  end;
  return count;
end;

function Steady() : boolean;
begin
  return receive_mode = RUNNING & !restart_pending & !die_stopped & !withhold
         & !(exists i : 0..RECEIVE_DEPTH-1 do i < receive_count & receive_words[i].kind = START end)
         & !(exists i : 0..TRANSMIT_DEPTH-1 do i < transmit_count & transmit_messages[i].kind = RESTART end);
end;

function PartialCount() : 0..1;
begin
  if isundefined(partial.kind) then return 0; else return 1; end;
end;

function VictimUsed() : VictimCount;
begin
  return VICTIM_LINES - VictimFree();
end;

invariant "request-queue credits add up to the places"
  Steady() ->
    die_queue_credits + HeadersInFlight(false) + PartialCount() + queue_count
    + pending_queue + CreditsInFlight(false) = QUEUE_PLACES;

invariant "victim-buffer credits add up to the lines"
  Steady() ->
    die_victim_credits + HeadersInFlight(true) + VictimUsed()
    + pending_victim + CreditsInFlight(true) = VICTIM_LINES;

liveness "every request is answered and every credit comes back"
  receive_count = 0 & transmit_count = 0 & queue_count = 0 & operation_count = 0
  & receive_mode = RUNNING & !restart_pending & !die_stopped & isundefined(partial.kind)
  & die_queue_credits = QUEUE_PLACES & die_victim_credits = VICTIM_LINES
  & forall x : Address do !die[x].lookup end;
