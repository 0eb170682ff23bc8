-- Link protocol of lex_engine: two ends, frames in flight both ways, scaled down

const
  SEQ_SIZE: 8;
  RING_SIZE: 4;
  WINDOW: 3;
  DEPTH: 2;
  RESTARTS: 2;
  INDEX_SIZE: 16;
  OLDEST_AGE: 2;

  -- Ends that issue sequenced frames, and new frames per session (0 for no limit)
  DATA_SIDES: 1;
  BUDGET: 0;

  -- A cover that the sizes of a run cannot reach is written to hold trivially there

  -- 0: the protocol with the model's rules
  -- 1: ACK names the expected number instead of the one before it (deliberately broken)
  -- 2: training may begin as soon as the end is down, as first specified
  -- 3: an ACK leaves the replay cursor behind the oldest unacknowledged frame
  -- 4: the sender takes the ACK of a start frame
  VARIANT: 0;

type
  side_t: 0..1;
  seq_t: 0..SEQ_SIZE-1;
  slot_t: 0..RING_SIZE-1;
  index_t: 0..INDEX_SIZE-1;
  age_t: 0..OLDEST_AGE;
  state_t: enum { DOWN, TRAINING, UP };
  kind_t: enum { IDLE, DATA, START };

  -- index, age and stale are checking aids that the hardware does not carry
  frame_t: record
    kind: kind_t;
    good: boolean;
    seq: seq_t;
    ack: seq_t;
    nak: boolean;
    seen: boolean;
    index: index_t;
    age: age_t;
    stale: boolean;
  end;

  channel_t: record
    count: 0..DEPTH;
    frame: array [0..DEPTH-1] of frame_t;
  end;

  side_record_t: record
    state: state_t;
    seen: boolean;

    -- sender
    next: seq_t;
    oldest: seq_t;
    cursor: seq_t;
    ring: array [slot_t] of index_t;

    -- receiver
    expected: seq_t;
    dropping: boolean;
    nak_owed: boolean;

    -- checking aids
    issued: index_t;
    delivered: index_t;
    paired: boolean;
    pair_age: age_t;
  end;

var
  side: array [side_t] of side_record_t;
  wire: array [side_t] of channel_t;
  restarts_left: 0..RESTARTS;

-- Sequence arithmetic

function distance(origin: seq_t; target: seq_t): seq_t;
begin
  return (target + SEQ_SIZE - origin) % SEQ_SIZE;
end;

function advance(value: seq_t; count: seq_t): seq_t;
begin
  return (value + count) % SEQ_SIZE;
end;

function older(age: age_t): age_t;
begin
  if age < OLDEST_AGE then
    return age + 1;
  end;
  return age;
end;

-- Channel queue

procedure push(x: side_t; frame: frame_t);
begin
  assert wire[x].count < DEPTH "push onto a full wire";
  wire[x].frame[wire[x].count] := frame;
  wire[x].count := wire[x].count + 1;
end;

procedure pop(x: side_t);
begin
  for i: 0..DEPTH-1 do
    if i + 1 < wire[x].count then
      wire[x].frame[i] := wire[x].frame[i + 1];
    end;
  end;
  wire[x].count := wire[x].count - 1;
  undefine wire[x].frame[wire[x].count];
end;

-- Acknowledgement stamp

procedure stamp(x: side_t; var frame: frame_t);
begin
  if side[x].nak_owed then
    frame.nak := true;
    frame.ack := side[x].expected;
    side[x].nak_owed := false;
  elsif VARIANT = 1 then
    frame.nak := false;
    frame.ack := side[x].expected;
  else
    frame.nak := false;
    frame.ack := advance(side[x].expected, SEQ_SIZE - 1);
  end;
end;

-- Link start

procedure enter_training(x: side_t);
var partner: side_t;
begin
  partner := 1 - x;

  side[x].state := TRAINING;
  side[x].seen := false;
  side[x].next := 0;
  side[x].oldest := 0;
  side[x].cursor := 0;
  undefine side[x].ring;
  side[x].expected := 0;
  side[x].dropping := false;
  side[x].nak_owed := false;

  side[x].issued := 0;
  side[x].delivered := 0;
  side[x].paired := false;
  undefine side[x].pair_age;

  -- Our frames still in flight now belong to an older session of ours
  for i: 0..DEPTH-1 do
    if i < wire[x].count then
      if wire[x].frame[i].kind = DATA then
        wire[x].frame[i].age := older(wire[x].frame[i].age);
      end;
    end;
  end;
  if side[partner].state != DOWN & side[partner].paired then
    side[partner].pair_age := older(side[partner].pair_age);
  end;

  -- Frames coming at us were sent before this session began
  for i: 0..DEPTH-1 do
    if i < wire[partner].count then
      if wire[partner].frame[i].kind = DATA then
        wire[partner].frame[i].stale := true;
      end;
    end;
  end;
