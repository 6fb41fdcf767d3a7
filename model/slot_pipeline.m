const
  SLOTS: 4;
  SEQS: 8;
  WINDOW: SLOTS - 2;
  WORDS: 2;                     -- SRAM words per slot
  RESYNC_COUNT: 2;
  START_DEPTH: 2;
  QUEUE_DEPTH: 2;
  READER_BYPASS: true;          -- the channel sees a reader commit of the same cycle

type
  dist_t: -(SEQS / 2)..(SEQS / 2) - 1;
  slot_t: 0..SLOTS - 1;
  word_t: 0..WORDS - 1;
  op_t: enum { QUERY, WRITE, COMMIT };
  decision_t: enum { ACCEPTED, LATE, EARLY, DUPLICATE, LFLAG };

  entry_t: record
    op: op_t;
    seq: dist_t;                -- QUERY
    lflag: boolean;             -- QUERY
    word: word_t;               -- WRITE
    commit: boolean;            -- WRITE with the commit in the same cycle
    keep: boolean;              -- COMMIT, or WRITE with commit
  end;

  sequencer_action_t: enum { SEQ_IDLE, SEQ_QUERY, SEQ_WRITE, SEQ_WRITE_COMMIT, SEQ_COMMIT };
  reader_action_t: enum { READ_IDLE, READ_COMMIT, READ_WORD };

var
  -- SEQUENCER
  tx_open: boolean;
  tx_words: 0..WORDS;
  tx_wait: boolean;             -- one stream word since the last slot word

  -- CHANNEL QUEUE
  queue: array [0..QUEUE_DEPTH - 1] of entry_t;
  queued: 0..QUEUE_DEPTH;

  -- WINDOW AND SLOTS
  -- Indexed from the base slot, with sequence numbers held less the base.
  has_base: boolean;
  valid: array [slot_t] of boolean;
  tag: array [slot_t] of array [word_t] of dist_t;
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
  read_words: 0..WORDS;
  read_wait: boolean;           -- reads are at least two cycles apart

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

procedure note_newest(d: dist_t);
begin
  if !has_newest | d > newest then
    newest := d;
    has_newest := true;
  endif;
end;

procedure close_packet();
begin
  open := false;
  undefine open_seq;
  undefine open_decision;
end;

procedure clear_tags(k: slot_t);
begin
  for w: word_t do
    undefine tag[k][w];
  endfor;
end;

procedure resynchronize();
begin
  for s: slot_t do
    if !is_read_slot(s) then
      valid[s] := false;
      clear_tags(s);
    endif;
  endfor;
  has_base := false;
  has_newest := false;
  undefine newest;
  run := 0;
  playing := false;
end;

-- CHANNEL OPERATIONS

procedure count_run();
begin
  run := run + 1;
  if run = RESYNC_COUNT then
    resynchronize();
  endif;
end;

procedure do_query(e: entry_t);
var d: dist_t;
begin
  if open then
    error "query while a packet is open";
  endif;
  d := e.seq;
  if !has_base & !e.lflag then
    has_base := true;
    d := 0;
  endif;

  -- L and sequence checks, counted at the control word
  open := true;
  if e.lflag then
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
    count_run();
  else
    run := 0;
  endif;
end;

procedure do_write(e: entry_t);
var k: slot_t;
begin
  if !open then
    error "write with no packet open";
  endif;
  if open_decision = ACCEPTED then
    k := slot_of(open_seq);
    assert !is_read_slot(k) "write into the slot being read";
    assert !valid[k] "write into a committed slot";
    tag[k][e.word] := open_seq;
  endif;
end;

procedure do_commit(keep: boolean);
var k: slot_t;
var complete: boolean;
begin
  if !open then
    error "commit with no packet open";
  endif;
  if open_decision != ACCEPTED then
    close_packet();
    return;
  endif;
  k := slot_of(open_seq);

  -- malformed, or out of the window again at eop
  if !keep | !(has_base & in_window(open_seq)) then
    if !is_read_slot(k) then
      clear_tags(k);
    endif;
    if keep then
      count_run();
    endif;
    close_packet();
    return;
  endif;

  assert !is_read_slot(k) "valid set on the slot being read";
  assert !valid[k] "commit over a committed slot";
  complete := true;
  for w: word_t do
    if isundefined(tag[k][w]) then
      complete := false;
    elsif tag[k][w] != open_seq then
      complete := false;
    endif;
  endfor;
  assert complete "committed slot holds another packet";
  valid[k] := true;
  close_packet();
end;

-- one queue entry per cycle; a write waits while the reader has the SRAM port
procedure channel_step(sram_read: boolean);
var e: entry_t;
begin
  if queued = 0 then
    return;
  endif;
  e := queue[0];
  if e.op = WRITE & sram_read then
    return;
  endif;
  for i: 1..QUEUE_DEPTH - 1 do
    queue[i - 1] := queue[i];
  endfor;
  undefine queue[QUEUE_DEPTH - 1];
  queued := queued - 1;

  switch e.op
  case QUERY:
    do_query(e);
  case WRITE:
    do_write(e);
    if e.commit then
      do_commit(e.keep);
    endif;
  case COMMIT:
    do_commit(e.keep);
  endswitch;
