-- Receive and replay pipeline of lex_engine, cycle by cycle, link up

const
  SEQ_SIZE: 8;
  RING_SIZE: 4;
  WINDOW: 3;
  TAGS: 2;
  GENS: 2;

  -- Cycles counted from beat 0 at the RX pins
  DECIDE_CYCLE: 4;
  VERDICT_CYCLE: 6;
  VERDICT_BUDGET: 8;
  NAK_TABLE_CYCLE: 7;

  -- Cycles from beat 1 at the RX pins to the NAK's beat 0 at the TX pins
  NAK_BUDGET: 12;
  OWED_MAX: 5;

  -- 0: the pipeline as specified
  -- 1: no NAK for a CRC error while dropping (deliberately broken)
  -- 2: the open bit is cleared one cycle after the tag stage
  -- 3: the tag stage closes a tag on a good completion that the receiver did not accept
  -- 4: the open bit is cleared two cycles after the tag stage
  -- 5: an ACK leaves the replay cursor behind the oldest unacknowledged frame
  VARIANT: 0;

type
  seq_t: 0..SEQ_SIZE-1;
  slot_t: 0..RING_SIZE-1;
  tag_t: 0..TAGS-1;
  alloc_t: 0..TAGS;
  gen_t: 0..GENS-1;
  count_t: 0..WINDOW;
  event_t: 0..31;
  wait_t: 0..NAK_BUDGET;
  outcome_t: enum { CRC_ERROR, IDLE_FRAME, AT_EXPECTED, REFUSED, AHEAD, BEHIND };
  tx_kind_t: enum { TX_IDLE, TX_NEW, TX_REPLAY };

  -- A frame in cycle 5, after its decision
  decision_t: record
    valid: boolean;
    good: boolean;
    completion: boolean;
    accepted: boolean;
    nak: boolean;
    closes: boolean;
  end;

  tx_frame_t: record
    kind: tx_kind_t;
    seq: seq_t;
  end;

var
  -- Receive pipeline: busy[a] holds a frame whose beat 0 was at the pins a cycles ago
  busy: array [1..DECIDE_CYCLE] of boolean;
  tag_stage: decision_t;
  verdict_due: boolean;
  dropping: boolean;

  -- Tag flops, and the allocation each tag stands for
  open: array [tag_t] of boolean;
  gen: array [tag_t] of gen_t;
  clear_due: array [1..2] of alloc_t;
  live: array [tag_t] of boolean;
  just_closed: alloc_t;

  -- Transmit side
  beat0_edge: boolean;
  selected: tx_frame_t;
  ack_nak: boolean;
  ack_lag: 0..2;
  nak_cycle: 0..15;

  -- Ring pointers and contents
  write: seq_t;
  send: seq_t;
  oldest: seq_t;
  on_wire: seq_t;
  ring: array [slot_t] of seq_t;

  -- NAKs owed by the rules, oldest first, as cycles since beat 1 of their frame
  owed_count: 0..OWED_MAX;
  owed: array [0..OWED_MAX-1] of wait_t;

-- Sequence arithmetic

function distance(origin: seq_t; target: seq_t): seq_t;
begin
  return (target + SEQ_SIZE - origin) % SEQ_SIZE;
end;

function advance(value: seq_t; count: seq_t): seq_t;
begin
  return (value + count) % SEQ_SIZE;
end;

-- Receiver rules

function nak_required(result: outcome_t; was_dropping: boolean): boolean;
begin
  return result = CRC_ERROR | result = REFUSED | (result = AHEAD & !was_dropping);
end;

function nak_decided(result: outcome_t; was_dropping: boolean): boolean;
begin
  if VARIANT = 1 & result = CRC_ERROR then
    return !was_dropping;
  end;
  return nak_required(result, was_dropping);
end;

procedure owe_nak();
begin
  assert owed_count < OWED_MAX "more NAKs owed than the model holds";
  owed[owed_count] := DECIDE_CYCLE - 1;
  owed_count := owed_count + 1;
end;

procedure pay_nak();
begin
  assert owed_count > 0 "NAK sent without a cause";
  assert owed[0] + 1 <= NAK_BUDGET "NAK later than 12 cycles after beat 1";
  for i: 0..OWED_MAX-2 do
    if i + 1 < owed_count then
      owed[i] := owed[i + 1];
    end;
  end;
  owed_count := owed_count - 1;
  undefine owed[owed_count];
end;

-- Initial state: link just up, everything at 0

startstate "link up"
begin
  for a: 1..DECIDE_CYCLE do
    busy[a] := false;
  end;
  undefine tag_stage;
  tag_stage.valid := false;
  verdict_due := false;
  dropping := false;

  for t: tag_t do
    open[t] := false;
    gen[t] := 0;
    live[t] := false;
  end;
  clear_due[1] := TAGS;
  clear_due[2] := TAGS;
  just_closed := TAGS;

  beat0_edge := false;
  undefine selected;
  selected.kind := TX_IDLE;
  ack_nak := false;
  ack_lag := 0;
  undefine nak_cycle;

  write := 0;
  send := 0;
  oldest := 0;
  on_wire := 0;
  undefine ring;

  owed_count := 0;
  undefine owed;
