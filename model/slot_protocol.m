const
  SLOTS: 4;
  SEQS: 8;                      -- sequence numbers modulo 8, signed window rule
  WINDOW: SLOTS - 2;
  RESYNC_COUNT: 2;
  START_DEPTH: 2;
  QUEUE_DEPTH: 3;
  KEEP_BASE_SLOT: true;         -- a resynchronization keeps the slot mapping
  OVERTAKE_FLAG: true;          -- an open packet whose slot the reader takes is late

type
  dist_t: -(SEQS / 2)..(SEQS / 2) - 1;
  slot_t: 0..SLOTS - 1;
  op_t: enum { QUERY, WRITE, COMMIT };
  decision_t: enum { ACCEPTED, LATE, EARLY, DUPLICATE, LFLAG };

  message_t: record
    op: op_t;
    seq: dist_t;                -- QUERY, sequence number less the base
    lflag: boolean;             -- QUERY
    keep: boolean;              -- COMMIT
  end;

var
  -- SEQUENCER
  tx_open: boolean;
  tx_written: boolean;

  -- CHANNEL QUEUE
  queue: array [0..QUEUE_DEPTH - 1] of message_t;
  queued: 0..QUEUE_DEPTH;

  -- WINDOW AND SLOTS
  -- Slots are indexed from the base slot and sequence numbers held less the
  -- base, and both shift when the reader commits a slot. The protocol uses
  -- only these differences, and absolute values would give SEQS x SLOTS
  -- copies of every state.
  has_base: boolean;
  valid: array [slot_t] of boolean;
  tag: array [slot_t] of dist_t;   -- sequence number written, less the base
  has_newest: boolean;
  newest: dist_t;
  run: 0..RESYNC_COUNT;
  playing: boolean;

  -- OPEN PACKET
  open: boolean;
  open_seq: dist_t;
  open_decision: decision_t;

  -- READER
  reading: boolean;
  read_slot: slot_t;
  read_valid: boolean;

function wrap(d: 0..2 * SEQS): dist_t;
begin
  return (d + SEQS / 2) % SEQS - SEQS / 2;
end;

function slot_of(d: dist_t): slot_t;
begin
  return (d + SEQS) % SLOTS;
end;

function in_window(d: dist_t): boolean;
begin
  return d >= 0 & d <= WINDOW;
end;

function is_read_slot(k: slot_t): boolean;
begin
  return reading & read_slot = k;
end;

procedure push(m: message_t);
begin
  queue[queued] := m;
  queued := queued + 1;
end;

procedure pop();
begin
  for i: 1..QUEUE_DEPTH - 1 do
    queue[i - 1] := queue[i];
  endfor;
  undefine queue[QUEUE_DEPTH - 1];
  queued := queued - 1;
end;

procedure note_newest(d: dist_t);
begin
  if !has_newest | d > newest then
    newest := d;
    has_newest := true;
  endif;
end;

procedure discard_data();
begin
  if open_decision = ACCEPTED & !is_read_slot(slot_of(open_seq)) then
    undefine tag[slot_of(open_seq)];
  endif;
end;

procedure close_packet();
begin
  open := false;
  undefine open_seq;
  undefine open_decision;
end;

procedure resynchronize(rotation: slot_t);
var k: slot_t;
begin
  for s: slot_t do
    if !is_read_slot(s) then
      valid[s] := false;
      undefine tag[s];
    endif;
  endfor;
  -- a base slot loaded afresh moves every slot index by an unknown amount
  if !KEEP_BASE_SLOT & reading then
    read_slot := (read_slot + rotation) % SLOTS;
    k := read_slot;
    valid[k] := read_valid;
    undefine tag[k];
    for s: slot_t do
      if s != k then
        valid[s] := false;
      endif;
    endfor;
  endif;
  has_base := false;
  has_newest := false;
  undefine newest;
  run := 0;
  playing := false;
end;

procedure count_run(rotation: slot_t);
begin
  run := run + 1;
  if run = RESYNC_COUNT then
    resynchronize(rotation);
  endif;
end;

-- CHANNEL OPERATIONS

procedure do_query(m: message_t; rotation: slot_t);
var d: dist_t;
begin
  if open then
    error "query while a packet is open";
  endif;
  d := m.seq;
  if !has_base & !m.lflag then
    has_base := true;
    d := 0;
  endif;

  -- L and sequence checks, counted at the control word
  open := true;
  if m.lflag then
    open_decision := LFLAG;
    if has_base then
      if in_window(d) then
        note_newest(d);
      endif;
    endif;
  else
    open_seq := d;
    if d < 0 then
      open_decision := LATE;
    elsif d > WINDOW then
      open_decision := EARLY;
    elsif valid[slot_of(d)] then
      open_decision := DUPLICATE;
    else
      open_decision := ACCEPTED;
      note_newest(d);
    endif;
  endif;
  if open_decision = LATE | open_decision = EARLY then
    count_run(rotation);
  else
    run := 0;
  endif;
