const
  SEQ_LAST: 7;
  WINDOW: 3;
  FLIT_BEATS: 8;
  ACK_SPACING: 8;
  FIFO_LAG: 2;

  -- decided rules, each switched off by a counterexample run in model.mk
  SELECTIVE_NEEDS_OUTSTANDING: true;
  SKIP_AFTER_ADVANCE: true;
  BANK_BY_BEAT_PAIR: true;

type
  seq_t: 1..SEQ_LAST;
  distance_t: 0..SEQ_LAST;
  slot_t: 0..WINDOW-1;
  count_t: 0..WINDOW;
  beat_t: 0..FLIT_BEATS-1;
  bank_t: 0..3;
  written_t: 0..FLIT_BEATS;
  transmission_t: 0..3;
  source_t: enum { REPLAY, SCRIPT, IDLE };
  ack_kind_t: enum { NONE, ACK, NAK, SELECTIVE_NAK };
  pending_t: enum { NO_REPLAY, FULL_REPLAY, SELECTIVE_REPLAY };

  flit_t: record
    active: boolean;
    source: source_t;
    seq: seq_t;
    slot: slot_t;
  end;

  beat_write_t: record
    valid: boolean;
    seq: seq_t;
    slot: slot_t;
    beat: beat_t;
  end;

var
  -- sequencer tables
  oldest_seq: seq_t;
  oldest_slot: slot_t;
  next_seq: seq_t;
  next_slot: slot_t;
  count: count_t;
  replaying: boolean;
  replay_seq: seq_t;
  replay_slot: slot_t;
  replay_end: seq_t;
  pending: pending_t;
  selective_seq: seq_t;
  transmissions: array [slot_t] of transmission_t;

  -- line and store pipeline
  line: flit_t;
  phase: beat_t;
  fifo_stage: array [1..FIFO_LAG] of beat_write_t;
  ack_quiet: 0..ACK_SPACING-1;

  -- reference state for the checks
  owned: array [slot_t] of boolean;
  owner: array [slot_t] of seq_t;
  written: array [slot_t] of written_t;

function ring_distance(first: seq_t; last: seq_t): distance_t;
begin
  return (last + SEQ_LAST - first) % SEQ_LAST;
end;

function advance(s: seq_t; steps: distance_t): seq_t;
begin
  return ((s - 1 + steps) % SEQ_LAST) + 1;
end;

function successor_seq(s: seq_t): seq_t;
begin
  return advance(s, 1);
end;

function predecessor(s: seq_t): seq_t;
begin
  return advance(s, SEQ_LAST - 1);
end;

-- flits whose first transmission has left the line can be acknowledged
function acknowledgeable(): count_t;
begin
  if line.active & line.source = SCRIPT then
    return count - 1;
  end;
  return count;
end;

function bank(slot: slot_t; beat: beat_t): bank_t;
begin
  if BANK_BY_BEAT_PAIR then
    return beat / 2;
  end;
  return slot % 4;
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

procedure start_flit(source: source_t; s: seq_t; slot: slot_t);
begin
  line.active := true;
  line.source := source;
  line.seq := s;
  line.slot := slot;
  phase := 0;
  if source = REPLAY then
    assert owned[slot] & owner[slot] = s "replay starts a released flit";
    if transmissions[slot] < 3 then
      transmissions[slot] := transmissions[slot] + 1;
    end;
  end;
end;

