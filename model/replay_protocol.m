const
  SEQ_LAST: 7;
  WINDOW: 3;
  DATA_VALUES: 4;
  FORWARD_DEPTH: 2;
  REVERSE_DEPTH: 2;

  -- decided rules, each switched off by a counterexample run in model.mk
  PREDECESSOR_SKIPS_ZERO: true;
  SELECTIVE_NEEDS_OUTSTANDING: true;
  RING_DISTANCE: true;
  REPLAY_SKIPS_RELEASED: true;

type
  seq_t: 1..SEQ_LAST;
  ack_seq_t: 0..SEQ_LAST;
  distance_t: 0..SEQ_LAST;
  slot_t: 0..WINDOW-1;
  count_t: 0..WINDOW;
  data_t: 0..DATA_VALUES-1;
  flit_kind_t: enum { PAYLOAD, IDLE };
  ack_kind_t: enum { NONE, ACK, NAK, SELECTIVE_NAK };
  pending_t: enum { NO_REPLAY, FULL_REPLAY, SELECTIVE_REPLAY };

  flit_t: record
    kind: flit_kind_t;
    seq: seq_t;
    data: data_t;
  end;

  ack_t: record
    kind: ack_kind_t;
    seq: ack_seq_t;
  end;

  entry_t: record
    valid: boolean;
    seq: seq_t;
    data: data_t;
  end;

var
  -- transmitter
  oldest: seq_t;
  oldest_slot: slot_t;
  count: count_t;
  script_data: data_t;
  store: array [slot_t] of entry_t;
  pending: pending_t;
  selective_seq: seq_t;
  replaying: boolean;
  replay_seq: seq_t;
  replay_slot: slot_t;
  replay_end: seq_t;

  -- channels
  forward: array [0..FORWARD_DEPTH-1] of flit_t;
  forward_length: 0..FORWARD_DEPTH;
  reverse: array [0..REVERSE_DEPTH-1] of ack_t;
  reverse_length: 0..REVERSE_DEPTH;

  -- partner receiver
  selective_mode: boolean;
  expected: seq_t;
  expected_data: data_t;
  nak_sent: boolean;
  ack_out: ack_t;

function successor(s: seq_t): seq_t;
begin
  if s = SEQ_LAST then return 1; else return s + 1; end;
end;

function predecessor(s: seq_t): ack_seq_t;
begin
  if s = 1 then
    if PREDECESSOR_SKIPS_ZERO then return SEQ_LAST; else return 0; end;
  end;
  return s - 1;
end;

-- The hardware subtracts 10-bit numbers, so without the 0 skip the
-- distance across the wrap is one too large.
function distance(first: seq_t; last: ack_seq_t): distance_t;
begin
  if RING_DISTANCE then
    return (last + SEQ_LAST - first) % SEQ_LAST;
  else
    return (last + SEQ_LAST + 1 - first) % (SEQ_LAST + 1);
  end;
end;

function ring_distance(first: seq_t; last: seq_t): distance_t;
begin
  return (last + SEQ_LAST - first) % SEQ_LAST;
end;

function advance(s: seq_t; steps: distance_t): seq_t;
begin
  return ((s - 1 + steps) % SEQ_LAST) + 1;
end;

function newest(): ack_seq_t;
begin
  return advance(oldest, (count + SEQ_LAST - 1) % SEQ_LAST);
end;

-- S lies in [oldest-1, newest]
function in_window(s: ack_seq_t): boolean;
begin
  if s = 0 then return false; end;
  return distance(advance(oldest, SEQ_LAST - 1), s) <= count;
end;

function outstanding(s: seq_t): boolean;
begin
  return ring_distance(oldest, s) < count;
end;

function slot_of(s: seq_t): slot_t;
begin
  return (oldest_slot + ring_distance(oldest, s)) % WINDOW;
end;

procedure send_forward(f: flit_t);
begin
  assert forward_length < FORWARD_DEPTH "forward channel overflow";
  forward[forward_length] := f;
  forward_length := forward_length + 1;
end;

procedure send_stored(s: seq_t; slot: slot_t);
var f: flit_t;
begin
  assert store[slot].valid "replay reads a released slot";
  assert store[slot].seq = s "replay reads a slot holding another flit";
  f.kind := PAYLOAD;
  f.seq := s;
  f.data := store[slot].data;
  send_forward(f);
end;

