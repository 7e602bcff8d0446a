-- CONSTANTS

const
  PSN_COUNT : 8;
  WINDOW : 2;
  LAG : 3;                        -- PSN_COUNT - 2 * WINDOW - 1
  CHANNEL_SIZE : 2;               -- messages in flight each way
  RETRY_LIMIT : 1;
  QUIET_REINSERT : true;
  FRESH_FIRST : true;
  LIMIT_OFF : false;              -- revision B at RETRY_LIMIT 15, never gives up

-- TYPES

type
  psn_t : 0..PSN_COUNT-1;
  distance_t : 0..PSN_COUNT-1;
  offset_t : 0..WINDOW-1;
  retry_t : 0..RETRY_LIMIT;
  slot_t : scalarset(CHANNEL_SIZE);

  data_t : record
    valid : boolean;
    psn : psn_t;
    first : boolean;              -- restart mark of the SENT_NEW packet
    current : boolean;            -- sent in the entry's present life
  end;

  ack_t : record
    valid : boolean;
    psn : psn_t;                  -- next PSN the peer expects
    sack : array [offset_t] of boolean;
    current : boolean;
  end;

  entry_t : record
    valid : boolean;
    next : psn_t;
    oldest : psn_t;
    sacked : array [offset_t] of boolean;
    retry : retry_t;
    first : psn_t;                -- kept by the transport engine from SENT_NEW
  end;

  peer_t : record
    started : boolean;
    expected : psn_t;
    received : array [offset_t] of boolean;
    first : psn_t;
    current : boolean;            -- peer follows the entry's present life
  end;

-- STATE

var
  entry : entry_t;
  held : array [offset_t] of boolean;     -- peer had PSN oldest+i of this life
  peer : peer_t;
  to_peer : array [slot_t] of data_t;
  to_shim : array [slot_t] of ack_t;

-- PSN ARITHMETIC

function Distance(origin : psn_t; target : psn_t) : distance_t;
begin
  return (target + PSN_COUNT - origin) % PSN_COUNT;
end;

function Step(psn : psn_t; count : distance_t) : psn_t;
begin
  return (psn + count) % PSN_COUNT;
end;

function Window() : distance_t;
begin
  return Distance(entry.oldest, entry.next);
end;

-- REINSERTION ASSUMPTIONS

function Quiet() : boolean;
begin
  return forall i : slot_t do
           (to_peer[i].valid -> to_peer[i].current)
         & (to_shim[i].valid -> to_shim[i].current)
         end;
end;

-- The new life's first WINDOW PSNs must fall outside the range that a peer
-- still on an earlier life accepts or acknowledges again.
function Fresh(first : psn_t) : boolean;
begin
  if !peer.started then
    return true;
  end;
  if first = peer.first then
    return false;
  end;
  for i : offset_t do
    if Distance(peer.expected, Step(first, i)) < WINDOW
     | Distance(Step(first, i), peer.expected) <= WINDOW then
      return false;
    end;
  end;
  return true;
end;

-- CHANNELS

procedure ClearData(i : slot_t);
begin
  undefine to_peer[i];
  to_peer[i].valid := false;
end;

procedure ClearAck(i : slot_t);
begin
  undefine to_shim[i];
  to_shim[i].valid := false;
end;

procedure SendData(psn : psn_t; first : boolean);
var
  message : data_t;
begin
  message.valid := true;
  message.psn := psn;
  message.first := first;
  message.current := true;
  for i : slot_t do
    if !to_peer[i].valid then
      to_peer[i] := message;
      return;
    end;
  end;
end;

procedure SendAck();
var
  message : ack_t;
begin
  message.valid := true;
  message.psn := peer.expected;
  for i : offset_t do
    message.sack[i] := peer.received[i];
  end;
  message.current := peer.current;
  for i : slot_t do
    if !to_shim[i].valid then
      to_shim[i] := message;
      return;
    end;
  end;
end;

-- Messages of this life that fell more than LAG behind oldest have left the
-- network. This stands for a network lifetime well below the PSN wrap time.
function Stale(psn : psn_t) : boolean;
begin
  return Distance(entry.oldest, psn) > WINDOW & Distance(psn, entry.oldest) > LAG;
end;

procedure Expire();
begin
  for i : slot_t do
    if to_peer[i].valid & to_peer[i].current & Stale(to_peer[i].psn) then
      ClearData(i);
    end;
    if to_shim[i].valid & to_shim[i].current & Stale(to_shim[i].psn) then
      ClearAck(i);
    end;
  end;
end;

-- ENTRY

procedure Invalidate();
begin
  undefine entry;
  entry.valid := false;
  undefine held;
  for i : slot_t do
    if to_peer[i].valid then
      to_peer[i].current := false;
    end;
    if to_shim[i].valid then
      to_shim[i].current := false;
    end;
  end;
  peer.current := false;
end;

procedure ApplyAck(ack : ack_t);
var
  window : distance_t;
  offset : distance_t;
  merged : array [offset_t] of boolean;
  ones : distance_t;
  advance : distance_t;
  counting : boolean;
