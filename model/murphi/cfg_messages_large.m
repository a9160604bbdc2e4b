-- Configuration message protocol with two-word trie requests

const
  PARTS: 2;
  DEPTH: 2;
  RESETS: 1;
  COUNT_TOP: 3;

  -- Credit rules. Only CREDIT_PER_WORD is the protocol. The other two are the
  -- failing rules of the design review, kept so that make model can show them
  -- failing.
  CREDIT_PER_WORD: 1;
  CREDIT_PER_RETIREMENT: 2;
  CREDIT_PER_REQUEST: 3;
  COUNTING: CREDIT_PER_WORD;

  -- Instance 0 keeps its idle slots unless STARVING is set, in which case it
  -- may lose them for good and progress is not judged.
  STARVING: false;

type
  Part: 0..PARTS-1;
  Depth: 0..DEPTH;
  Slot: 0..DEPTH-1;
  Ident: 0..1;
  Count: 0..COUNT_TOP;
  Backlog: 0..DEPTH+3;
  Held: 0..2;

  BeatKind: enum { ZERO_BEAT, WRITE_HEADER, TRIE_WRITE_HEADER, READ_HEADER,
                   TRIE_READ_HEADER, STATUS_READ, DATA_BEAT };

  -- The data field of a header and the second flag of a data beat are the
  -- sender's own notes. The decoder never reads them.
  Beat: record
    kind: BeatKind;
    inst: Part;
    ident: Ident;
    data: boolean;
    second: boolean;
  end;

  ReqKind: enum { REQ_WRITE, REQ_TRIE_WRITE, REQ_READ, REQ_TRIE_READ,
                  REQ_STATUS };
  Request: record
    kind: ReqKind;
    inst: Part;
    ident: Ident;
    low: boolean;
    high: boolean;
    sent_low: boolean;
  end;

  WordKind: enum { WORD_WRITE, WORD_READ, WORD_LOW, WORD_HIGH, WORD_TRIE_READ };
  Word: record
    kind: WordKind;
    data: boolean;
  end;

  Queue: record
    count: Depth;
    entry: array [Slot] of Word;
  end;

  Current: record
    kind: WordKind;
    data: boolean;
    high: boolean;
    low_sent: boolean;
  end;

  PendingRead: record
    valid: boolean;
    status: boolean;
    trie: boolean;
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
  data_target: enum { TO_ITEM, TO_TRIE };
  send_first: boolean;
  frozen: boolean;

  -- management block, receiving side
  receive_phase: enum { RECEIVE_HEADER, RECEIVE_READ_DATA, RECEIVE_READ_HIGH,
                        RECEIVE_OWN_DATA };

  -- management block, what it expects
  expect_count: Count;
  reads: array [0..1] of PendingRead;
  shadow_item: array [Part] of boolean;
  shadow_trie: array [Part] of boolean;
  backlog: array [Part] of Backlog;
  unreported: array [Part] of boolean;

  -- top decoder
  decode_first: boolean;
  decode_phase: enum { HEADER_DUE, DATA_DUE, HIGH_DUE, HOLDING };
  held: Request;
  credits: array [Part] of Depth;
  discards: Count;
  stall: array [Part] of boolean;

  -- top response path
  response_phase: enum { RESPONSE_IDLE, RESPONSE_AWAIT, RESPONSE_HALF, RESPONSE_READY };
  response_ident: Ident;
  response_status: boolean;
  response_trie: boolean;
  response_data: boolean;
  response_high: boolean;
  response_count: Count;
  own_wait: boolean;
  own_latch: array [Part] of boolean;
  out_owner: enum { OUT_NONE, OUT_RESPONSE, OUT_OWN };
  out_beat: 0..2;
  out_stall: array [Part] of boolean;

  -- partitions
  queue: array [Part] of Queue;
  busy: array [Part] of boolean;
  current: array [Part] of Current;
  assembled: array [Part] of boolean;
  assembly: array [Part] of boolean;
  item: array [Part] of boolean;
  trie_low: array [Part] of boolean;
  trie_high: array [Part] of boolean;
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
  undefine response_trie;
  undefine response_data;
  undefine response_high;
  undefine response_count;
  own_wait := false;
  out_owner := OUT_NONE;
  undefine out_beat;
end;

procedure ClearPartitions();
begin
  for p: Part do
    queue[p].count := 0;
    undefine queue[p].entry;
    busy[p] := false;
    undefine current[p];
    assembled[p] := false;
    undefine assembly[p];
  end;
end;

