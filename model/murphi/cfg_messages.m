-- Configuration message protocol

const
  PARTS: 2;
  DEPTH: 2;
  RESETS: 1;
  COUNT_TOP: 3;

type
  Part: 0..PARTS-1;
  Depth: 0..DEPTH;
  Slot: 0..DEPTH-1;
  Ident: 0..1;
  Count: 0..COUNT_TOP;
  Backlog: 0..DEPTH+1;

  BeatKind: enum { ZERO_BEAT, WRITE_HEADER, READ_HEADER, STATUS_READ,
                   STATUS_WRITE, DATA_BEAT };

  -- The data field of a write header is the sender's own note of the
  -- data beat to follow. The decoder never reads it.
  Beat: record
    kind: BeatKind;
    inst: Part;
    ident: Ident;
    data: boolean;
  end;

  ReqKind: enum { REQ_WRITE, REQ_READ, REQ_STATUS, REQ_CLEAR };
  Request: record
    kind: ReqKind;
    inst: Part;
    ident: Ident;
    data: boolean;
  end;

  Entry: record
    read: boolean;
    data: boolean;
  end;

  Queue: record
    count: Depth;
    entry: array [Slot] of Entry;
  end;

  PendingRead: record
    valid: boolean;
    status: boolean;
    ident: Ident;
    data: boolean;
    count: Count;
  end;

var
  -- management block, sending side
  send_phase: enum { SEND_RUN, SEND_LEFTOVER, SEND_ZERO };
  offer_valid: boolean;
  offer: Beat;
  data_inst: Part;
  data_clear: boolean;
  send_first: boolean;
  frozen: boolean;

  -- management block, receiving side
  receive_phase: enum { RECEIVE_HEADER, RECEIVE_READ_DATA, RECEIVE_OWN_DATA };

  -- management block, what it expects
  expect_count: Count;
  reads: array [0..1] of PendingRead;
  shadow: array [Part] of boolean;
  backlog: array [Part] of Backlog;
  unreported: array [Part] of boolean;

  -- top decoder
  decode_first: boolean;
  decode_phase: enum { HEADER_DUE, DATA_DUE, HOLDING };
  held: Request;
  credits: array [Part] of Depth;
  discards: Count;
  stall: array [Part] of boolean;

  -- top response path
  response_phase: enum { RESPONSE_IDLE, RESPONSE_AWAIT, RESPONSE_READY };
  response_ident: Ident;
  response_status: boolean;
  response_data: boolean;
  response_count: Count;
  own_wait: boolean;
  own_latch: array [Part] of boolean;
  out_owner: enum { OUT_NONE, OUT_RESPONSE, OUT_OWN };
  out_second: boolean;
  out_stall: array [Part] of boolean;

  -- partitions
  queue: array [Part] of Queue;
  busy: array [Part] of boolean;
  current: array [Part] of Entry;
  item: array [Part] of boolean;
  starved: boolean;

  resets: 0..RESETS;

-- Helpers

procedure CountUp(var count: Count);
begin
  if count < COUNT_TOP then
    count := count + 1;
  end;
end;

procedure ClearTop();
begin
  decode_first := true;
  decode_phase := HEADER_DUE;
  undefine held;
  for p: Part do
    credits[p] := DEPTH;
    stall[p] := false;
    own_latch[p] := false;
    undefine out_stall[p];
  end;
  discards := 0;
  response_phase := RESPONSE_IDLE;
  undefine response_ident;
  undefine response_status;
  undefine response_data;
  undefine response_count;
  own_wait := false;
  out_owner := OUT_NONE;
  undefine out_second;
end;

procedure ClearPartitions();
begin
  for p: Part do
    queue[p].count := 0;
    undefine queue[p].entry;
    busy[p] := false;
    undefine current[p];
  end;
end;

procedure ForgetExpectations();
begin
  expect_count := 0;
  for r: 0..1 do
    reads[r].valid := false;
    undefine reads[r].status;
    undefine reads[r].ident;
    undefine reads[r].data;
    undefine reads[r].count;
  end;
  for p: Part do
    undefine shadow[p];
    backlog[p] := 0;
    unreported[p] := false;
  end;
end;