begin
  window := Window();
  offset := Distance(entry.oldest, ack.psn);

  -- outside the window
  if offset > window then
    if ack.current then
      assert Distance(ack.psn, entry.oldest) >= 1 & Distance(ack.psn, entry.oldest) <= LAG
        "acknowledgment beyond next";
    end;
    return;
  end;

  -- align and merge
  for i : offset_t do
    merged[i] := false;
    if i + offset < WINDOW then
      merged[i] := entry.sacked[i + offset];
    end;
    if i < window - offset then
      merged[i] := merged[i] | ack.sack[i];
    end;
  end;

  -- leading ones
  ones := 0;
  counting := true;
  for i : offset_t do
    if counting & merged[i] then
      ones := ones + 1;
    else
      counting := false;
    end;
  end;
  advance := offset + ones;
  assert advance <= window "oldest passes next";

  -- retire
  assert ack.current | advance = 0 "acknowledgment from an earlier life retires packets";
  for i : offset_t do
    if i < advance then
      assert held[i] "packet retired that the peer never had";
    end;
  end;
  for i : offset_t do
    if i + advance < WINDOW then
      held[i] := held[i + advance];
    else
      held[i] := false;
    end;
    if i + ones < WINDOW then
      entry.sacked[i] := merged[i + ones];
    else
      entry.sacked[i] := false;
    end;
  end;
  entry.oldest := Step(entry.oldest, advance);
  if advance > 0 then
    entry.retry := 0;
    Expire();
  end;
end;

-- PEER

procedure Restart(data : data_t);
var
  slot : distance_t;
begin
  assert data.current | !peer.current "peer leaves the present life for an earlier one";
  peer.started := true;
  peer.first := data.psn;
  peer.expected := Step(data.psn, 1);
  for i : offset_t do
    peer.received[i] := false;
  end;
  peer.current := data.current;
  if data.current then
    slot := Distance(entry.oldest, data.psn);
    assert slot < Window() "restart packet already retired";
    held[slot] := true;
  end;
end;

procedure Accept(data : data_t);
var
  offset : distance_t;
  slot : distance_t;
begin
  offset := Distance(peer.expected, data.psn);
  if data.current & peer.current then
    slot := Distance(entry.oldest, data.psn);
    assert slot < Window() "peer accepts a packet outside the window";
    held[slot] := true;
  end;
  if offset = 0 then
    peer.expected := Step(peer.expected, 1);
    while peer.received[1] do
      for i : offset_t do
        if i + 1 < WINDOW then
          peer.received[i] := peer.received[i + 1];
        else
          peer.received[i] := false;
        end;
      end;
      peer.expected := Step(peer.expected, 1);
    end;
    peer.received[0] := false;
  else
    peer.received[offset] := true;
  end;
end;

procedure Receive(data : data_t);
var
  ahead : distance_t;
  behind : distance_t;
begin
  -- restart on SENT_NEW
  if data.first & !(peer.started & data.psn = peer.first) then
    Restart(data);
    SendAck();
    return;
  end;

  -- no life known yet
  if !peer.started then
    return;
  end;

  ahead := Distance(peer.expected, data.psn);
  behind := Distance(data.psn, peer.expected);
  if ahead < WINDOW then
    Accept(data);
    SendAck();
  elsif behind >= 1 & behind <= WINDOW then
    SendAck();
  elsif behind > WINDOW & behind <= WINDOW + LAG then
    -- old duplicate, dropped
  elsif data.current != peer.current then
    -- another life, dropped
  else
    error "packet outside the peer's window";
  end;
end;

-- START

startstate
begin
  undefine entry;
  entry.valid := false;
  undefine held;
  undefine peer;
  peer.started := false;
  peer.current := false;
  for i : slot_t do
    ClearData(i);
    ClearAck(i);
  end;
end;

-- SENDER RULES

rule "send"
  entry.valid & Window() < WINDOW
==>
begin
  SendData(entry.next, false);
  entry.next := Step(entry.next, 1);
end;

ruleset first : psn_t do
  rule "send to a missing key, SENT_NEW"
    !entry.valid
    & (!QUIET_REINSERT | Quiet())
    & (!FRESH_FIRST | Fresh(first))
  ==>
  begin
    entry.valid := true;
    entry.first := first;
    entry.oldest := first;
    entry.next := Step(first, 1);
    for i : offset_t do
      entry.sacked[i] := false;
      held[i] := false;
    end;
    entry.retry := 0;
    SendData(first, true);
  end;
end;

-- With the limit off, an entry at the limit keeps its count and retransmits.
rule "deadline passes"
  entry.valid & Window() != 0
==>
begin
  if entry.retry = RETRY_LIMIT & !LIMIT_OFF then
    Invalidate();
  else
    if entry.retry < RETRY_LIMIT then
      entry.retry := entry.retry + 1;
    end;
    SendData(entry.oldest, entry.oldest = entry.first);
  end;
end;

rule "idle entry ages out or is evicted"
  entry.valid & Window() = 0
==>
begin
  Invalidate();
end;

-- CHANNEL RULES

ruleset i : slot_t do
  rule "acknowledgment arrives"
    to_shim[i].valid
  ==>
  var
    ack : ack_t;
  begin
    ack := to_shim[i];
    ClearAck(i);
    if entry.valid then
      ApplyAck(ack);
    else
      assert !ack.current "acknowledgment of a present life at an invalid entry";
    end;
  end;

  rule "packet arrives"
    to_peer[i].valid
  ==>
  var
    data : data_t;
  begin
    data := to_peer[i];
    ClearData(i);
    Receive(data);
  end;

  rule "packet lost"
    to_peer[i].valid
  ==>
  begin
    ClearData(i);
  end;

  rule "acknowledgment lost"
    to_shim[i].valid
  ==>
  begin
    ClearAck(i);
  end;
end;

-- PROPERTIES

invariant "window never exceeds its size"
  entry.valid -> Window() <= WINDOW;

invariant "selective bits only inside the window"
  entry.valid -> forall i : offset_t do
    entry.sacked[i] -> (i > 0 & i < Window())
  end;

invariant "peer never marks its expected PSN"
  peer.started -> !peer.received[0];

liveness "stream completes"
  entry.valid & Window() = 0 & peer.current;