procedure choose(script_ready: boolean; idle_wanted: boolean);
var s: seq_t;
begin
  if pending = FULL_REPLAY & count = 0 then
    clear_pending();
  end;

  if pending = FULL_REPLAY then
    clear_pending();
    start_flit(REPLAY, oldest_seq, oldest_slot);
    if count > 1 then
      replaying := true;
      replay_seq := successor_seq(oldest_seq);
      replay_slot := (oldest_slot + 1) % WINDOW;
      replay_end := predecessor(next_seq);
    else
      cancel_replay();
    end;
  elsif replaying then
    start_flit(REPLAY, replay_seq, replay_slot);
    if replay_seq = replay_end then
      cancel_replay();
    else
      replay_seq := successor_seq(replay_seq);
      replay_slot := (replay_slot + 1) % WINDOW;
    end;
  elsif pending = SELECTIVE_REPLAY
        & (ring_distance(oldest_seq, selective_seq) < count
           | !SELECTIVE_NEEDS_OUTSTANDING) then
    s := selective_seq;
    clear_pending();
    start_flit(REPLAY, s, (oldest_slot + ring_distance(oldest_seq, s)) % WINDOW);
  else
    clear_pending();
    if script_ready & count < WINDOW then
      assert !owned[next_slot] "scripted flit takes an outstanding slot";
      owned[next_slot] := true;
      owner[next_slot] := next_seq;
      written[next_slot] := 0;
      transmissions[next_slot] := 0;
      start_flit(SCRIPT, next_seq, next_slot);
      next_seq := successor_seq(next_seq);
      next_slot := (next_slot + 1) % WINDOW;
      count := count + 1;
    elsif idle_wanted then
      line.active := true;
      line.source := IDLE;
      undefine line.seq;
      undefine line.slot;
      phase := 0;
    end;
  end;
end;

-- release up to and including s, after the choice of this cycle
procedure release(s: seq_t);
var steps: distance_t;
var replay_offset: distance_t;
begin
  steps := ring_distance(predecessor(oldest_seq), s);
  assert steps <= count "release beyond newest";
  replay_offset := 0;
  if replaying then
    replay_offset := ring_distance(oldest_seq, replay_seq);
  end;
  for i: 1..WINDOW do
    if i <= steps then
      assert owned[oldest_slot] "released slot was not outstanding";
      owned[oldest_slot] := false;
      oldest_seq := successor_seq(oldest_seq);
      oldest_slot := (oldest_slot + 1) % WINDOW;
      count := count - 1;
    end;
  end;
  if replaying & replay_offset < steps then
    if count = 0 then
      cancel_replay();
    else
      replay_seq := oldest_seq;
      replay_slot := oldest_slot;
    end;
  end;
end;

procedure clock(kind: ack_kind_t; s: seq_t; script_ready: boolean;
                idle_wanted: boolean; timer_expiry: boolean);
var read_valid: boolean;
var read_bank: bank_t;
var write: beat_write_t;
var advanced: boolean;
var advanced_seq: seq_t;
var advanced_slot: slot_t;
var selective_outstanding: boolean;
begin
  selective_outstanding := ring_distance(oldest_seq, s) < count;

  -- flit boundary
  advanced := false;
  if !line.active then
    choose(script_ready, idle_wanted);
    advanced := line.active & line.source = REPLAY & replaying;
    if advanced then
      advanced_seq := replay_seq;
      advanced_slot := replay_slot;
    end;
  end;

  -- store read for a replayed beat
  read_valid := false;
  if line.active & line.source = REPLAY then
    read_valid := true;
    read_bank := bank(line.slot, phase);
    assert owner[line.slot] = line.seq "replay reads a reused slot";
    assert written[line.slot] > phase "replay reads a beat before it is written";
  end;

  -- store write from the fifo output register
  write := fifo_stage[FIFO_LAG];
  if write.valid then
    assert owner[write.slot] = write.seq "beat written into a reused slot";
    assert written[write.slot] = write.beat "beats written out of order";
    written[write.slot] := written[write.slot] + 1;
    if read_valid then
      assert read_bank != bank(write.slot, write.beat)
        "bank read and written in one cycle";
    end;
  end;

  -- fifo pipeline
  for i := FIFO_LAG to 2 by -1 do
    fifo_stage[i] := fifo_stage[i - 1];
  end;
  if line.active & line.source = SCRIPT then
    fifo_stage[1].valid := true;
    fifo_stage[1].seq := line.seq;
    fifo_stage[1].slot := line.slot;
    fifo_stage[1].beat := phase;
  else
    fifo_stage[1].valid := false;
    undefine fifo_stage[1].seq;
    undefine fifo_stage[1].slot;
    undefine fifo_stage[1].beat;
  end;

  -- registered ack input
  if ack_quiet < ACK_SPACING - 1 then
    ack_quiet := ack_quiet + 1;
  end;
  switch kind
  case NONE:
  case ACK:
    release(s);
    ack_quiet := 0;
  case NAK:
    release(s);
    ack_quiet := 0;
    cancel_replay();
    pending := FULL_REPLAY;
    undefine selective_seq;
  case SELECTIVE_NAK:
    release(predecessor(s));
    ack_quiet := 0;
    if selective_outstanding | !SELECTIVE_NEEDS_OUTSTANDING then
      cancel_replay();
      pending := SELECTIVE_REPLAY;
      selective_seq := s;
    end;
  end;

  -- Without the rule, the choice's pointer advance overrides the skip
  -- that a release of the same cycle makes.
  if !SKIP_AFTER_ADVANCE & advanced & kind = ACK & replaying then
    replay_seq := advanced_seq;
    replay_slot := advanced_slot;
  end;

  if timer_expiry & count > 0 then
    cancel_replay();
    pending := FULL_REPLAY;
    undefine selective_seq;
  end;

  -- line advance
  if line.active then
    if phase = FLIT_BEATS - 1 then
      line.active := false;
      undefine line.source;
      undefine line.seq;
      undefine line.slot;
      undefine phase;
    else
      phase := phase + 1;
    end;
  end;