end;

procedure do_write();
var k: slot_t;
begin
  if !open then
    error "write with no packet open";
  endif;
  if open_decision = ACCEPTED then
    k := slot_of(open_seq);
    assert !is_read_slot(k) "write into the slot being read";
    assert !valid[k] "write into a committed slot";
    tag[k] := open_seq;
  endif;
end;

procedure do_commit(m: message_t; rotation: slot_t);
var k: slot_t;
begin
  if !open then
    error "commit with no packet open";
  endif;
  if !m.keep | open_decision != ACCEPTED then
    discard_data();
    close_packet();
    return;
  endif;

  -- window check again at eop
  if !(has_base & in_window(open_seq)) then
    discard_data();
    count_run(rotation);
  else
    k := slot_of(open_seq);
    assert !is_read_slot(k) "valid set on the slot being read";
    assert !valid[k] "commit over a committed slot";
    assert !isundefined(tag[k]) & tag[k] = open_seq "committed slot holds another packet";
    valid[k] := true;
  endif;
  close_packet();
end;

-- SEQUENCER RULES

ruleset d: dist_t; l: boolean do
  rule "control word"
    !tx_open & queued < QUEUE_DEPTH
  ==>
  var m: message_t;
  begin
    m.op := QUERY;
    m.seq := d;
    m.lflag := l;
    push(m);
    tx_open := true;
    tx_written := false;
  end;
end;

rule "payload words"
  tx_open & !tx_written & queued < QUEUE_DEPTH
==>
var m: message_t;
begin
  m.op := WRITE;
  push(m);
  tx_written := true;
end;

ruleset k: boolean do
  rule "end of packet"
    tx_open & (tx_written | !k) & queued < QUEUE_DEPTH
  ==>
  var m: message_t;
  begin
    m.op := COMMIT;
    m.keep := k;
    push(m);
    tx_open := false;
    tx_written := false;
  end;
end;

-- CHANNEL RULE

ruleset rotation: slot_t do
  rule "channel takes an operation"
    queued > 0 & (KEEP_BASE_SLOT -> rotation = 0)
  ==>
  var m: message_t;
  begin
    m := queue[0];
    pop();
    switch m.op
    case QUERY:
      do_query(m, rotation);
    case WRITE:
      do_write();
    case COMMIT:
      do_commit(m, rotation);
    endswitch;
  end;
end;

-- READER RULES

rule "start of play"
  !playing & has_base & has_newest & newest + 1 >= START_DEPTH
==>
begin
  playing := true;
end;

rule "reader commits the base slot"
  playing & !reading
==>
var shifted: array [slot_t] of boolean;
var moved: array [slot_t] of dist_t;
begin
  if valid[0] then
    assert !isundefined(tag[0]) & tag[0] = 0 "slot holds another packet";
  endif;
  if OVERTAKE_FLAG & open then
    if open_decision = ACCEPTED & slot_of(open_seq) = 0 then
      open_decision := LATE;
    endif;
  endif;

  -- base and base slot advance by one
  for s: slot_t do
    shifted[s] := valid[(s + 1) % SLOTS];
    if !isundefined(tag[(s + 1) % SLOTS]) then
      moved[s] := wrap(tag[(s + 1) % SLOTS] + SEQS - 1);
    else
      undefine moved[s];
    endif;
  endfor;
  valid := shifted;
  tag := moved;
  if open & !isundefined(open_seq) then
    open_seq := wrap(open_seq + SEQS - 1);
  endif;
  if has_newest then
    if newest = 0 then
      has_newest := false;
      undefine newest;
    else
      newest := newest - 1;
    endif;
  endif;

  reading := true;
  read_slot := SLOTS - 1;
  read_valid := valid[SLOTS - 1];
end;

rule "reader releases the slot"
  reading
==>
begin
  valid[read_slot] := false;
  undefine tag[read_slot];
  reading := false;
  undefine read_slot;
  undefine read_valid;
end;

startstate
begin
  tx_open := false;
  tx_written := false;
  queued := 0;
  has_base := false;
  for s: slot_t do
    valid[s] := false;
  endfor;
  has_newest := false;
  run := 0;
  playing := false;
  open := false;
  reading := false;
end;

-- PROPERTIES

invariant "every committed slot lies in the window and holds its packet"
  forall s: slot_t do
    (valid[s] & !is_read_slot(s)) ->
      (has_base & s <= WINDOW & !isundefined(tag[s]) & tag[s] = s)
  endforall;

invariant "the slot being read is outside the window"
  reading -> read_slot > WINDOW;

invariant "a slot committed for play is never read as missing"
  reading -> (valid[read_slot] -> read_valid);

liveness "the queue drains"
  queued = 0;

liveness "the reader releases its slot"
  !reading;
