-- Weald-IOV pairing protocol, message level

const
  QUEUES: 2;
  RING: 3;
  FIFO: 2;
  MAX_LEN: 1;
  TXNS: 3;
  LINK_DEPTH: 2;
  PIPE_DEPTH: 2;
  RELEASE_DEPTH: 2;
  FREE_QUEUE_DEPTH: 2;
  FREE_AT_HEADER: false;

type
  side_t: 0..1;
  queue_t: 0..QUEUES-1;
  index_t: 0..RING-1;
  len_t: 0..MAX_LEN;
  txn_t: 0..TXNS-1;
  count_t: 0..TXNS;
  stream_t: 0..(2*QUEUES)*(2*QUEUES)*(2*QUEUES)-1;
  mode_t: enum { CLEAN, FAULT, RESET };
  cause_t: enum { NO_CAUSE, PARITY_ERROR, FORMAT_ERROR, HEADER_MISMATCH, CRC_MISMATCH, DATA_MISMATCH, SKEW_TIMEOUT };
  owner_t: enum { FREE, RESERVED, STORED, READING, READ };
  fault_t: enum { NO_FAULT, PARITY_BEAT, DIVERGE_VALUE, DIVERGE_QUEUE, DIVERGE_LENGTH, MISFRAME };

  word_t: record
    txn: txn_t;
    beat: len_t;
    value: 0..1;
    queue: queue_t;
    len: len_t;
  end;

  link_beat_t: record
    first: boolean;
    word: word_t;
    parity_ok: boolean;
  end;

  link_t: record
    count: 0..LINK_DEPTH;
    entry: array [0..LINK_DEPTH-1] of link_beat_t;
  end;

  sender_t: record
    txn: count_t;
    beat: len_t;
    len: len_t;
    queue: queue_t;
  end;

  crc_t: record
    txn: txn_t;
    dirty: boolean;
  end;

  descriptor_t: record
    start: index_t;
    len: len_t;
    crc: crc_t;
    seq: count_t;
  end;

  pointer_t: record
    index: index_t;
    lap: boolean;
  end;

  ring_t: record
    alloc: pointer_t;
    free: pointer_t;
    word: array [index_t] of word_t;
    owner: array [index_t] of owner_t;
    count: 0..FIFO;
    fifo: array [0..FIFO-1] of descriptor_t;
    pushes: count_t;
  end;

  ingress_state_t: enum { HUNT, WAIT_HEADER, HOLD, WAIT_DATA };

  ingress_t: record
    state: ingress_state_t;
    held: link_beat_t;
    queue: queue_t;
    start: index_t;
    len: len_t;
    next: len_t;
    crc: crc_t;
  end;

  read_command_t: record
    queue: queue_t;
    beat: len_t;
    len: len_t;
    a: descriptor_t;
    b: descriptor_t;
    b_owned: boolean;
  end;

  read_data_t: record
    command: read_command_t;
    word_a: word_t;
    word_b: word_t;
  end;

  release_beat_t: record
    first: boolean;
    word: word_t;
    word_b: word_t;
    poisoned: boolean;
  end;

  free_message_t: record
    queue: queue_t;
    start: index_t;
    slots: 1..MAX_LEN+1;
  end;

  compare_state_t: enum { EXPECT_HEADER, PASSING, DROPPING };

  compare_t: record
    state: compare_state_t;
    remaining: len_t;
    poisoned: boolean;
  end;

  sink_t: record
    expect_data: boolean;
    remaining: len_t;
    queue: queue_t;
    poisoned: boolean;
    data_frozen: boolean;
    released: array [queue_t] of count_t;
    last_txn: array [queue_t] of txn_t;
  end;

var
  mode: mode_t;
  stream_queue: array [txn_t] of queue_t;
  stream_len: array [txn_t] of len_t;
  fault_used: boolean;
  reset_used: boolean;

  sender: array [side_t] of sender_t;
  link: array [side_t] of link_t;
  ingress: array [side_t] of ingress_t;
  ring: array [side_t] of array [queue_t] of ring_t;

  frozen: boolean;
  cause: cause_t;

  round_robin: queue_t;
  credits: 0..RELEASE_DEPTH;
  credit_returns: 0..RELEASE_DEPTH;
  active: boolean;
  current: read_command_t;

  read_count: 0..PIPE_DEPTH;
  read_pipe: array [0..PIPE_DEPTH-1] of read_command_t;
  compare_count: 0..PIPE_DEPTH;
  compare_pipe: array [0..PIPE_DEPTH-1] of read_data_t;
  compare: compare_t;
  release_count: 0..RELEASE_DEPTH;
  release_fifo: array [0..RELEASE_DEPTH-1] of release_beat_t;
  free_count: array [side_t] of 0..FREE_QUEUE_DEPTH;
  free_pipe: array [side_t] of array [0..FREE_QUEUE_DEPTH-1] of free_message_t;

  sink: sink_t;