procedure ForgetExpectations();
begin
  expect_count := 0;
  for r: 0..1 do
    reads[r].valid := false;
    undefine reads[r].status;
    undefine reads[r].trie;
    undefine reads[r].ident;
    undefine reads[r].data;
    undefine reads[r].count;
  end;
  for p: Part do
    undefine shadow_item[p];
    undefine shadow_trie[p];
    backlog[p] := 0;
    unreported[p] := false;
  end;
end;

procedure PushRead(status: boolean; trie: boolean; ident: Ident; inst: Part);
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
  else
    reads[r].trie := trie;
    if trie & !isundefined(shadow_trie[inst]) then
      reads[r].data := shadow_trie[inst];
    elsif !trie & !isundefined(shadow_item[inst]) then
      reads[r].data := shadow_item[inst];
    end;
  end;
end;

procedure PopRead();
begin
  reads[0] := reads[1];
  reads[1].valid := false;
  undefine reads[1].status;
  undefine reads[1].trie;
  undefine reads[1].ident;
  undefine reads[1].data;
  undefine reads[1].count;
end;

procedure Enqueue(p: Part; kind: WordKind; data: boolean);
begin
  if queue[p].count = DEPTH then
    error "request word with the queue full";
  end;
  queue[p].entry[queue[p].count].kind := kind;
  if kind = WORD_WRITE | kind = WORD_LOW | kind = WORD_HIGH then
    queue[p].entry[queue[p].count].data := data;
  end;
  queue[p].count := queue[p].count + 1;
end;

procedure Dequeue(p: Part);
begin
  for s: Slot do
    if s < DEPTH - 1 then
      queue[p].entry[s] := queue[p].entry[s + 1];
    end;
  end;
  undefine queue[p].entry[DEPTH - 1];
  queue[p].count := queue[p].count - 1;
end;

procedure Spend(p: Part);
begin
  credits[p] := credits[p] - 1;
end;

procedure CreditPulse(p: Part);
begin
  if credits[p] = DEPTH then
    error "credit with no request out";
  end;
  credits[p] := credits[p] + 1;
  stall[p] := false;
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

function HeldFor(p: Part): Held;
begin
  if decode_phase != HOLDING then
    return 0;
  end;
  if held.kind = REQ_STATUS then
    return 0;
  end;
  if held.inst != p then
    return 0;
  end;
  if held.kind = REQ_TRIE_WRITE & !held.sent_low then
    return 2;
  end;
  return 1;
end;

function Drained(p: Part): boolean;
begin
  return queue[p].count = 0 & !busy[p] & !assembled[p];
end;

function Quiet(): boolean;
begin
  return forall p: Part do backlog[p] = 0 & Drained(p) endforall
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
  undefine data_target;
  send_first := true;
  frozen := false;
  receive_phase := RECEIVE_HEADER;
  ForgetExpectations();
  ClearTop();
  ClearPartitions();
  for p: Part do
    item[p] := false;
    trie_low[p] := false;
    trie_high[p] := false;
    shadow_item[p] := false;
    shadow_trie[p] := false;
  end;
  starved := false;
  resets := RESETS;
end;

-- Management block sends packets