end;

procedure go_up(x: side_t);
var partner: side_t;
begin
  partner := 1 - x;
  assert side[x].next = 0 & side[x].oldest = 0 & side[x].cursor = 0 & side[x].expected = 0
    "link up with sequence state not at 0";
  assert !side[x].dropping & !side[x].nak_owed "link up while dropping";
  if side[partner].state = UP then
    assert side[partner].expected = 0 & side[partner].oldest = 0
      "link up while the partner is not at sequence 0";
  end;
  side[x].state := UP;
end;

procedure go_down(x: side_t);
begin
  undefine side[x];
  side[x].state := DOWN;
end;

-- Sender

procedure release(x: side_t; count: seq_t);
var partner: side_t;
var last: index_t;
begin
  partner := 1 - x;
  if count > 0 then
    last := side[x].ring[advance(side[x].oldest, count - 1) % RING_SIZE];
    if side[partner].state != DOWN & side[partner].paired then
      if side[partner].pair_age = 0 then
        assert (side[partner].delivered + INDEX_SIZE - 1 - last) % INDEX_SIZE < SEQ_SIZE
          "frame freed before the partner delivered it";
      end;
    end;
  end;
  for i: 0..WINDOW-1 do
    if i < count then
      undefine side[x].ring[advance(side[x].oldest, i) % RING_SIZE];
    end;
  end;
  side[x].oldest := advance(side[x].oldest, count);
end;

procedure take_ack(x: side_t; frame: frame_t);
var outstanding: seq_t;
var count: seq_t;
var behind: boolean;
begin
  outstanding := distance(side[x].oldest, side[x].next);
  if frame.nak then
    count := distance(side[x].oldest, frame.ack);
    assert count <= outstanding "NAK outside the window";
    cover "NAK during a replay" side[x].cursor != side[x].next;
    release(x, count);
    side[x].cursor := frame.ack;
  else
    count := distance(side[x].oldest, advance(frame.ack, 1));
    assert count <= outstanding "ACK outside the window";
    behind := distance(side[x].oldest, side[x].cursor) < count;
    cover "ACK passes the replay cursor" behind;
    release(x, count);
    if behind & VARIANT != 3 then
      side[x].cursor := side[x].oldest;
    end;
  end;
end;

-- Receiver

function acceptable(x: side_t; frame: frame_t): boolean;
begin
  return frame.good & frame.kind = DATA
    & (side[x].state = UP | (side[x].state = TRAINING & side[x].seen))
    & frame.seq = side[x].expected;
end;

procedure accept(x: side_t; frame: frame_t);
begin
  assert !frame.stale "frame from before the session delivered";
  if side[x].paired then
    assert frame.age = side[x].pair_age "frame from another session delivered";
  else
    side[x].paired := true;
    side[x].pair_age := frame.age;
  end;
  assert frame.index = side[x].delivered "frame delivered out of order";

  side[x].delivered := (side[x].delivered + 1) % INDEX_SIZE;
  side[x].expected := advance(side[x].expected, 1);
  side[x].dropping := false;
end;

procedure receive_up(x: side_t; frame: frame_t; refuse: boolean);
var gap: seq_t;
begin
  if !frame.good then
    cover "CRC error while dropping" (BUDGET = 1) | side[x].dropping;
    side[x].nak_owed := true;
    side[x].dropping := true;
    return;
  end;

  -- The fixed ACK of a start frame is outside the window of an end that is still up
  if frame.kind != START | VARIANT = 4 then
    take_ack(x, frame);
  end;

  switch frame.kind
  case START:
    if !frame.seen then
      enter_training(x);
    end;
  case IDLE:
  case DATA:
    gap := distance(side[x].expected, frame.seq);
    if gap = 0 then
      if refuse then
        side[x].nak_owed := true;
        side[x].dropping := true;
      else
        accept(x, frame);
      end;
    elsif gap < SEQ_SIZE / 2 then
      assert gap < WINDOW "frame ahead of the window";
      if !side[x].dropping then
        side[x].nak_owed := true;
        side[x].dropping := true;
      end;
    else
      assert SEQ_SIZE - gap <= WINDOW "duplicate behind the window";
    end;
  end;
end;

-- Initial state: both ends down, wires empty

startstate "both down"
begin
  for x: side_t do
    go_down(x);
    undefine wire[x];
    wire[x].count := 0;
  end;
  restarts_left := RESTARTS;
end;