-- pointer arithmetic
function advance(p: pointer_t; n: 0..RING): pointer_t;
var r: pointer_t;
begin
  r := p;
  if r.index + n >= RING then
    r.index := r.index + n - RING;
    r.lap := !r.lap;
  else
    r.index := r.index + n;
  endif;
  return r;
end;

function used(r: ring_t): 0..RING;
begin
  if r.alloc.lap = r.free.lap then
    assert r.alloc.index >= r.free.index "ring pointers crossed";
    return r.alloc.index - r.free.index;
  else
    assert r.alloc.index <= r.free.index "ring overfilled";
    return RING - r.free.index + r.alloc.index;
  endif;
end;

function slot(start: index_t; beat: len_t): index_t;
begin
  if start + beat >= RING then
    return start + beat - RING;
  endif;
  return start + beat;
end;

-- stream lookups
function nth_in_queue(q: queue_t; k: count_t): count_t;
var seen: count_t;
begin
  seen := 0;
  for t: txn_t do
    if stream_queue[t] = q then
      if seen = k then
        return t;
      endif;
      seen := seen + 1;
    endif;
  endfor;
  return TXNS;
end;

function queue_total(q: queue_t): count_t;
var n: count_t;
begin
  n := 0;
  for t: txn_t do
    if stream_queue[t] = q then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure freeze_with(c: cause_t);
begin
  if !frozen then
    frozen := true;
    cause := c;
  endif;
end;

-- channels
procedure link_pop(s: side_t);
begin
  for i: 0..LINK_DEPTH-2 do
    if i + 1 < link[s].count then
      link[s].entry[i] := link[s].entry[i+1];
    endif;
  endfor;
  link[s].count := link[s].count - 1;
  undefine link[s].entry[link[s].count];
end;

procedure read_pop();
begin
  for i: 0..PIPE_DEPTH-2 do
    if i + 1 < read_count then
      read_pipe[i] := read_pipe[i+1];
    endif;
  endfor;
  read_count := read_count - 1;
  undefine read_pipe[read_count];
end;

procedure compare_pop();
begin
  for i: 0..PIPE_DEPTH-2 do
    if i + 1 < compare_count then
      compare_pipe[i] := compare_pipe[i+1];
    endif;
  endfor;
  compare_count := compare_count - 1;
  undefine compare_pipe[compare_count];
end;

procedure release_pop();
begin
  for i: 0..RELEASE_DEPTH-2 do
    if i + 1 < release_count then
      release_fifo[i] := release_fifo[i+1];
    endif;
  endfor;
  release_count := release_count - 1;
  undefine release_fifo[release_count];
end;

procedure free_pop(s: side_t);
begin
  for i: 0..FREE_QUEUE_DEPTH-2 do
    if i + 1 < free_count[s] then
      free_pipe[s][i] := free_pipe[s][i+1];
    endif;
  endfor;
  free_count[s] := free_count[s] - 1;
  undefine free_pipe[s][free_count[s]];
end;

procedure send_free(q: queue_t; a: descriptor_t; b: descriptor_t; len: len_t);
begin
  assert free_count[0] < FREE_QUEUE_DEPTH & free_count[1] < FREE_QUEUE_DEPTH "free channel full";
  free_pipe[0][free_count[0]].queue := q;
  free_pipe[0][free_count[0]].start := a.start;
  free_pipe[0][free_count[0]].slots := len + 1;
  free_count[0] := free_count[0] + 1;
  free_pipe[1][free_count[1]].queue := q;
  free_pipe[1][free_count[1]].start := b.start;
  free_pipe[1][free_count[1]].slots := len + 1;
  free_count[1] := free_count[1] + 1;
end;