-- Instance 1 takes only trie writes of one value, and instance 0's writes of
-- one word carry one value, so that they add few states. A trie write carries
-- the same value in both halves, so a word made of the halves of two writes
-- breaks the invariant on whole words.
ruleset p: Part; d: boolean do
  rule "send trie write"
    send_phase = SEND_RUN & !offer_valid & !frozen & (p != 0 -> !d)
  ==>
  begin
    Offer(TRIE_WRITE_HEADER);
    offer.inst := p;
    offer.data := d;
  end;

  rule "send write"
    send_phase = SEND_RUN & !offer_valid & !frozen & p = 0 & !d
  ==>
  begin
    Offer(WRITE_HEADER);
    offer.inst := p;
    offer.data := d;
  end;

  rule "send read"
    send_phase = SEND_RUN & !offer_valid & !frozen & p = 0
  ==>
  begin
    if d then
      Offer(TRIE_READ_HEADER);
    else
      Offer(READ_HEADER);
    end;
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
      follow_second: boolean;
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
      undefine data_inst;
      undefine data_target;
    elsif send_phase = SEND_ZERO then
      if offer.kind = ZERO_BEAT then
        send_phase := SEND_RUN;
      end;
    else
      switch offer.kind
      case WRITE_HEADER, TRIE_WRITE_HEADER:
        follow := true;
        follow_data := offer.data;
        follow_second := false;
        data_inst := offer.inst;
        data_target := offer.kind = TRIE_WRITE_HEADER ? TO_TRIE : TO_ITEM;
      case READ_HEADER, TRIE_READ_HEADER:
        PushRead(false, offer.kind = TRIE_READ_HEADER, offer.ident, offer.inst);
        backlog[offer.inst] := backlog[offer.inst] + 1;
      case STATUS_READ:
        PushRead(true, false, offer.ident, 0);
      case DATA_BEAT:
        if data_target = TO_ITEM then
          shadow_item[data_inst] := offer.data;
          backlog[data_inst] := backlog[data_inst] + 1;
        elsif !offer.second then
          follow := true;
          follow_data := offer.data;
          follow_second := true;
        else
          shadow_trie[data_inst] := offer.data;
          backlog[data_inst] := backlog[data_inst] + 2;
        end;
        if !follow then
          undefine data_inst;
          undefine data_target;
        end;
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
      case WRITE_HEADER, TRIE_WRITE_HEADER:
        undefine held;
        held.kind := offer.kind = TRIE_WRITE_HEADER ? REQ_TRIE_WRITE : REQ_WRITE;
        held.inst := offer.inst;
        decode_phase := DATA_DUE;
      case READ_HEADER, TRIE_READ_HEADER:
        undefine held;
        held.kind := offer.kind = TRIE_READ_HEADER ? REQ_TRIE_READ : REQ_READ;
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
      -- every beat where data is due is data, with no header check
      if offer.kind != DATA_BEAT then
        error "header taken as write data";
      end;
      if decode_phase = HIGH_DUE then
        if !offer.second then
          error "first data beat taken as the high half";
        end;
        held.high := offer.data;
        held.sent_low := false;
        decode_phase := HOLDING;
      elsif offer.second then
        error "second data beat taken as the first";
      elsif held.kind = REQ_TRIE_WRITE then
        held.low := offer.data;
        decode_phase := HIGH_DUE;
      else
        held.low := offer.data;
        decode_phase := HOLDING;
      end;
    end;

    -- offer the next beat at once
    offer_valid := false;
    undefine offer;
    if follow then
      Offer(DATA_BEAT);
      offer.data := follow_data;
      offer.second := follow_second;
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
  Spend(held.inst);
  Enqueue(held.inst, WORD_WRITE, held.low);
  undefine held;
  decode_phase := HEADER_DUE;
end;

rule "forward low half"
  decode_phase = HOLDING & held.kind = REQ_TRIE_WRITE & !held.sent_low
  & credits[held.inst] > 0
==>
begin
  Spend(held.inst);
  Enqueue(held.inst, WORD_LOW, held.low);
  held.sent_low := true;
  undefine held.low;
end;

rule "forward high half"
  decode_phase = HOLDING & held.kind = REQ_TRIE_WRITE & held.sent_low
  & (COUNTING = CREDIT_PER_REQUEST | credits[held.inst] > 0)
==>
begin
  if COUNTING != CREDIT_PER_REQUEST then
    Spend(held.inst);
  end;
  Enqueue(held.inst, WORD_HIGH, held.high);
  undefine held;
  decode_phase := HEADER_DUE;
end;

rule "forward read"
  decode_phase = HOLDING & (held.kind = REQ_READ | held.kind = REQ_TRIE_READ)
  & credits[held.inst] > 0 & ReadSlotFree()
==>
begin
  Spend(held.inst);
  response_trie := held.kind = REQ_TRIE_READ;
  Enqueue(held.inst, response_trie ? WORD_TRIE_READ : WORD_READ, false);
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
  response_trie := false;
  response_count := discards;
  undefine held;
  decode_phase := HEADER_DUE;
end;

-- Partitions