procedure PushRead(status: boolean; ident: Ident; inst: Part);
var r: 0..1;
begin
  if reads[0].valid then
    if reads[1].valid then
      error "a third read accepted";
    end;
    r := 1;
  else
    r := 0;
  end;
  reads[r].valid := true;
  reads[r].status := status;
  reads[r].ident := ident;
  if status then
    reads[r].count := expect_count;
  elsif !isundefined(shadow[inst]) then
    reads[r].data := shadow[inst];
  end;
end;

procedure PopRead();
begin
  reads[0] := reads[1];
  reads[1].valid := false;
  undefine reads[1].status;
  undefine reads[1].ident;
  undefine reads[1].data;
  undefine reads[1].count;
end;

procedure Enqueue(p: Part; read: boolean; data: boolean);
begin
  if queue[p].count = DEPTH then
    error "request word with the queue full";
  end;
  queue[p].entry[queue[p].count].read := read;
  if !read then
    queue[p].entry[queue[p].count].data := data;
  end;
  queue[p].count := queue[p].count + 1;
end;

procedure Offer(kind: BeatKind);
begin
  undefine offer;
  offer.kind := kind;
  offer_valid := true;
end;

function FreeIdent(): Ident;
begin
  if reads[0].valid then
    return 1 - reads[0].ident;
  end;
  return 0;
end;

function ReadSlotFree(): boolean;
begin
  return response_phase = RESPONSE_IDLE & !own_wait & out_owner != OUT_OWN;
end;

function HeldFor(p: Part): 0..1;
begin
  if decode_phase != HOLDING then
    return 0;
  end;
  if held.kind != REQ_WRITE & held.kind != REQ_READ then
    return 0;
  end;
  if held.inst != p then
    return 0;
  end;
  return 1;
end;

function Quiet(): boolean;
begin
  return forall p: Part do backlog[p] = 0 & queue[p].count = 0 & !busy[p] endforall
         & decode_phase != HOLDING
         & response_phase = RESPONSE_IDLE
         & out_owner = OUT_NONE
         & !reads[0].valid;
end;

startstate "after reset"
begin
  send_phase := SEND_ZERO;
  Offer(ZERO_BEAT);
  undefine data_inst;
  undefine data_clear;
  send_first := true;
  frozen := false;
  receive_phase := RECEIVE_HEADER;
  ForgetExpectations();
  ClearTop();
  ClearPartitions();
  for p: Part do
    item[p] := false;
    shadow[p] := false;
  end;
  starved := false;
  resets := RESETS;
end;

-- Management block sends packets

-- Instance 1 only takes writes of one value, so that it adds few states.
ruleset p: Part; d: boolean do
  rule "send write"
    send_phase = SEND_RUN & !offer_valid & !frozen & (p != 0 -> !d)
  ==>
  begin
    Offer(WRITE_HEADER);
    offer.inst := p;
    offer.data := d;
  end;
end;

ruleset p: Part do
  rule "send read"
    send_phase = SEND_RUN & !offer_valid & !frozen & p = 0
  ==>
  begin
    Offer(READ_HEADER);
    offer.inst := p;
    offer.ident := FreeIdent();
  end;
end;

rule "send status read"
  send_phase = SEND_RUN & !offer_valid & !frozen
==>
begin
  Offer(STATUS_READ);
  offer.ident := FreeIdent();
end;

rule "send status write"
  send_phase = SEND_RUN & !offer_valid & !frozen
==>
begin
  Offer(STATUS_WRITE);
end;

-- Decoder takes a beat on cfg_in