procedure return_credit();
begin
  assert credits + credit_returns < RELEASE_DEPTH "credit returned twice";
  credit_returns := credit_returns + 1;
end;

procedure clear_block();
begin
  for s: side_t do
    link[s].count := 0;
    undefine link[s].entry;
    ingress[s].state := HUNT;
    undefine ingress[s].held;
    undefine ingress[s].queue;
    undefine ingress[s].start;
    undefine ingress[s].len;
    undefine ingress[s].next;
    undefine ingress[s].crc;
    for q: queue_t do
      ring[s][q].alloc.index := 0;
      ring[s][q].alloc.lap := false;
      ring[s][q].free.index := 0;
      ring[s][q].free.lap := false;
      undefine ring[s][q].word;
      for i: index_t do
        ring[s][q].owner[i] := FREE;
      endfor;
      ring[s][q].count := 0;
      undefine ring[s][q].fifo;
      ring[s][q].pushes := 0;
    endfor;
    free_count[s] := 0;
    undefine free_pipe[s];
  endfor;
  frozen := false;
  cause := NO_CAUSE;
  round_robin := 0;
  credits := RELEASE_DEPTH;
  credit_returns := 0;
  active := false;
  undefine current;
  read_count := 0;
  undefine read_pipe;
  compare_count := 0;
  undefine compare_pipe;
  compare.state := EXPECT_HEADER;
  undefine compare.remaining;
  undefine compare.poisoned;
  release_count := 0;
  undefine release_fifo;
end;

-- start: every stream of three transactions, each to either queue with either length
ruleset code: stream_t; m: mode_t do
  startstate "start"
  var c: stream_t;
  begin
    c := code;
    for t: txn_t do
      stream_queue[t] := (c % (2*QUEUES)) / 2;
      stream_len[t] := c % 2;
      c := c / (2*QUEUES);
    endfor;
    mode := m;
    fault_used := false;
    reset_used := false;
    for s: side_t do
      sender[s].txn := 0;
      sender[s].beat := 0;
      undefine sender[s].len;
      undefine sender[s].queue;
    endfor;
    clear_block();
    for s: side_t do
      ingress[s].state := WAIT_HEADER;
    endfor;
    sink.expect_data := false;
    undefine sink.remaining;
    undefine sink.queue;
    undefine sink.poisoned;
    sink.data_frozen := false;
    for q: queue_t do
      sink.released[q] := 0;
    endfor;
    undefine sink.last_txn;
  endstartstate;
endruleset;

-- senders: same stream on both sides, one fault at most in FAULT mode
ruleset s: side_t; f: fault_t do
  rule "send beat"
    sender[s].txn < TXNS
    & link[s].count < LINK_DEPTH
    & (f = NO_FAULT | (mode = FAULT & !fault_used))
    & ((f != DIVERGE_QUEUE & f != DIVERGE_LENGTH & f != MISFRAME) | sender[s].beat = 0)
  ==>
  var b: link_beat_t;
      t: txn_t;
  begin
    t := sender[s].txn;
    if sender[s].beat = 0 then
      sender[s].len := stream_len[t];
      sender[s].queue := stream_queue[t];
    endif;
    b.first := sender[s].beat = 0;
    b.parity_ok := true;
    switch f
    case PARITY_BEAT:
      b.parity_ok := false;
    case DIVERGE_QUEUE:
      sender[s].queue := QUEUES - 1 - stream_queue[t];
    case DIVERGE_LENGTH:
      sender[s].len := MAX_LEN - stream_len[t];
    endswitch;
    if f != NO_FAULT then
      fault_used := true;
    endif;
    b.word.txn := t;
    b.word.beat := sender[s].beat;
    b.word.value := (f = DIVERGE_VALUE ? 1 : 0);
    b.word.queue := sender[s].queue;
    b.word.len := sender[s].len;
    if f = MISFRAME then
      b.word.len := MAX_LEN - stream_len[t];
    endif;
    link[s].entry[link[s].count] := b;
    link[s].count := link[s].count + 1;
    if sender[s].beat = sender[s].len then
      sender[s].txn := sender[s].txn + 1;
      sender[s].beat := 0;
      undefine sender[s].len;
      undefine sender[s].queue;
    else
      sender[s].beat := sender[s].beat + 1;
    endif;
  endrule;
endruleset;