ruleset x: side_t do

  -- Run control

  rule "begin training"
    side[x].state = DOWN
    & (VARIANT = 2 | (wire[0].count = 0 & wire[1].count = 0))
  ==>
  begin
    cover "training after a restart while the partner is up"
      RESTARTS = 0 | side[1 - x].state = UP;
    enter_training(x);
  end;

  rule "restart"
    side[x].state != DOWN & restarts_left > 0
  ==>
  begin
    restarts_left := restarts_left - 1;
    go_down(x);
  end;

  -- Transmit

  rule "send start frame"
    side[x].state = TRAINING & wire[x].count < DEPTH
  ==>
  var frame: frame_t;
  begin
    undefine frame;
    frame.kind := START;
    frame.good := true;
    frame.seen := side[x].seen;
    frame.ack := SEQ_SIZE - 1;
    frame.nak := false;
    push(x, frame);
  end;

  rule "send replay"
    side[x].state = UP & side[x].cursor != side[x].next & wire[x].count < DEPTH
  ==>
  var frame: frame_t;
  var slot: slot_t;
  begin
    slot := side[x].cursor % RING_SIZE;
    assert !isundefined(side[x].ring[slot]) "replay of a free ring slot";
    assert side[x].ring[slot] % SEQ_SIZE = side[x].cursor "replay of a reused ring slot";
    undefine frame;
    frame.kind := DATA;
    frame.good := true;
    frame.seq := side[x].cursor;
    frame.index := side[x].ring[slot];
    frame.age := 0;
    frame.stale := false;
    stamp(x, frame);
    push(x, frame);
    side[x].cursor := advance(side[x].cursor, 1);
  end;

  -- fault 0 sends the frame, 1 corrupts it, 2 drops it for an idle frame
  ruleset fault: 0..2 do
    rule "send new frame"
      x < DATA_SIDES & side[x].state = UP & side[x].cursor = side[x].next
      & distance(side[x].oldest, side[x].next) < WINDOW & wire[x].count < DEPTH
      & (BUDGET = 0 | side[x].issued < BUDGET)
    ==>
    var frame: frame_t;
    var slot: slot_t;
    begin
      slot := side[x].next % RING_SIZE;
      assert isundefined(side[x].ring[slot]) "ring slot reused while unacknowledged";
      side[x].ring[slot] := side[x].issued;

      undefine frame;
      if fault = 2 then
        frame.kind := IDLE;
        frame.good := true;
      else
        frame.kind := DATA;
        frame.good := fault = 0;
        frame.seq := side[x].next;
        frame.index := side[x].issued;
        frame.age := 0;
        frame.stale := false;
      end;
      stamp(x, frame);
      push(x, frame);

      cover "sequence number wraps"
        (BUDGET != 0 & BUDGET < SEQ_SIZE) | side[x].next = SEQ_SIZE - 1;
      cover "window full"
        (BUDGET != 0 & BUDGET < WINDOW) | distance(side[x].oldest, side[x].next) = WINDOW - 1;
      side[x].next := advance(side[x].next, 1);
      side[x].cursor := side[x].next;
      side[x].issued := (side[x].issued + 1) % INDEX_SIZE;
    end;
  end;

  rule "send idle frame"
    side[x].state = UP & side[x].cursor = side[x].next & wire[x].count < DEPTH
  ==>
  var frame: frame_t;
  begin
    undefine frame;
    frame.kind := IDLE;
    frame.good := true;
    stamp(x, frame);
    push(x, frame);
  end;

  rule "replay timer expires"
    side[x].state = UP & side[x].oldest != side[x].next
  ==>
  begin
    side[x].cursor := side[x].oldest;
  end;

  -- Receive: refuse stands for a forced NAK or a full completion queue

  ruleset refuse: boolean do
    rule "receive frame"
      wire[1 - x].count > 0
      & (!refuse | acceptable(x, wire[1 - x].frame[0]))
    ==>
    var frame: frame_t;
    begin
      frame := wire[1 - x].frame[0];
      pop(1 - x);
      cover "up end sent back into training"
        RESTARTS = 0 | (side[x].state = UP & frame.kind = START & frame.good & !frame.seen);

      switch side[x].state
      case DOWN:
      case TRAINING:
        if frame.good then
          if frame.kind = START then
            if frame.seen then
              go_up(x);
            else
              side[x].seen := true;
            end;
          elsif side[x].seen then
            go_up(x);
            receive_up(x, frame, refuse);
          end;
        end;
      case UP:
        receive_up(x, frame, refuse);
      end;
    end;
  end;

end;

-- Sender bookkeeping

invariant "window within the ring"
  forall x: side_t do
    side[x].state = UP ->
      (distance(side[x].oldest, side[x].next) <= WINDOW
       & distance(side[x].oldest, side[x].cursor) <= distance(side[x].oldest, side[x].next))
  end;

invariant "ring holds exactly the unacknowledged frames"
  forall x: side_t do
    side[x].state = UP ->
      forall s: slot_t do
        isundefined(side[x].ring[s])
          = (distance(side[x].oldest, s) % RING_SIZE >= distance(side[x].oldest, side[x].next))
      end
  end;

liveness "both ends up and delivering"
  forall x: side_t do
    side[x].state = UP & (1 - x >= DATA_SIDES | side[x].paired)
  end;