-- A data beat can hold any 64-bit value, so where a header is due it may
-- pass the header check. The ruleset explores both outcomes.
ruleset looks_like_header: boolean do
  rule "decoder takes beat"
    offer_valid & decode_phase != HOLDING
    & (looks_like_header -> offer.kind = DATA_BEAT)
  ==>
  var first: boolean;
      follow: boolean;
      follow_data: boolean;
  begin
    -- track the sender's own view
    first := send_first;
    follow := false;
    send_first := false;
    if offer.kind = ZERO_BEAT & !first then
      CountUp(expect_count);
    end;
    if send_phase = SEND_LEFTOVER then
      send_phase := SEND_ZERO;
    elsif send_phase = SEND_ZERO then
      if offer.kind = ZERO_BEAT then
        send_phase := SEND_RUN;
      end;
    else
      switch offer.kind
      case WRITE_HEADER:
        follow := true;
        follow_data := offer.data;
        data_inst := offer.inst;
        data_clear := false;
      case STATUS_WRITE:
        follow := true;
        follow_data := false;
        undefine data_inst;
        data_clear := true;
      case READ_HEADER:
        PushRead(false, offer.ident, offer.inst);
        backlog[offer.inst] := backlog[offer.inst] + 1;
      case STATUS_READ:
        PushRead(true, offer.ident, 0);
      case DATA_BEAT:
        if data_clear then
          expect_count := 0;
        else
          shadow[data_inst] := offer.data;
          backlog[data_inst] := backlog[data_inst] + 1;
        end;
        undefine data_inst;
        undefine data_clear;
      else
      end;
    end;

    -- decode
    if decode_first then
      decode_first := false;
    elsif decode_phase = HEADER_DUE then
      switch offer.kind
      case ZERO_BEAT:
        CountUp(discards);
      case DATA_BEAT:
        if looks_like_header then
          error "data beat taken as a header";
        end;
        CountUp(discards);
      case WRITE_HEADER:
        undefine held;
        held.kind := REQ_WRITE;
        held.inst := offer.inst;
        decode_phase := DATA_DUE;
      case STATUS_WRITE:
        undefine held;
        held.kind := REQ_CLEAR;
        decode_phase := DATA_DUE;
      case READ_HEADER:
        undefine held;
        held.kind := REQ_READ;
        held.inst := offer.inst;
        held.ident := offer.ident;
        decode_phase := HOLDING;
      case STATUS_READ:
        undefine held;
        held.kind := REQ_STATUS;
        held.ident := offer.ident;
        decode_phase := HOLDING;
      end;
    else
      if offer.kind != DATA_BEAT then
        error "header taken as write data";
      end;
      if held.kind = REQ_CLEAR then
        discards := 0;
        undefine held;
        decode_phase := HEADER_DUE;
      else
        held.data := offer.data;
        decode_phase := HOLDING;
      end;
    end;

    -- offer the next beat at once
    offer_valid := false;
    undefine offer;
    if follow then
      Offer(DATA_BEAT);
      offer.data := follow_data;
    elsif send_phase = SEND_ZERO then
      Offer(ZERO_BEAT);
    end;
  end;
end;

-- Decoder forwards requests

rule "forward write"
  decode_phase = HOLDING & held.kind = REQ_WRITE & credits[held.inst] > 0
==>
begin
  credits[held.inst] := credits[held.inst] - 1;
  Enqueue(held.inst, false, held.data);
  undefine held;
  decode_phase := HEADER_DUE;
end;

rule "forward read"
  decode_phase = HOLDING & held.kind = REQ_READ & credits[held.inst] > 0
  & ReadSlotFree()
==>
begin
  credits[held.inst] := credits[held.inst] - 1;
  Enqueue(held.inst, true, false);
  response_phase := RESPONSE_AWAIT;
  response_ident := held.ident;
  response_status := false;
  undefine held;
  decode_phase := HEADER_DUE;
end;

rule "answer status read"
  decode_phase = HOLDING & held.kind = REQ_STATUS & ReadSlotFree()
==>
begin
  response_phase := RESPONSE_READY;
  response_ident := held.ident;
  response_status := true;
  response_count := discards;
  undefine held;
  decode_phase := HEADER_DUE;
end;

-- Partitions

ruleset p: Part do
  rule "idle slot"
    !(p = 0 & starved) & queue[p].count > 0 & !busy[p]
  ==>
  begin
    current[p] := queue[p].entry[0];
    for s: Slot do
      if s < DEPTH - 1 then
        queue[p].entry[s] := queue[p].entry[s + 1];
      end;
    end;
    undefine queue[p].entry[DEPTH - 1];
    queue[p].count := queue[p].count - 1;
    busy[p] := true;
    if current[p].read then
      current[p].data := item[p];
    else
      item[p] := current[p].data;
    end;
  end;

  rule "retire"
    busy[p]
  ==>
  begin
    if credits[p] = DEPTH then
      error "credit with no request out";
    end;
    credits[p] := credits[p] + 1;
    stall[p] := false;
    if current[p].read then
      if response_phase != RESPONSE_AWAIT then
        error "read data with no read outstanding";
      end;
      response_phase := RESPONSE_READY;
      response_data := current[p].data;
    end;
    if backlog[p] = 0 then
      error "request retired that was never accepted";
    end;
    backlog[p] := backlog[p] - 1;
    busy[p] := false;
    undefine current[p];
  end;

  -- Expire the timer only on a starved instance. With the stated spacing
  -- the gap between credits stays far below 1,024 cycles.
  rule "stall timer expires"
    p = 0 & starved & (queue[p].count > 0 | busy[p]) & !stall[p]
  ==>
  begin
    stall[p] := true;
    own_latch[p] := true;
    own_wait := true;
    unreported[p] := true;
  end;