-- ingress: framing, parity, admission, bank write, descriptor push
procedure admit(s: side_t; h: link_beat_t);
var q: queue_t;
    start: index_t;
begin
  q := h.word.queue;
  start := ring[s][q].alloc.index;
  for beat: len_t do
    if beat <= h.word.len then
      assert ring[s][q].owner[slot(start, beat)] = FREE "slot reserved while still owned";
      ring[s][q].owner[slot(start, beat)] := RESERVED;
    endif;
  endfor;
  ring[s][q].alloc := advance(ring[s][q].alloc, h.word.len + 1);
  ring[s][q].word[start] := h.word;
  ring[s][q].owner[start] := STORED;
  ingress[s].queue := q;
  ingress[s].start := start;
  ingress[s].len := h.word.len;
  ingress[s].next := 0;
  ingress[s].crc.txn := h.word.txn;
  ingress[s].crc.dirty := h.word.value = 1 | h.word.queue != stream_queue[h.word.txn] | h.word.len != stream_len[h.word.txn];
  undefine ingress[s].held;
end;

procedure push_descriptor(s: side_t);
var q: queue_t;
    d: descriptor_t;
begin
  q := ingress[s].queue;
  assert ring[s][q].count < FIFO "descriptor FIFO overflow";
  d.start := ingress[s].start;
  d.len := ingress[s].len;
  d.crc := ingress[s].crc;
  d.seq := ring[s][q].pushes;
  ring[s][q].fifo[ring[s][q].count] := d;
  ring[s][q].count := ring[s][q].count + 1;
  ring[s][q].pushes := ring[s][q].pushes + 1;
  ingress[s].state := WAIT_HEADER;
  undefine ingress[s].queue;
  undefine ingress[s].start;
  undefine ingress[s].len;
  undefine ingress[s].next;
  undefine ingress[s].crc;
end;

function fits(s: side_t; h: link_beat_t): boolean;
var q: queue_t;
begin
  q := h.word.queue;
  return used(ring[s][q]) + h.word.len + 1 <= RING & ring[s][q].count < FIFO;
end;

ruleset s: side_t do
  rule "ingress accepts beat"
    !frozen & link[s].count > 0 & ingress[s].state != HOLD
  ==>
  var b: link_beat_t;
      q: queue_t;
      i: index_t;
  begin
    b := link[s].entry[0];
    link_pop(s);
    switch ingress[s].state
    case HUNT, WAIT_HEADER:
      if !b.first then
        if ingress[s].state = WAIT_HEADER then
          freeze_with(FORMAT_ERROR);
        endif;
      elsif !b.parity_ok then
        freeze_with(PARITY_ERROR);
      else
        if fits(s, b) then
          admit(s, b);
          if b.word.len = 0 then
            push_descriptor(s);
          else
            ingress[s].state := WAIT_DATA;
          endif;
        else
          ingress[s].state := HOLD;
          ingress[s].held := b;
        endif;
      endif;
    case WAIT_DATA:
      if b.first then
        freeze_with(FORMAT_ERROR);
      elsif !b.parity_ok then
        freeze_with(PARITY_ERROR);
      else
        ingress[s].next := ingress[s].next + 1;
        q := ingress[s].queue;
        i := slot(ingress[s].start, ingress[s].next);
        assert ring[s][q].owner[i] = RESERVED "data beat written into a slot it does not own";
        ring[s][q].word[i] := b.word;
        ring[s][q].owner[i] := STORED;
        if b.word.value = 1 then
          ingress[s].crc.dirty := true;
        endif;
        if ingress[s].next = ingress[s].len then
          push_descriptor(s);
        endif;
      endif;
    else
      error "ingress in unexpected state";
    endswitch;
  endrule;

  rule "ingress admits held header"
    !frozen & ingress[s].state = HOLD & fits(s, ingress[s].held)
  ==>
  var h: link_beat_t;
  begin
    h := ingress[s].held;
    admit(s, h);
    if h.word.len = 0 then
      push_descriptor(s);
    else
      ingress[s].state := WAIT_DATA;
    endif;
  endrule;
endruleset;