end;

-- reader commit of the base slot, with the slot state it sampled
procedure reader_commit(sampled_valid: boolean; overtaken: boolean);
var shifted: array [slot_t] of boolean;
var moved: array [slot_t] of array [word_t] of dist_t;
var j: slot_t;
begin
  if overtaken & open then
    if open_decision = ACCEPTED then
      open_decision := LATE;
    endif;
  endif;

  for s: slot_t do
    j := (s + 1) % SLOTS;
    shifted[s] := valid[j];
    for w: word_t do
      if !isundefined(tag[j][w]) then
        moved[s][w] := wrap(tag[j][w] + SEQS - 1);
      else
        undefine moved[s][w];
      endif;
    endfor;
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
  read_valid := sampled_valid;
  read_words := 0;
  read_wait := true;
end;

procedure reader_word();
begin
  if read_valid then
    assert !isundefined(tag[read_slot][read_words])
           & tag[read_slot][read_words] = -1 "slot word from another packet";
  endif;
  if read_words = WORDS - 1 then
    valid[read_slot] := false;
    clear_tags(read_slot);
    reading := false;
    undefine read_slot;
    undefine read_valid;
    undefine read_words;
    read_wait := false;
  else
    read_words := read_words + 1;
    read_wait := true;
  endif;
end;

procedure push(e: entry_t);
begin
  assert queued < QUEUE_DEPTH "channel queue overflow";
  queue[queued] := e;
  queued := queued + 1;
end;

-- CLOCK CYCLE
-- One firing is one cycle. The sequencer, the queue and the reader act on the
-- state registered at the start of the cycle, and their updates meet at the
-- edge. Unused choices are pinned to one value so that no cycle is repeated.

ruleset act: sequencer_action_t; d: dist_t; l: boolean; k: boolean; r: reader_action_t do
  rule "clock cycle"
    -- sequencer choices that the stream allows
    (act = SEQ_IDLE -> (d = 0 & !l & !k))
    & (act = SEQ_QUERY -> !tx_open & !k)
    & (act = SEQ_WRITE -> (tx_open & !tx_wait & tx_words < WORDS & d = 0 & !l & !k))
    & (act = SEQ_WRITE_COMMIT -> (tx_open & !tx_wait & tx_words = WORDS - 1 & d = 0 & !l))
    & (act = SEQ_COMMIT -> (tx_open & (tx_words = WORDS | !k) & d = 0 & !l))
    -- reader choices
    & (r = READ_COMMIT -> (playing & !reading))
    & (r = READ_WORD -> (reading & !read_wait))
  ==>
  var e: entry_t;
  var sampled_valid: boolean;
  var overtaken: boolean;
  var start: boolean;
  begin
    sampled_valid := valid[0];
    overtaken := open & !isundefined(open_seq) & slot_of(open_seq) = 0;
    start := !playing & has_base & has_newest & newest + 1 >= START_DEPTH;

    -- channel and reader
    if r = READ_COMMIT & READER_BYPASS then
      reader_commit(sampled_valid, overtaken);
      channel_step(false);
    else
      channel_step(r = READ_WORD);
      switch r
      case READ_COMMIT:
        reader_commit(sampled_valid, overtaken);
      case READ_WORD:
        reader_word();
      else
        if reading then
          read_wait := false;
        endif;
      endswitch;
    endif;
    if start & has_base then
      playing := true;
    endif;

    -- sequencer
    switch act
    case SEQ_QUERY:
      e.op := QUERY;
      e.seq := d;
      e.lflag := l;
      push(e);
      tx_open := true;
      tx_words := 0;
      tx_wait := true;
    case SEQ_WRITE, SEQ_WRITE_COMMIT:
      e.op := WRITE;
      e.word := tx_words;
      e.commit := act = SEQ_WRITE_COMMIT;
      if e.commit then
        e.keep := k;
        tx_open := false;
        tx_words := 0;
        tx_wait := false;
      else
        tx_words := tx_words + 1;
        tx_wait := true;
      endif;
      push(e);
    case SEQ_COMMIT:
      e.op := COMMIT;
      e.keep := k;
      push(e);
      tx_open := false;
      tx_words := 0;
      tx_wait := false;
    else
      tx_wait := false;
    endswitch;
  end;
end;

startstate
begin
  tx_open := false;
  tx_words := 0;
  tx_wait := false;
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
  read_wait := false;
end;

-- PROPERTIES

invariant "every committed slot lies in the window and holds its packet"
  forall s: slot_t do
    (valid[s] & !is_read_slot(s)) ->
      (has_base & s <= WINDOW
       & forall w: word_t do !isundefined(tag[s][w]) & tag[s][w] = s endforall)
  endforall;

invariant "the slot being read is outside the window"
  reading -> read_slot > WINDOW;

invariant "a slot committed for play is never read as missing"
  reading -> (valid[read_slot] -> read_valid);

liveness "the queue drains"
  queued = 0;

liveness "the reader releases its slot"
  !reading;