end;

-- Inputs of a cycle. The receive side has one event, read by the stage that
-- holds a frame: the outcome of the frame in cycle 4, or for the frame in cycle 5
-- its tag, whether its generation is the current one, and the partner's ACK or NAK
-- (frames to free, NAK flag). Events that a state does not read are held at 0, so
-- that each next state is reached once. The transmit side offers a request on a
-- free tag (alloc < TAGS) and the replay timer may expire.

function event_valid(event: event_t): boolean;
begin
  if busy[DECIDE_CYCLE] then
    return event < 6;
  elsif tag_stage.valid & tag_stage.good & tag_stage.completion then
    return (event / 2) % 4 <= distance(oldest, on_wire);
  elsif tag_stage.valid & tag_stage.good then
    return event < 8 & (event / 2) % 4 <= distance(oldest, on_wire);
  end;
  return event = 0;
end;

ruleset new_frame: boolean; event: event_t; alloc: alloc_t; timer: boolean do
  rule "clock edge"
    (!new_frame | !busy[1])
    & event_valid(event)
    & (alloc = TAGS
       | (beat0_edge & send = write & !open[alloc]
          & distance(oldest, write) < WINDOW))
    & (!timer | oldest != write)
  ==>
  var outcome: outcome_t;
  var tag: tag_t;
  var fresh: boolean;
  var partner_count: count_t;
  var partner_nak: boolean;
  var next_stage: decision_t;
  var frame_gen: gen_t;
  var design_ok: boolean;
  var rule_ok: boolean;
  var next_send: seq_t;
  var next_oldest: seq_t;
  var loaded_nak: boolean;
  var slot: slot_t;
  begin
    undefine outcome;
    if busy[DECIDE_CYCLE] then
      switch event
      case 0: outcome := CRC_ERROR;
      case 1: outcome := IDLE_FRAME;
      case 2: outcome := AT_EXPECTED;
      case 3: outcome := REFUSED;
      case 4: outcome := AHEAD;
      else outcome := BEHIND;
      end;
    end;
    tag := (event / 16) % 2;
    fresh := (event / 8) % 2 = 1;
    partner_count := (event / 2) % 4;
    partner_nak := event % 2 = 1;

    -- Cycle 4: CRC compare, sequence check, accept or NAK
    undefine next_stage;
    next_stage.valid := busy[DECIDE_CYCLE];
    if busy[DECIDE_CYCLE] then
      next_stage.good := outcome != CRC_ERROR;
      next_stage.completion := outcome != CRC_ERROR & outcome != IDLE_FRAME;
      next_stage.accepted := outcome = AT_EXPECTED;
      next_stage.nak := nak_decided(outcome, dropping);
      next_stage.closes := false;
      if nak_required(outcome, dropping) then
        owe_nak();
        cover "two NAKs owed at once" owed_count = 2;
      end;
    end;

    -- Cycle 5: tag stage on the accept signal
    if tag_stage.valid & tag_stage.good & tag_stage.completion then
      frame_gen := fresh ? gen[tag] : (gen[tag] + 1) % GENS;
      rule_ok := tag_stage.accepted & live[tag] & fresh;
      if VARIANT = 3 then
        design_ok := open[tag] & gen[tag] = frame_gen;
      else
        design_ok := tag_stage.accepted & open[tag] & gen[tag] = frame_gen;
      end;
      assert !design_ok | tag_stage.accepted "tag closed by a frame that was not accepted";
      assert design_ok = rule_ok "tag verdict differs from the rule (duplicate not caught)";
      tag_stage.closes := design_ok;
      cover "stale generation on a reallocated tag"
        tag_stage.accepted & !fresh & live[tag] & !design_ok;
      if rule_ok then
        live[tag] := false;
      end;
    end;

    -- Cycle 6: verdict registered, visible in the next cycle
    if verdict_due then
      assert VERDICT_CYCLE + 1 <= VERDICT_BUDGET "tag verdict later than 8 cycles";
    end;

    -- Transmit output register: beat 0 takes the ACK or NAK
    loaded_nak := false;
    if beat0_edge then
      assert ack_lag <= 1 "acknowledgement misses a frame accepted two cycles before";
      if ack_nak then
        assert nak_cycle <= NAK_TABLE_CYCLE "NAK not in the TX output register by cycle 7";
        cover "NAK waits a cycle for a beat 0 slot" nak_cycle = NAK_TABLE_CYCLE;
        cover "NAK sent after a later frame was accepted" ack_lag > 0;
        pay_nak();
        loaded_nak := true;
      end;
      if selected.kind = TX_NEW then
        on_wire := advance(selected.seq, 1);
      end;
    end;

    -- Select stage for the next beat 0: replay first, then a new request, else idle
    next_send := send;
    if beat0_edge then
      undefine selected;
      if send != write then
        slot := send % RING_SIZE;
        assert !isundefined(ring[slot]) & ring[slot] = send "replay read of a slot not holding its frame";
        selected.kind := TX_REPLAY;
        selected.seq := send;
        next_send := advance(send, 1);
      elsif alloc != TAGS then
        slot := write % RING_SIZE;
        assert isundefined(ring[slot]) "ring write over an unacknowledged frame";
        ring[slot] := write;
        selected.kind := TX_NEW;
        selected.seq := write;
        assert live[alloc] = false "tag allocated while its allocation is open";
        cover "tag allocated in the cycle after it closed" alloc = just_closed;
        open[alloc] := true;
        gen[alloc] := (gen[alloc] + 1) % GENS;
        live[alloc] := true;
        write := advance(write, 1);
        next_send := write;
      else
        selected.kind := TX_IDLE;
      end;
    end;

    -- Cycle 5: the partner's ACK or NAK reaches the ring pointers
    next_oldest := oldest;
    if tag_stage.valid & tag_stage.good then
      for i: 0..WINDOW-1 do
        if i < partner_count then
          undefine ring[advance(oldest, i) % RING_SIZE];
        end;
      end;
      next_oldest := advance(oldest, partner_count);
    end;
    cover "new frame committed as a NAK rewinds the sender"
      beat0_edge & selected.kind = TX_NEW & tag_stage.valid & tag_stage.good & partner_nak;
    cover "ACK frees a frame during a replay"
      tag_stage.valid & tag_stage.good & !partner_nak & partner_count > 0 & send != write;
    if tag_stage.valid & tag_stage.good & partner_nak then
      next_send := next_oldest;
    elsif timer then
      next_send := next_oldest;
    elsif distance(oldest, next_send) < partner_count & VARIANT != 5 then
      next_send := next_oldest;
    end;
    oldest := next_oldest;
    send := next_send;

    -- Cycle 5: the NAK enters the TX ack register
    -- ack_lag counts the frames accepted since the register took its number
    if tag_stage.valid & tag_stage.nak then
      assert !ack_nak | loaded_nak "NAK overwritten before it was sent";
      ack_nak := true;
      ack_lag := 0;
      nak_cycle := 6;
    elsif ack_nak & !loaded_nak then
      assert nak_cycle < 7 "NAK waited more than one cycle for a beat 0 slot";
      nak_cycle := nak_cycle + 1;
    else
      ack_nak := false;
      ack_lag := 0;
      undefine nak_cycle;
    end;
    if busy[DECIDE_CYCLE] & outcome = AT_EXPECTED then
      ack_lag := ack_lag + 1;
    end;

    -- Tag flops
    just_closed := TAGS;
    if tag_stage.valid & tag_stage.closes then
      just_closed := tag;
    end;
    if clear_due[1] != TAGS then
      open[clear_due[1]] := false;
    end;
    clear_due[1] := clear_due[2];
    clear_due[2] := TAGS;
    if tag_stage.valid & tag_stage.closes then
      if VARIANT = 2 then
        clear_due[1] := tag;
      elsif VARIANT = 4 then
        clear_due[2] := tag;
      else
        open[tag] := false;
      end;
    end;

    -- Receiver state from the cycle 4 decision
    if busy[DECIDE_CYCLE] then
      if outcome = AT_EXPECTED then
        dropping := false;
      elsif nak_required(outcome, dropping) | outcome = AHEAD then
        dropping := true;
      end;
    end;

    -- Owed NAKs age by a cycle and must still be able to make the budget
    for i: 0..OWED_MAX-1 do
      if i < owed_count then
        owed[i] := owed[i] + 1;
        assert owed[i] <= NAK_BUDGET - 1 "NAK later than 12 cycles after beat 1";
      end;
    end;

    -- Pipeline advance
    verdict_due := tag_stage.valid & tag_stage.completion;
    tag_stage := next_stage;
    for a: 0..DECIDE_CYCLE-2 do
      busy[DECIDE_CYCLE - a] := busy[DECIDE_CYCLE - a - 1];
    end;
    busy[1] := new_frame;

    beat0_edge := !beat0_edge;
  end;
end;

invariant "pointers in order"
  distance(oldest, send) <= distance(oldest, write)
  & distance(oldest, write) <= WINDOW
  & distance(oldest, on_wire) <= distance(oldest, write);

invariant "open bits follow the allocations"
  VARIANT != 0 | forall t: tag_t do open[t] = live[t] end;

liveness "everything acknowledged and every tag closed"
  oldest = write & owed_count = 0 & !live[0] & !live[1];