-- queue manager: free message from the compare
ruleset s: side_t do
  rule "queue manager frees slots"
    free_count[s] > 0
  ==>
  var m: free_message_t;
  begin
    m := free_pipe[s][0];
    free_pop(s);
    alias r: ring[s][m.queue] do
      if used(r) < m.slots then
        error "free message for slots that are not allocated";
      endif;
      assert r.free.index = m.start "slots freed out of order";
      for beat: len_t do
        if beat < m.slots then
          assert r.owner[slot(m.start, beat)] = READ "slot freed before its read";
          r.owner[slot(m.start, beat)] := FREE;
          undefine r.word[slot(m.start, beat)];
        endif;
      endfor;
      r.free := advance(r.free, m.slots);
    endalias;
  endrule;
endruleset;

-- skew timeout, abstracted to any moment at which one side leads a queue
ruleset q: queue_t do
  rule "skew timeout"
    mode != CLEAN & !frozen & ring[0][q].pushes != ring[1][q].pushes
  ==>
  begin
    freeze_with(SKEW_TIMEOUT);
  endrule;
endruleset;

-- scheduler: grant, pop both heads, read commands on credit
procedure pop_head(s: side_t; q: queue_t);
begin
  for i: 0..FIFO-2 do
    if i + 1 < ring[s][q].count then
      ring[s][q].fifo[i] := ring[s][q].fifo[i+1];
    endif;
  endfor;
  ring[s][q].count := ring[s][q].count - 1;
  undefine ring[s][q].fifo[ring[s][q].count];
end;

function eligible(q: queue_t): boolean;
begin
  return ring[0][q].count > 0 & ring[1][q].count > 0;
end;

function rr_choice(): queue_t;
var q: queue_t;
begin
  for k: 0..QUEUES-1 do
    q := (round_robin + k) % QUEUES;
    if eligible(q) then
      return q;
    endif;
  endfor;
  error "no eligible queue";
  return 0;
end;

rule "scheduler grants"
  !frozen & !active & exists q: queue_t do eligible(q) endexists
==>
var q: queue_t;
begin
  q := rr_choice();
  current.queue := q;
  current.a := ring[0][q].fifo[0];
  current.b := ring[1][q].fifo[0];
  assert current.a.seq = current.b.seq "pairing out of push order";
  current.len := current.a.len;
  current.beat := 0;
  pop_head(0, q);
  pop_head(1, q);
  active := true;
  round_robin := (q + 1) % QUEUES;
endrule;

rule "scheduler takes returned credit"
  credit_returns > 0
==>
begin
  credits := credits + 1;
  credit_returns := credit_returns - 1;
endrule;

rule "scheduler issues read command"
  active & credits > 0 & read_count < PIPE_DEPTH
==>
var q: queue_t;
    ia: index_t;
    ib: index_t;
begin
  q := current.queue;
  current.b_owned := current.beat <= current.b.len;
  ia := slot(current.a.start, current.beat);
  ib := slot(current.b.start, current.beat);
  assert ring[0][q].owner[ia] = STORED "read command for an unwritten slot of side A";
  ring[0][q].owner[ia] := READING;
  if current.b_owned then
    assert ring[1][q].owner[ib] = STORED "read command for an unwritten slot of side B";
    ring[1][q].owner[ib] := READING;
  endif;
  read_pipe[read_count] := current;
  read_count := read_count + 1;
  credits := credits - 1;
  if current.beat = current.len then
    active := false;
    undefine current;
  else
    current.beat := current.beat + 1;
  endif;
endrule;

-- bank port 1: both banks read the same beat
rule "banks read"
  read_count > 0 & compare_count < PIPE_DEPTH
==>
var c: read_command_t;
    d: read_data_t;
    ia: index_t;
    ib: index_t;
begin
  c := read_pipe[0];
  read_pop();
  ia := slot(c.a.start, c.beat);
  ib := slot(c.b.start, c.beat);
  assert ring[0][c.queue].owner[ia] = READING "side A slot changed owner during its read";
  ring[0][c.queue].owner[ia] := READ;
  d.word_a := ring[0][c.queue].word[ia];
  if c.b_owned then
    assert ring[1][c.queue].owner[ib] = READING "side B slot changed owner during its read";
    ring[1][c.queue].owner[ib] := READ;
  endif;
  -- a read past side B's own transaction returns whatever the slot holds
  if c.b_owned | ring[1][c.queue].owner[ib] = STORED | ring[1][c.queue].owner[ib] = READING | ring[1][c.queue].owner[ib] = READ then
    d.word_b := ring[1][c.queue].word[ib];
  else
    d.word_b := d.word_a;
    d.word_b.value := 1 - d.word_a.value;
  endif;
  d.command := c;
  compare_pipe[compare_count] := d;
  compare_count := compare_count + 1;
