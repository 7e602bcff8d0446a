-- CONSTANTS

const
  SET_COUNT : 2;
  WAY_COUNT : 2;
  KEY_COUNT : 2;
  PSN_COUNT : 2;
  WINDOW : 1;
  QUEUE_DEPTH : 2;
  ORDER_DEPTH : 4;                -- both request queues
  SWEEP_WAIT : 4;
  IDLE_GAP : 4;                   -- cycles since the last read that count as idle
  BYPASS : true;
  READ_AT_THREE : false;
  ARRIVAL_ORDER : true;

-- TYPES

type
  set_t : 0..SET_COUNT-1;
  way_t : 0..WAY_COUNT-1;
  key_t : 0..KEY_COUNT-1;
  psn_t : 0..PSN_COUNT-1;
  key_input_t : 0..KEY_COUNT;     -- KEY_COUNT: no request
  set_input_t : 0..SET_COUNT;     -- SET_COUNT: no sweep
  gap_t : 0..IDLE_GAP;
  wait_t : 0..SWEEP_WAIT+3;
  queue_index_t : 0..QUEUE_DEPTH-1;
  queue_count_t : 0..QUEUE_DEPTH;
  order_index_t : 0..ORDER_DEPTH-1;
  order_count_t : 0..ORDER_DEPTH;

  kind_t : enum { SEND, ACK, SWEEP };
  status_t : enum { SENT, STALLED, NO_ENTRY, SENT_NEW };

  entry_t : record
    valid : boolean;
    key : key_t;
    next : psn_t;
    oldest : psn_t;
  end;

  line_t : array [way_t] of entry_t;

  operation_t : record
    valid : boolean;
    kind : kind_t;
    set : set_t;
    key : key_t;
    psn : psn_t;
  end;

  result_t : record
    status : status_t;
    psn : psn_t;
    dropped : boolean;
    retransmit : array [way_t] of boolean;
    removed : array [way_t] of boolean;
  end;

  stage_t : record
    operation : operation_t;
    line : line_t;
  end;

  ack_slot_t : record
    key : key_t;
    psn : psn_t;
  end;

  sweep_slot_t : record
    valid : boolean;
    set : set_t;
    wait : wait_t;
  end;

-- STATE

var
  sram : array [set_t] of line_t;

  -- queues and arbiter
  send_queue : array [queue_index_t] of key_t;
  send_count : queue_count_t;
  ack_queue : array [queue_index_t] of ack_slot_t;
  ack_count : queue_count_t;
  order : array [order_index_t] of kind_t;
  order_count : order_count_t;
  sweep : sweep_slot_t;
  since_read : gap_t;

  -- pipeline registers
  issue : operation_t;
  read : stage_t;                 -- operation with the SRAM output
  compare : stage_t;
  update : stage_t;

  -- reference
  reference : array [set_t] of line_t;
  arrivals : array [order_index_t] of operation_t;
  arrival_count : order_count_t;

-- OPERATIONS

function SetOf(key : key_t) : set_t;
begin
  return (key / WAY_COUNT) % SET_COUNT;
end;

function Window(entry : entry_t) : psn_t;
begin
  return (entry.next + PSN_COUNT - entry.oldest) % PSN_COUNT;
end;