-- release up to and including s
procedure release(s: ack_seq_t);
var steps: distance_t;
var replay_offset: distance_t;
begin
  steps := distance(advance(oldest, SEQ_LAST - 1), s);
  assert steps <= count "release beyond newest";
  replay_offset := 0;
  if replaying then
    replay_offset := ring_distance(oldest, replay_seq);
  end;
  for i: 1..WINDOW do
    if i <= steps then
      assert store[oldest_slot].valid "released slot was not outstanding";
      store[oldest_slot].valid := false;
      undefine store[oldest_slot].seq;
      undefine store[oldest_slot].data;
      oldest := successor(oldest);
      oldest_slot := (oldest_slot + 1) % WINDOW;
      count := count - 1;
    end;
  end;
  if replaying & steps > 0 & replay_offset < steps then
    if count = 0 then
      replaying := false;
      undefine replay_seq;
      undefine replay_slot;
      undefine replay_end;
    elsif REPLAY_SKIPS_RELEASED then
      replay_seq := oldest;
      replay_slot := oldest_slot;
    end;
  end;
end;

procedure cancel_replay();
begin
  replaying := false;
  undefine replay_seq;
  undefine replay_slot;
  undefine replay_end;
end;

procedure clear_pending();
begin
  pending := NO_REPLAY;
  undefine selective_seq;
end;

procedure receive_ack(a: ack_t);
var released_to: ack_seq_t;
begin
  if a.kind = SELECTIVE_NAK then
    if a.seq = 0 then error "selective nak of sequence 0"; end;
    released_to := predecessor(a.seq);
  else
    released_to := a.seq;
  end;
  if !in_window(released_to) then
    error "ack or nak outside [oldest-1, newest]";
  end;
  release(released_to);
  switch a.kind
  case ACK:
  case NAK:
    cancel_replay();
    if count > 0 then
      pending := FULL_REPLAY;
      undefine selective_seq;
    else
      clear_pending();
    end;
  case SELECTIVE_NAK:
    if outstanding(a.seq) | !SELECTIVE_NEEDS_OUTSTANDING then
      cancel_replay();
      pending := SELECTIVE_REPLAY;
      selective_seq := a.seq;
    end;
  else
    error "ack field NONE sent on the reverse channel";
  end;
end;

procedure set_ack_out(kind: ack_kind_t; s: ack_seq_t);
begin
  ack_out.kind := kind;
  ack_out.seq := s;
end;

procedure receive_flit(f: flit_t; corrupted: boolean);
var offset: distance_t;
var in_order: boolean;
var behind: boolean;
var ahead: boolean;
begin
  in_order := false;
  behind := false;
  ahead := false;
  if !corrupted & f.kind = PAYLOAD then
    offset := ring_distance(expected, f.seq);
    if offset = 0 then
      in_order := true;
    elsif offset >= SEQ_LAST - WINDOW then
      behind := true;
    elsif offset < WINDOW then
      ahead := true;
    else
      error "payload sequence outside the receive window";
    end;
  end;

  if in_order then
    assert f.data = expected_data "payload carries another flit's data";
    expected := successor(expected);
    expected_data := (expected_data + 1) % DATA_VALUES;
    nak_sent := false;
    set_ack_out(ACK, f.seq);
  elsif behind then
    if ack_out.kind != NAK & ack_out.kind != SELECTIVE_NAK then
      set_ack_out(ACK, predecessor(expected));
    end;
  elsif ahead | corrupted then
    if !nak_sent then
      nak_sent := true;
      if selective_mode then
        set_ack_out(SELECTIVE_NAK, expected);
      else
        set_ack_out(NAK, predecessor(expected));
      end;
    elsif ack_out.kind != NAK & ack_out.kind != SELECTIVE_NAK then
      set_ack_out(ACK, predecessor(expected));
    end;
  end;
end;

ruleset mode: boolean do startstate "reset"
begin
  selective_mode := mode;
  oldest := 1;
  oldest_slot := 0;
  count := 0;
  script_data := 0;
  for i: slot_t do
    store[i].valid := false;
    undefine store[i].seq;
    undefine store[i].data;
  end;
  clear_pending();
  cancel_replay();
  undefine forward;
  forward_length := 0;
  undefine reverse;
  reverse_length := 0;
  expected := 1;
  expected_data := 0;
  nak_sent := false;
  ack_out.kind := NONE;
  undefine ack_out.seq;
end; end;

-- flit boundary at the transmitter

rule "start full replay"
  pending = FULL_REPLAY