endrule;

-- compare and release
rule "compare beat"
  compare_count > 0
  & free_count[0] < FREE_QUEUE_DEPTH & free_count[1] < FREE_QUEUE_DEPTH
==>
var d: read_data_t;
    r: release_beat_t;
    header: boolean;
begin
  d := compare_pipe[0];
  compare_pop();
  header := d.command.beat = 0;

  switch compare.state
  case EXPECT_HEADER:
    if !header then
      error "data beat where the compare expects a header";
    endif;
    if frozen then
      return_credit();
      if d.command.len > 0 then
        compare.state := DROPPING;
        compare.remaining := d.command.len;
      endif;
    elsif d.word_a = d.word_b & d.command.a.crc = d.command.b.crc then
      r.first := true;
      r.word := d.word_a;
      r.word_b := d.word_b;
      r.poisoned := false;
      assert release_count < RELEASE_DEPTH "release FIFO overflow";
      release_fifo[release_count] := r;
      release_count := release_count + 1;
      if FREE_AT_HEADER | d.command.len = 0 then
        send_free(d.command.queue, d.command.a, d.command.b, d.command.len);
      endif;
      if d.command.len > 0 then
        compare.state := PASSING;
        compare.remaining := d.command.len;
        compare.poisoned := false;
      endif;
    else
      if d.word_a != d.word_b then
        freeze_with(HEADER_MISMATCH);
      else
        freeze_with(CRC_MISMATCH);
      endif;
      return_credit();
      if d.command.len > 0 then
        compare.state := DROPPING;
        compare.remaining := d.command.len;
      endif;
    endif;

  case PASSING:
    if header then
      error "header where the compare expects a data beat";
    endif;
    if d.word_a != d.word_b then
      compare.poisoned := true;
    endif;
    r.first := false;
    r.word := d.word_a;
    r.word_b := d.word_b;
    r.poisoned := compare.poisoned;
    assert release_count < RELEASE_DEPTH "release FIFO overflow";
    release_fifo[release_count] := r;
    release_count := release_count + 1;
    compare.remaining := compare.remaining - 1;
    if compare.remaining = 0 then
      if compare.poisoned then
        freeze_with(DATA_MISMATCH);
      elsif !FREE_AT_HEADER then
        send_free(d.command.queue, d.command.a, d.command.b, d.command.len);
      endif;
      compare.state := EXPECT_HEADER;
      undefine compare.remaining;
      undefine compare.poisoned;
    endif;

  case DROPPING:
    if header then
      error "header where the compare drops data beats";
    endif;
    return_credit();
    compare.remaining := compare.remaining - 1;
    if compare.remaining = 0 then
      compare.state := EXPECT_HEADER;
      undefine compare.remaining;
    endif;
  endswitch;
endrule;

-- release link and the port block behind it
rule "release link transfers beat"
  release_count > 0
==>
var r: release_beat_t;
    q: queue_t;
begin
  r := release_fifo[0];
  release_pop();
  return_credit();

  if r.first then
    if sink.expect_data then
      error "header released inside a transaction";
    endif;
    assert !sink.data_frozen "transaction released after a data mismatch";
    assert !r.poisoned "header released with inverted parity";
    assert r.word = r.word_b "header released without an equal side B copy";
    q := r.word.queue;
    if mode = RESET then
      if !isundefined(sink.last_txn[q]) then
        assert r.word.txn > sink.last_txn[q] "queue released out of push order";
      endif;
    else
      assert r.word.txn = nth_in_queue(q, sink.released[q]) "queue released out of push order";
    endif;
    assert r.word.value = 0 & r.word.len = stream_len[r.word.txn] & q = stream_queue[r.word.txn] "diverged header released";
    sink.last_txn[q] := r.word.txn;
    if sink.released[q] < TXNS then
      sink.released[q] := sink.released[q] + 1;
    endif;
    sink.queue := q;
    if r.word.len > 0 then
      sink.expect_data := true;
      sink.remaining := r.word.len;
      sink.poisoned := false;
    else
      undefine sink.queue;
    endif;
  else
    if !sink.expect_data then
      error "data beat released outside a transaction";
    endif;
    assert r.word.txn = sink.last_txn[sink.queue] "data beat from another transaction";
    assert r.word.beat = r.word_b.beat & r.word.txn = r.word_b.txn "data beat paired with the wrong side B beat";
    if sink.poisoned then
      assert r.poisoned "beat after a mismatched beat released with good parity";
    endif;
    if !r.poisoned then
      assert r.word = r.word_b "data beat released with good parity but no equal side B copy";
    endif;
    sink.poisoned := r.poisoned;
    sink.remaining := sink.remaining - 1;
    if sink.remaining = 0 then
      if sink.poisoned then
        sink.data_frozen := true;
      endif;
      sink.expect_data := false;
      undefine sink.remaining;
      undefine sink.poisoned;
      undefine sink.queue;
    endif;
  endif;