procedure ClearEntry(var entry : entry_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure Apply(operation : operation_t; var line : line_t; var result : result_t);
var
  hit : boolean;
  way : way_t;
  found : boolean;
  offset : psn_t;
begin
  result.status := SENT;
  result.psn := 0;
  result.dropped := false;
  for w : way_t do
    result.retransmit[w] := false;
    result.removed[w] := false;
  end;

  -- lookup
  hit := false;
  for w : way_t do
    if !hit & operation.kind != SWEEP & line[w].valid & line[w].key = operation.key then
      hit := true;
      way := w;
    end;
  end;

  switch operation.kind
  case SEND:
    if hit then
      if Window(line[way]) < WINDOW then
        result.psn := line[way].next;
        line[way].next := (line[way].next + 1) % PSN_COUNT;
      else
        result.status := STALLED;
      end;
    else
      -- victim: first invalid way, else first idle way
      found := false;
      for w : way_t do
        if !found & !line[w].valid then
          found := true;
          way := w;
        end;
      end;
      for w : way_t do
        if !found & Window(line[w]) = 0 then
          found := true;
          way := w;
        end;
      end;
      if found then
        line[way].valid := true;
        line[way].key := operation.key;
        line[way].oldest := 0;
        line[way].next := 1;
        result.status := SENT_NEW;
      else
        result.status := NO_ENTRY;
      end;
    end;

  case ACK:
    result.dropped := true;
    if hit then
      offset := (operation.psn + PSN_COUNT - line[way].oldest) % PSN_COUNT;
      if offset <= Window(line[way]) then
        result.dropped := false;
        line[way].oldest := operation.psn;
      end;
    end;

  case SWEEP:
    -- every deadline and idle age has passed
    for w : way_t do
      if line[w].valid then
        if Window(line[w]) = 0 then
          result.removed[w] := true;
          ClearEntry(line[w]);
        else
          result.retransmit[w] := true;
        end;
      end;
    end;
  end;
end;

function SameEntry(a : entry_t; b : entry_t) : boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  return !a.valid
       | (a.key = b.key & a.next = b.next & a.oldest = b.oldest);
end;

function SameLine(a : line_t; b : line_t) : boolean;
begin
  return forall w : way_t do SameEntry(a[w], b[w]) end;
end;

function SameOperation(a : operation_t; b : operation_t) : boolean;
begin
  if a.kind != b.kind | a.key != b.key then
    return false;
  end;
  return a.kind != ACK | a.psn = b.psn;
end;

-- PIPELINE FUNCTIONS

procedure ClearOperation(var operation : operation_t);
begin
  undefine operation;
  operation.valid := false;
end;

procedure ClearStage(var stage : stage_t);
begin
  undefine stage;
  stage.operation.valid := false;
end;

function SweepBusy() : boolean;
begin
  return sweep.valid
       | (issue.valid & issue.kind = SWEEP)
       | (read.operation.valid & read.operation.kind = SWEEP)
       | (compare.operation.valid & compare.operation.kind = SWEEP)
       | (update.operation.valid & update.operation.kind = SWEEP);
end;

function Empty() : boolean;
begin
  return !issue.valid & !read.operation.valid & !compare.operation.valid & !update.operation.valid;
end;

procedure PushArrival(operation : operation_t);
begin
  arrivals[arrival_count] := operation;
  arrival_count := arrival_count + 1;
end;

procedure PopArrival();
begin
  for i : order_index_t do
    if i + 1 < arrival_count then
      arrivals[i] := arrivals[i + 1];
    end;
  end;
  arrival_count := arrival_count - 1;
  undefine arrivals[arrival_count];
end;

procedure ArriveSend(key : key_t);
var
  operation : operation_t;
begin
  assert send_count < QUEUE_DEPTH "send queue overflow";
  send_queue[send_count] := key;
  send_count := send_count + 1;
  order[order_count] := SEND;
  order_count := order_count + 1;

  operation.valid := true;
  operation.kind := SEND;
  operation.set := SetOf(key);
  operation.key := key;
  operation.psn := 0;
  PushArrival(operation);
end;

procedure ArriveAck(key : key_t; psn : psn_t);
var
  operation : operation_t;
begin
  assert ack_count < QUEUE_DEPTH "acknowledgment queue overflow";
  ack_queue[ack_count].key := key;
  ack_queue[ack_count].psn := psn;
  ack_count := ack_count + 1;
  order[order_count] := ACK;
  order_count := order_count + 1;

  operation.valid := true;
  operation.kind := ACK;
  operation.set := SetOf(key);
  operation.key := key;
  operation.psn := psn;
  PushArrival(operation);
end;

procedure TakeRequest(var operation : operation_t);
var
  kind : kind_t;
begin
  kind := order[0];
  if !ARRIVAL_ORDER & ack_count > 0 then
    kind := ACK;
  end;
  for i : order_index_t do
    if i + 1 < order_count then
      order[i] := order[i + 1];
    end;
  end;
  order_count := order_count - 1;
  undefine order[order_count];

  operation.valid := true;
  operation.kind := kind;
  if kind = SEND then
    operation.key := send_queue[0];
    operation.psn := 0;
    for i : queue_index_t do
      if i + 1 < send_count then
        send_queue[i] := send_queue[i + 1];
      end;
    end;
    send_count := send_count - 1;
    undefine send_queue[send_count];
  else
    operation.key := ack_queue[0].key;
    operation.psn := ack_queue[0].psn;
    for i : queue_index_t do
      if i + 1 < ack_count then
        ack_queue[i] := ack_queue[i + 1];
      end;
    end;
    ack_count := ack_count - 1;
    undefine ack_queue[ack_count];
  end;
  operation.set := SetOf(operation.key);

  -- arrival order
  assert arrival_count > 0 & SameOperation(operation, arrivals[0])
    "request issued out of arrival order";
  PopArrival();
end;

-- START

startstate
begin
  for s : set_t do
    for w : way_t do
      ClearEntry(sram[s][w]);
      ClearEntry(reference[s][w]);
    end;
  end;
  undefine send_queue;
  send_count := 0;
  undefine ack_queue;
  ack_count := 0;
  undefine order;
  order_count := 0;
  undefine sweep;
  sweep.valid := false;
  since_read := IDLE_GAP;
  ClearOperation(issue);
  ClearStage(read);
  ClearStage(compare);
  ClearStage(update);
  undefine arrivals;
  arrival_count := 0;
end;

-- CLOCK

-- Inputs are what the shard input registers hold this cycle. The top sends a
-- request only with a queue credit, and a sweep only after the previous sweep
-- has finished its update, because it waits for four retransmit credits.
ruleset send_key : key_input_t; ack_key : key_input_t; ack_psn : psn_t;
        send_first : boolean; sweep_set : set_input_t do
  rule "clock"
    (send_key = KEY_COUNT | send_count < QUEUE_DEPTH)
    & (ack_key = KEY_COUNT | ack_count < QUEUE_DEPTH)
    & (ack_key != KEY_COUNT | ack_psn = 0)
    & ((send_key != KEY_COUNT & ack_key != KEY_COUNT) | !send_first)
    & (sweep_set = SET_COUNT | !SweepBusy())
  ==>
  var
    next_issue : operation_t;
    next_read : stage_t;
    next_compare : stage_t;
    next_update : stage_t;
    expected : line_t;
    expected_result : result_t;
    result : result_t;
    gap : gap_t;
    allowed : boolean;
    request_waits : boolean;
  begin
    -- SRAM port
    assert !(issue.valid & update.operation.valid) "SRAM read and write in one cycle";

    -- read
    ClearStage(next_read);
    if issue.valid then
      next_read.operation := issue;
      next_read.line := sram[issue.set];
    end;

    -- compare with bypass
    ClearStage(next_compare);
    if read.operation.valid then
      next_compare := read;
      if BYPASS & update.operation.valid & update.operation.set = read.operation.set then
        next_compare.line := update.line;
      end;
    end;

    -- update against the reference
    ClearStage(next_update);
    if compare.operation.valid then
      next_update := compare;
      Apply(compare.operation, next_update.line, result);
      expected := reference[compare.operation.set];
      Apply(compare.operation, expected, expected_result);
      assert result = expected_result "result differs from the reference";
      assert SameLine(next_update.line, expected) "set differs from the reference";
      reference[compare.operation.set] := expected;
    end;

    -- write-back
    if update.operation.valid then
      sram[update.operation.set] := update.line;
    end;

    -- arrivals, in acceptance order
    if send_key != KEY_COUNT & send_first then
      ArriveSend(send_key);
    end;
    if ack_key != KEY_COUNT then
      ArriveAck(ack_key, ack_psn);
    end;
    if send_key != KEY_COUNT & !send_first then
      ArriveSend(send_key);
    end;
    if sweep_set != SET_COUNT then
      sweep.valid := true;
      sweep.set := sweep_set;
      sweep.wait := 0;
    end;

    -- issue rule
    if issue.valid then
      gap := 1;
    elsif since_read < IDLE_GAP then
      gap := since_read + 1;
    else
      gap := IDLE_GAP;
    end;
    allowed := gap = 2 | gap = IDLE_GAP | (READ_AT_THREE & gap = 3);

    -- arbiter
    ClearOperation(next_issue);
    request_waits := order_count > 0;
    if allowed then
      if sweep.valid & (!request_waits | sweep.wait >= SWEEP_WAIT) then
        next_issue.valid := true;
        next_issue.kind := SWEEP;
        next_issue.set := sweep.set;
        undefine sweep;
        sweep.valid := false;
      elsif request_waits then
        TakeRequest(next_issue);
      end;
    end;
    if sweep.valid & sweep_set = SET_COUNT then
      sweep.wait := sweep.wait + 1;
    end;

    if next_issue.valid then
      since_read := 0;
    else
      since_read := gap;
    end;
    issue := next_issue;
    read := next_read;
    compare := next_compare;
    update := next_update;
  end;
end;

-- PROPERTIES

invariant "drained table equals the reference"
  Empty() -> forall s : set_t do SameLine(sram[s], reference[s]) end;

invariant "queued requests match arrivals"
  arrival_count = send_count + ack_count & order_count = arrival_count;

invariant "sweep waits a bounded time"
  sweep.valid -> sweep.wait <= SWEEP_WAIT + 1;