end;

startstate "reset"
begin
  oldest_seq := 1;
  oldest_slot := 0;
  next_seq := 1;
  next_slot := 0;
  count := 0;
  cancel_replay();
  clear_pending();
  line.active := false;
  undefine line.source;
  undefine line.seq;
  undefine line.slot;
  undefine phase;
  for i := 1 to FIFO_LAG do
    fifo_stage[i].valid := false;
    undefine fifo_stage[i].seq;
    undefine fifo_stage[i].slot;
    undefine fifo_stage[i].beat;
  end;
  ack_quiet := ACK_SPACING - 1;
  for i: slot_t do
    owned[i] := false;
    undefine owner[i];
    written[i] := 0;
    transmissions[i] := 0;
  end;
end;

ruleset kind: ack_kind_t; s: seq_t; script_ready: boolean;
        idle_wanted: boolean; timer_expiry: boolean do
  rule "pclk cycle"
    (kind = NONE -> s = 1)
    & (kind = ACK | kind = NAK ->
         ack_quiet = ACK_SPACING - 1
         & ring_distance(predecessor(oldest_seq), s) <= acknowledgeable())
    & (kind = SELECTIVE_NAK ->
         ack_quiet = ACK_SPACING - 1
         & ring_distance(predecessor(oldest_seq), predecessor(s))
           <= acknowledgeable())
    & (line.active -> !script_ready & !idle_wanted)
    & (timer_expiry -> count > 0)
  ==>
  begin
    clock(kind, s, script_ready, idle_wanted, timer_expiry);
  end;
end;

invariant "count matches the sequence numbers"
  count = ring_distance(oldest_seq, next_seq)
  & next_slot = (oldest_slot + count) % WINDOW;

invariant "slots outstanding are exactly the window"
  forall i: slot_t do
    owned[i] = ((i + WINDOW - oldest_slot) % WINDOW < count)
  end;

invariant "each outstanding slot holds its own sequence number"
  forall i: slot_t do
    owned[i] -> owner[i] = advance(oldest_seq, (i + WINDOW - oldest_slot) % WINDOW)
  end;

invariant "replay pointer stays inside the window"
  replaying -> ring_distance(oldest_seq, replay_seq) < count
               & ring_distance(oldest_seq, replay_end) < count;

liveness "sequencer can drain"
  count = 0 & !line.active & !fifo_stage[1].valid & !fifo_stage[FIFO_LAG].valid
  & pending = NO_REPLAY & !replaying;