endrule;

-- bank upset after ingress, caught only by the beat compare
ruleset s: side_t; q: queue_t; i: index_t do
  rule "bank upset"
    mode = FAULT & !fault_used & (ring[s][q].owner[i] = STORED | ring[s][q].owner[i] = READING)
  ==>
  begin
    ring[s][q].word[i].value := 1 - ring[s][q].word[i].value;
    fault_used := true;
  endrule;
endruleset;

-- core reset at any moment; senders carry on and ingress hunts for the next header
rule "core reset"
  mode = RESET & !reset_used
==>
begin
  reset_used := true;
  clear_block();
  sink.expect_data := false;
  undefine sink.remaining;
  undefine sink.poisoned;
  undefine sink.queue;
  sink.data_frozen := false;
endrule;

-- end states
function drained(): boolean;
begin
  return !active & read_count = 0 & compare_count = 0 & release_count = 0
         & compare.state = EXPECT_HEADER & free_count[0] = 0 & free_count[1] = 0;
end;

function all_released(): boolean;
begin
  for q: queue_t do
    if sink.released[q] != queue_total(q) then
      return false;
    endif;
  endfor;
  return !sink.expect_data;
end;

rule "quiescent"
  drained()
  & (mode = CLEAN & all_released()
     | mode != CLEAN & frozen
     | mode != CLEAN & sender[0].txn = TXNS & sender[1].txn = TXNS
       & link[0].count = 0 & link[1].count = 0
       & (forall s: side_t do forall q: queue_t do ring[s][q].count = 0 endforall endforall)
       & (forall s: side_t do ingress[s].state = WAIT_HEADER | ingress[s].state = HUNT endforall))
==>
begin
endrule;

invariant "credits conserved"
  credits + credit_returns + read_count + compare_count + release_count = RELEASE_DEPTH;

invariant "ring within depth"
  forall s: side_t do forall q: queue_t do used(ring[s][q]) <= RING endforall endforall;

invariant "passed transaction owes its beats"
  compare.state = PASSING -> (active | read_count > 0 | compare_count > 0);

liveness "every transaction released"
  mode != CLEAN | all_released();

liveness "passed transaction completes"
  compare.state != PASSING & !sink.expect_data;

cover "header held for ring space"
  exists s: side_t do ingress[s].state = HOLD & ring[s][ingress[s].held.word.queue].count < FIFO endexists;

cover "header held for a descriptor entry"
  exists s: side_t do ingress[s].state = HOLD & ring[s][ingress[s].held.word.queue].count = FIFO endexists;

cover "both queues eligible"
  eligible(0) & eligible(1);

cover "passed transaction completes after freeze"
  frozen & compare.state = PASSING;

cover "beat released with inverted parity"
  release_count > 0 & release_fifo[0].poisoned;

cover "read past side B's transaction"
  read_count > 0 & !read_pipe[0].b_owned;

cover "data beat dropped while hunting"
  reset_used & exists s: side_t do ingress[s].state = HUNT & link[s].count > 0 & !link[s].entry[0].first endexists;

cover "all released in clean mode"
  mode = CLEAN & all_released();

cover "parity freeze" cause = PARITY_ERROR;
cover "format freeze" cause = FORMAT_ERROR;
cover "header freeze" cause = HEADER_MISMATCH;
cover "CRC freeze" cause = CRC_MISMATCH;
cover "data freeze" cause = DATA_MISMATCH;
cover "skew freeze" cause = SKEW_TIMEOUT;