==>
begin
  clear_pending();
  if count > 0 then
    replaying := true;
    replay_seq := oldest;
    replay_slot := oldest_slot;
    replay_end := newest();
  end;
end;

rule "send replayed flit"
  replaying & pending = NO_REPLAY & forward_length < FORWARD_DEPTH
==>
begin
  send_stored(replay_seq, replay_slot);
  if replay_seq = replay_end then
    cancel_replay();
  else
    replay_seq := successor(replay_seq);
    replay_slot := (replay_slot + 1) % WINDOW;
  end;
end;

rule "send selective replay"
  pending = SELECTIVE_REPLAY & !replaying & forward_length < FORWARD_DEPTH
==>
var s: seq_t;
begin
  s := selective_seq;
  clear_pending();
  if outstanding(s) | !SELECTIVE_NEEDS_OUTSTANDING then
    send_stored(s, slot_of(s));
  end;
end;

rule "send scripted flit"
  pending = NO_REPLAY & !replaying & count < WINDOW
  & forward_length < FORWARD_DEPTH
==>
var slot: slot_t;
var f: flit_t;
begin
  slot := (oldest_slot + count) % WINDOW;
  assert !store[slot].valid "scripted flit overwrites an outstanding slot";
  f.kind := PAYLOAD;
  f.seq := advance(oldest, count);
  f.data := script_data;
  store[slot].valid := true;
  store[slot].seq := f.seq;
  store[slot].data := f.data;
  count := count + 1;
  script_data := (script_data + 1) % DATA_VALUES;
  send_forward(f);
end;

rule "send idle flit"
  pending = NO_REPLAY & !replaying & forward_length < FORWARD_DEPTH
==>
var f: flit_t;
begin
  f.kind := IDLE;
  undefine f.seq;
  undefine f.data;
  send_forward(f);
end;

rule "replay timer expires"
  count > 0
==>
begin
  cancel_replay();
  pending := FULL_REPLAY;
  undefine selective_seq;
end;

-- forward channel and partner receiver

ruleset corrupted: boolean do
  rule "partner receives flit"
    forward_length > 0
  ==>
  var f: flit_t;
  begin
    f := forward[0];
    for i: 0..FORWARD_DEPTH-2 do
      forward[i] := forward[i + 1];
    end;
    undefine forward[FORWARD_DEPTH - 1];
    forward_length := forward_length - 1;
    receive_flit(f, corrupted);
  end;
end;

rule "forward flit lost"
  forward_length > 0
==>
begin
  for i: 0..FORWARD_DEPTH-2 do
    forward[i] := forward[i + 1];
  end;
  undefine forward[FORWARD_DEPTH - 1];
  forward_length := forward_length - 1;
end;

-- reverse channel

rule "partner sends ack field"
  ack_out.kind != NONE & reverse_length < REVERSE_DEPTH
==>
begin
  reverse[reverse_length] := ack_out;
  reverse_length := reverse_length + 1;
  ack_out.kind := NONE;
  undefine ack_out.seq;
end;

rule "transmitter receives ack field"
  reverse_length > 0
==>
var a: ack_t;
begin
  a := reverse[0];
  for i: 0..REVERSE_DEPTH-2 do
    reverse[i] := reverse[i + 1];
  end;
  undefine reverse[REVERSE_DEPTH - 1];
  reverse_length := reverse_length - 1;
  receive_ack(a);
end;

-- a corrupted reverse flit's field is not used, which is a loss here
rule "reverse flit lost"
  reverse_length > 0
==>
begin
  for i: 0..REVERSE_DEPTH-2 do
    reverse[i] := reverse[i + 1];
  end;
  undefine reverse[REVERSE_DEPTH - 1];
  reverse_length := reverse_length - 1;
end;

-- properties

invariant "store holds exactly the outstanding flits"
  forall i: slot_t do
    store[i].valid = ((i + WINDOW - oldest_slot) % WINDOW < count)
  end;

invariant "outstanding slots hold their own sequence numbers"
  forall i: slot_t do
    store[i].valid ->
      store[i].seq = advance(oldest, (i + WINDOW - oldest_slot) % WINDOW)
  end;

invariant "receiver expects a flit in [oldest, newest+1]"
  ring_distance(oldest, expected) <= count;

liveness "every outstanding flit can be acknowledged"
  count = 0 & forward_length = 0 & reverse_length = 0
  & pending = NO_REPLAY & !replaying;