end;

-- Top drives cfg_out

rule "start own status packet"
  own_wait & out_owner = OUT_NONE
==>
begin
  for p: Part do
    out_stall[p] := stall[p] | own_latch[p];
    own_latch[p] := false;
  end;
  own_wait := false;
  out_owner := OUT_OWN;
  out_second := false;
end;

rule "start response"
  response_phase = RESPONSE_READY & out_owner = OUT_NONE
==>
begin
  out_owner := OUT_RESPONSE;
  out_second := false;
end;

rule "management takes response beat"
  out_owner != OUT_NONE
==>
begin
  if !out_second then
    if receive_phase != RECEIVE_HEADER then
      error "response header where data was due";
    end;
    if out_owner = OUT_OWN then
      receive_phase := RECEIVE_OWN_DATA;
    else
      if !reads[0].valid then
        error "response with no read outstanding";
      end;
      if response_ident != reads[0].ident then
        error "response with the wrong identifier";
      end;
      if response_status != reads[0].status then
        error "response to the wrong target";
      end;
      receive_phase := RECEIVE_READ_DATA;
    end;
    out_second := true;
  else
    if receive_phase = RECEIVE_HEADER then
      error "response data where a header was due";
    end;
    if out_owner = OUT_OWN then
      if receive_phase != RECEIVE_OWN_DATA then
        error "status data in place of read data";
      end;
      for p: Part do
        if out_stall[p] then
          unreported[p] := false;
        end;
        undefine out_stall[p];
      end;
    else
      if receive_phase != RECEIVE_READ_DATA then
        error "read data in place of status data";
      end;
      if response_status then
        if response_count != reads[0].count then
          error "status read returned the wrong discard count";
        end;
      elsif !isundefined(reads[0].data) then
        if response_data != reads[0].data then
          error "read returned the wrong data";
        end;
      end;
      PopRead();
      response_phase := RESPONSE_IDLE;
      undefine response_ident;
      undefine response_status;
      undefine response_data;
      undefine response_count;
    end;
    receive_phase := RECEIVE_HEADER;
    out_owner := OUT_NONE;
    undefine out_second;
  end;
end;

-- Reset, starvation and a silent management block

-- The management block drops a response that the reset cut off.
rule "reset"
  resets > 0 & !frozen
==>
begin
  resets := resets - 1;
  ClearTop();
  ClearPartitions();
  if offer_valid then
    send_phase := SEND_LEFTOVER;
  else
    send_phase := SEND_ZERO;
    Offer(ZERO_BEAT);
  end;
  undefine data_inst;
  undefine data_clear;
  send_first := true;
  receive_phase := RECEIVE_HEADER;
  ForgetExpectations();
end;

rule "instance 0 loses its idle slots"
  !starved
==>
begin
  starved := true;
end;

rule "management stops sending"
  starved & !frozen
==>
begin
  frozen := true;
end;

-- Properties

invariant "credits conserved"
  forall p: Part do
    credits[p] + queue[p].count + (busy[p] ? 1 : 0) = DEPTH
  endforall;

invariant "every accepted request is held once"
  forall p: Part do
    backlog[p] = queue[p].count + (busy[p] ? 1 : 0) + HeldFor(p)
  endforall;

liveness "every request retires"
  resets > 0 | starved | Quiet();

liveness "instance 1 drains while instance 0 starves"
  !frozen | (queue[1].count = 0 & !busy[1]);

liveness "stall is reported on cfg_out"
  !frozen | forall p: Part do !unreported[p] endforall;