ruleset p: Part do
  -- The low half needs no idle slot, only an empty sequencer.
  rule "low half to assembly register"
    queue[p].count > 0 & queue[p].entry[0].kind = WORD_LOW & !busy[p]
  ==>
  begin
    if assembled[p] then
      error "low half with the assembly register full";
    end;
    assembly[p] := queue[p].entry[0].data;
    assembled[p] := true;
    Dequeue(p);
    if COUNTING = CREDIT_PER_WORD then
      CreditPulse(p);
    end;
  end;

  rule "idle slot"
    !(p = 0 & starved) & queue[p].count > 0 & queue[p].entry[0].kind != WORD_LOW
    & !busy[p]
  ==>
  begin
    undefine current[p];
    current[p].kind := queue[p].entry[0].kind;
    switch current[p].kind
    case WORD_WRITE:
      item[p] := queue[p].entry[0].data;
    case WORD_READ:
      current[p].data := item[p];
    case WORD_HIGH:
      if !assembled[p] then
        error "high half with no low half assembled";
      end;
      trie_low[p] := assembly[p];
      trie_high[p] := queue[p].entry[0].data;
      assembled[p] := false;
      undefine assembly[p];
      if backlog[p] = 0 then
        error "request word applied that was never accepted";
      end;
      backlog[p] := backlog[p] - 1;
    case WORD_TRIE_READ:
      current[p].data := trie_low[p];
      current[p].high := trie_high[p];
      current[p].low_sent := false;
    end;
    if current[p].kind != WORD_HIGH & assembled[p] then
      error "request applied with a low half waiting";
    end;
    Dequeue(p);
    busy[p] := true;
  end;

  rule "retire"
    busy[p] & current[p].kind != WORD_TRIE_READ
  ==>
  begin
    CreditPulse(p);
    if current[p].kind = WORD_READ then
      if response_phase != RESPONSE_AWAIT then
        error "read data with no read outstanding";
      end;
      if response_trie then
        error "one response word for a trie read";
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

  rule "first response word"
    busy[p] & current[p].kind = WORD_TRIE_READ & !current[p].low_sent
  ==>
  begin
    if response_phase != RESPONSE_AWAIT then
      error "read data with no read outstanding";
    end;
    if !response_trie then
      error "two response words for a read of one word";
    end;
    response_data := current[p].data;
    response_phase := RESPONSE_HALF;
    current[p].low_sent := true;
    undefine current[p].data;
  end;

  rule "second response word"
    busy[p] & current[p].kind = WORD_TRIE_READ & current[p].low_sent
  ==>
  begin
    if response_phase != RESPONSE_HALF then
      error "high response word with no low word held";
    end;
    response_high := current[p].high;
    response_phase := RESPONSE_READY;
    CreditPulse(p);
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
    p = 0 & starved & !Drained(p) & !stall[p]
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
  out_beat := 0;
end;

rule "start response"
  response_phase = RESPONSE_READY & out_owner = OUT_NONE
==>
begin
  out_owner := OUT_RESPONSE;
  out_beat := 0;
end;

procedure EndPacket();
begin
  receive_phase := RECEIVE_HEADER;
  out_owner := OUT_NONE;
  undefine out_beat;
end;

procedure EndResponse();
begin
  PopRead();
  response_phase := RESPONSE_IDLE;
  undefine response_ident;
  undefine response_status;
  undefine response_trie;
  undefine response_data;
  undefine response_high;
  undefine response_count;
  EndPacket();
end;

rule "management takes response beat"
  out_owner != OUT_NONE
==>
begin
  if out_beat = 0 then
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
      if !response_status & response_trie != reads[0].trie then
        error "response to the wrong target";
      end;
      receive_phase := RECEIVE_READ_DATA;
    end;
    out_beat := 1;
  elsif receive_phase = RECEIVE_HEADER then
    error "response data where a header was due";
  elsif out_owner = OUT_OWN then
    if receive_phase != RECEIVE_OWN_DATA then
      error "status data in place of read data";
    end;
    for p: Part do
      if out_stall[p] then
        unreported[p] := false;
      end;
      undefine out_stall[p];
    end;
    EndPacket();
  elsif receive_phase = RECEIVE_OWN_DATA then
    error "read data in place of status data";
  elsif response_status then
    if response_count != reads[0].count then
      error "status read returned the wrong discard count";
    end;
    EndResponse();
  else
    if !isundefined(reads[0].data) then
      if (out_beat = 1 ? response_data : response_high) != reads[0].data then
        error "read returned the wrong data";
      end;
    end;
    if out_beat = 2 then
      if receive_phase != RECEIVE_READ_HIGH then
        error "third beat of a response to a read of one word";
      end;
      EndResponse();
    elsif reads[0].trie then
      receive_phase := RECEIVE_READ_HIGH;
      out_beat := 2;
    else
      EndResponse();
    end;
  end;
end;

-- Reset, starvation and a silent management block

-- The management block drops a response that the reset cut off, and a trie
-- write of which it had sent one data beat.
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
  undefine data_target;
  send_first := true;
  receive_phase := RECEIVE_HEADER;
  ForgetExpectations();
end;

rule "instance 0 loses its idle slots"
  STARVING & !starved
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
  COUNTING = CREDIT_PER_WORD ->
  forall p: Part do
    credits[p] + queue[p].count + (busy[p] ? 1 : 0) = DEPTH
  endforall;

invariant "every accepted request word is held once"
  forall p: Part do
    backlog[p] = queue[p].count + (busy[p] ? 1 : 0) + (assembled[p] ? 1 : 0) + HeldFor(p)
  endforall;

invariant "trie words are written whole"
  forall p: Part do
    trie_low[p] = trie_high[p]
  endforall;

liveness "every request retires"
  STARVING | Quiet();

liveness "stall is reported on cfg_out"
  !frozen | forall p: Part do !unreported[p] endforall;
