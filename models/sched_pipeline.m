-- Weald-IOV scheduling pipeline, one rule firing per clock cycle

const
  QUEUES: 2;
  FIFO: 4;
  MAX_LEN: 2;
  RING: 4;
  RELEASE_DEPTH: 8;
  STAGES: 4;
  LEAD: 1;
  STALE_FLAGS: false;

type
  side_t: 0..1;
  queue_t: 0..QUEUES-1;
  len_t: 0..MAX_LEN;
  count_t: 0..FIFO;
  used_t: 0..RING;
  credit_t: 0..RELEASE_DEPTH;
  choice_t: 0..QUEUES*(MAX_LEN+1);
  stage_t: 0..STAGES-1;
  mode_t: enum { CLEAN, FAULT };
  fault_t: enum { NO_FAULT, CAUSE_ELSEWHERE, HEADER_FAILS, DATA_DIFFERS };
  phase_t: enum { IDLE, HELD, BUSY };
  compare_state_t: enum { EXPECT_HEADER, PASSING, DROPPING };

  transaction_t: record
    queue: queue_t;
    len: len_t;
  end;

  ingress_t: record
    phase: phase_t;
    txn: transaction_t;
    remaining: len_t;
    push: boolean;
    push_txn: transaction_t;
  end;

  beat_t: record
    valid: boolean;
    queue: queue_t;
    first: boolean;
    last: boolean;
    len: len_t;
  end;

  current_t: record
    valid: boolean;
    queue: queue_t;
    len: len_t;
    next: len_t;
  end;

  state_t: record
    mode: mode_t;

    -- ingress and stream
    ingress: array [side_t] of ingress_t;
    pending: array [0..LEAD-1] of transaction_t;
    pending_count: 0..LEAD;
    leader: side_t;

    -- queue manager tables
    count: array [side_t] of array [queue_t] of count_t;
    heads: array [queue_t] of array [0..FIFO-1] of len_t;
    used: array [side_t] of array [queue_t] of used_t;

    -- scheduler
    request: array [queue_t] of boolean;
    round_robin: queue_t;
    current: current_t;
    credits: credit_t;

    -- read pipeline: address, read, compare, transport
    stage: array [stage_t] of beat_t;
    compare: compare_state_t;
    poisoned: boolean;

    -- release
    release_count: 0..RELEASE_DEPTH;
    frozen: boolean;
  end;

var
  st: state_t;

function decode(c: choice_t): transaction_t;
var t: transaction_t;
begin
  t.queue := (c - 1) / (MAX_LEN + 1);
  t.len := (c - 1) % (MAX_LEN + 1);
  return t;
end;

function list_length(x: state_t; q: queue_t): count_t;
begin
  if x.count[0][q] > x.count[1][q] then
    return x.count[0][q];
  endif;
  return x.count[1][q];
end;

function fits(x: state_t; s: side_t; t: transaction_t): boolean;
var admitted: 0..1;
begin
  admitted := 0;
  if x.ingress[s].push & x.ingress[s].push_txn.queue = t.queue then
    admitted := 1;
  endif;
  return x.used[s][t.queue] + t.len + 1 <= RING & x.count[s][t.queue] + admitted < FIFO;
end;

function in_flight(x: state_t): 0..STAGES;
var n: 0..STAGES;
begin
  n := 0;
  for i: stage_t do
    if x.stage[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function heads_present(x: state_t; q: queue_t): boolean;
begin
  return x.count[0][q] > 0 & x.count[1][q] > 0;
end;

-- a side may offer a header only when its x.ingress is idle and the stream allows it
function offer_allowed(x: state_t; s: side_t; c: choice_t; other: choice_t): boolean;
var t: transaction_t;
begin
  if c = 0 then
    return true;
  endif;
  if x.frozen | x.ingress[s].phase != IDLE then
    return false;
  endif;
  t := decode(c);
  if t.len != 0 & t.len != MAX_LEN then
    return false;
  endif;
  if x.pending_count > 0 & x.leader != s then
    return t = x.pending[0];
  endif;
  if x.pending_count = 0 & other != 0 then
    return c = other;
  endif;
  return x.pending_count < LEAD;
end;

ruleset m: mode_t do
  startstate "reset"
  begin
    st.mode := m;
    for s: side_t do
      st.ingress[s].phase := IDLE;
      undefine st.ingress[s].txn;
      undefine st.ingress[s].remaining;
      st.ingress[s].push := false;
      undefine st.ingress[s].push_txn;
      for q: queue_t do
        st.count[s][q] := 0;
        st.used[s][q] := 0;
      endfor;
    endfor;
    undefine st.pending;
    st.pending_count := 0;
    undefine st.leader;
    undefine st.heads;
    for q: queue_t do
      st.request[q] := false;
    endfor;
    st.round_robin := 0;
    st.current.valid := false;
    undefine st.current.queue;
    undefine st.current.len;
    undefine st.current.next;
    st.credits := RELEASE_DEPTH;
    for i: stage_t do
      st.stage[i].valid := false;
      undefine st.stage[i].queue;
      undefine st.stage[i].first;
      undefine st.stage[i].last;
      undefine st.stage[i].len;
    endfor;
    st.compare := EXPECT_HEADER;
    undefine st.poisoned;
    st.release_count := 0;
    st.frozen := false;
  endstartstate;
endruleset;

procedure clock(var x: state_t; choice_a: choice_t; choice_b: choice_t; ready: boolean; fault: fault_t);
var
  pop: boolean;
  pop_queue: queue_t;
  issue: boolean;
  issued: beat_t;
  returned: 0..2;
  detected: boolean;
  free: boolean;
  free_queue: queue_t;
  free_slots: 1..MAX_LEN+1;
  passed: beat_t;
  next_count: array [side_t] of array [queue_t] of count_t;
  next_used: array [side_t] of array [queue_t] of used_t;
  next_request: array [queue_t] of boolean;
  next_ingress: array [side_t] of ingress_t;
  offer: array [side_t] of choice_t;
  t: transaction_t;
  q: queue_t;
  found: boolean;
  nonzero: array [side_t] of boolean;
  work: boolean;
begin
  returned := 0;
  detected := false;
  free := false;
  issue := false;
  pop := false;
  undefine pop_queue;
  undefine free_queue;
  undefine free_slots;
  next_count := x.count;
  next_used := x.used;
  next_ingress := x.ingress;
  offer[0] := choice_a;
  offer[1] := choice_b;

  if fault = CAUSE_ELSEWHERE then
    detected := true;
  endif;

  -- release port and FIFO
  if x.release_count > 0 & ready then
    x.release_count := x.release_count - 1;
    returned := returned + 1;
  endif;
  if x.stage[3].valid then
    assert x.release_count < RELEASE_DEPTH "release FIFO overflow";
    x.release_count := x.release_count + 1;
  endif;

  -- x.compare x.stage
  passed := x.stage[2];
  if x.stage[2].valid then
    if x.stage[2].first then
      if x.compare != EXPECT_HEADER then
        error "header where the x.compare expects a data beat";
      endif;
      if x.frozen | fault = HEADER_FAILS then
        if fault = HEADER_FAILS then
          detected := true;
        endif;
        passed.valid := false;
        returned := returned + 1;
        if !x.stage[2].last then
          x.compare := DROPPING;
        endif;
      elsif !x.stage[2].last then
        x.compare := PASSING;
        x.poisoned := false;
      endif;
      if x.stage[2].last & !x.frozen & fault != HEADER_FAILS then
        free := true;
      endif;
    else
      switch x.compare
      case EXPECT_HEADER:
        error "data beat where the x.compare expects a header";
      case DROPPING:
        passed.valid := false;
        returned := returned + 1;
      case PASSING:
        if fault = DATA_DIFFERS then
          x.poisoned := true;
        endif;
        if x.stage[2].last then
          if x.poisoned then
            detected := true;
          else
            free := true;
          endif;
        endif;
      endswitch;
      if x.stage[2].last then
        x.compare := EXPECT_HEADER;
        undefine x.poisoned;
      endif;
    endif;
    if free then
      free_queue := x.stage[2].queue;
      free_slots := x.stage[2].len + 1;
    endif;
  endif;
  if !passed.valid then
    undefine passed.queue;
    undefine passed.first;
    undefine passed.last;
    undefine passed.len;
  endif;

  -- pipeline registers move on
  x.stage[3] := passed;
  x.stage[2] := x.stage[1];
  x.stage[1] := x.stage[0];

  -- scheduler: issue the next beat, or grant in the cycle after the last one
  work := x.current.valid | !x.frozen & exists k: queue_t do heads_present(x, k) endexists;
  issued.valid := false;
  if x.current.valid then
    if x.credits > 0 then
      issue := true;
      issued.valid := true;
      issued.queue := x.current.queue;
      issued.first := false;
      issued.len := x.current.len;
      issued.last := x.current.next = x.current.len;
      if x.current.next = x.current.len then
        x.current.valid := false;
        undefine x.current.queue;
        undefine x.current.len;
        undefine x.current.next;
      else
        x.current.next := x.current.next + 1;
      endif;
    endif;
  elsif !x.frozen & x.credits > 0 then
    found := false;
    for k: 0..QUEUES-1 do
      q := (x.round_robin + k) % QUEUES;
      if !found & x.request[q] then
        found := true;
        pop_queue := q;
      endif;
    endfor;
    if found then
      q := pop_queue;
      assert x.count[0][q] > 0 & x.count[1][q] > 0 "grant to a queue with an absent head";
      pop := true;
      issue := true;
      x.round_robin := (q + 1) % QUEUES;
      next_count[0][q] := x.count[0][q] - 1;
      next_count[1][q] := x.count[1][q] - 1;
      issued.valid := true;
      issued.queue := q;
      issued.first := true;
      issued.len := x.heads[q][0];
      issued.last := x.heads[q][0] = 0;
      if x.heads[q][0] > 0 then
        x.current.valid := true;
        x.current.queue := q;
        x.current.len := x.heads[q][0];
        x.current.next := 1;
      endif;
      for i: 0..FIFO-2 do
        if isundefined(x.heads[q][i+1]) then
          undefine x.heads[q][i];
        else
          x.heads[q][i] := x.heads[q][i+1];
        endif;
      endfor;
      undefine x.heads[q][FIFO-1];
    endif;
  endif;
  if !issued.valid then
    undefine issued.queue;
    undefine issued.first;
    undefine issued.last;
    undefine issued.len;
  endif;
  x.stage[0] := issued;

  assert issue = (x.credits > 0 & work) "read command bubble with credit and a ready queue";

  if issue then
    x.credits := x.credits - 1;
  endif;
  assert x.credits + returned <= RELEASE_DEPTH "credit returned twice";
  x.credits := x.credits + returned;

  -- descriptor push in the write x.stage
  for s: side_t do
    if x.ingress[s].push then
      t := x.ingress[s].push_txn;
      assert x.count[s][t.queue] < FIFO "descriptor FIFO overflow";
      -- the side that pushes first appends the length, the other must match it
      if next_count[s][t.queue] >= next_count[1-s][t.queue] then
        x.heads[t.queue][next_count[s][t.queue]] := t.len;
      else
        assert x.heads[t.queue][next_count[s][t.queue]] = t.len "pairing out of push order";
      endif;
      next_count[s][t.queue] := next_count[s][t.queue] + 1;
      next_ingress[s].push := false;
      undefine next_ingress[s].push_txn;
    endif;
  endfor;

  -- x.ingress x.stage: data beats, held headers, new headers
  for s: side_t do
    if !x.frozen then
      switch x.ingress[s].phase
      case BUSY:
        next_ingress[s].remaining := x.ingress[s].remaining - 1;
        if x.ingress[s].remaining = 1 then
          next_ingress[s].push := true;
          next_ingress[s].push_txn := x.ingress[s].txn;
          next_ingress[s].phase := IDLE;
          undefine next_ingress[s].txn;
          undefine next_ingress[s].remaining;
        endif;
      case HELD, IDLE:
        if x.ingress[s].phase = HELD | offer[s] != 0 then
          if x.ingress[s].phase = HELD then
            t := x.ingress[s].txn;
          else
            t := decode(offer[s]);
          endif;
          if fits(x, s, t) then
            next_used[s][t.queue] := next_used[s][t.queue] + t.len + 1;
            if t.len = 0 then
              next_ingress[s].push := true;
              next_ingress[s].push_txn := t;
              next_ingress[s].phase := IDLE;
              undefine next_ingress[s].txn;
            else
              next_ingress[s].phase := BUSY;
              next_ingress[s].txn := t;
              next_ingress[s].remaining := t.len;
            endif;
          else
            next_ingress[s].phase := HELD;
            next_ingress[s].txn := t;
          endif;
        endif;
      endswitch;
    endif;
  endfor;

  -- stream bookkeeping: both sides offer the same sequence of headers
  if x.pending_count = 0 then
    if choice_a != 0 & choice_b = 0 | choice_a = 0 & choice_b != 0 then
      if choice_a != 0 then
        x.leader := 0;
      else
        x.leader := 1;
      endif;
      x.pending[0] := decode(offer[x.leader]);
      x.pending_count := 1;
    endif;
  else
    if offer[1-x.leader] != 0 then
      for i: 0..LEAD-1 do
        if i + 1 < x.pending_count then
          x.pending[i] := x.pending[i+1];
        endif;
      endfor;
      undefine x.pending[LEAD-1];
      x.pending_count := x.pending_count - 1;
    endif;
    if offer[x.leader] != 0 then
      x.pending[x.pending_count] := decode(offer[x.leader]);
      x.pending_count := x.pending_count + 1;
    endif;
    if x.pending_count = 0 then
      undefine x.leader;
    endif;
  endif;

  -- slots freed by the x.compare pass, seen by x.ingress in the next cycle
  if free then
    for s: side_t do
      assert next_used[s][free_queue] >= free_slots "ring slots freed twice";
      next_used[s][free_queue] := next_used[s][free_queue] - free_slots;
    endfor;
  endif;

  -- x.request flags registered from the counts of the next cycle
  for k: queue_t do
    for s: side_t do
      if STALE_FLAGS then
        nonzero[s] := x.count[s][k] > 0;
      else
        nonzero[s] := x.ingress[s].push & x.ingress[s].push_txn.queue = k
                      | x.count[s][k] >= 2
                      | x.count[s][k] = 1 & !(pop & pop_queue = k);
      endif;
    endfor;
    next_request[k] := nonzero[0] & nonzero[1];
  endfor;

  x.count := next_count;
  x.used := next_used;
  x.ingress := next_ingress;
  x.request := next_request;
  if detected then
    x.frozen := true;
  endif;
end;

function offers_allowed(x: state_t; choice_a: choice_t; choice_b: choice_t): boolean;
begin
  return (choice_a = 0 | !x.frozen & x.ingress[0].phase = IDLE)
         & (choice_b = 0 | !x.frozen & x.ingress[1].phase = IDLE)
         & offer_allowed(x, 0, choice_a, choice_b) & offer_allowed(x, 1, choice_b, choice_a);
end;

-- drain check: stop new traffic, hold rel_ready high and let the lagging side
-- finish the stream
function drained(x: state_t): boolean;
begin
  return !x.current.valid & in_flight(x) = 0 & x.release_count = 0
         & (x.frozen | x.pending_count = 0
            & (forall s: side_t do x.ingress[s].phase = IDLE & !x.ingress[s].push endforall)
            & (forall q: queue_t do x.count[0][q] = 0 & x.count[1][q] = 0 endforall));
end;

-- Each drain cycle must lower this count of outstanding work, weighted by how
-- far each item is from the release port, so every drain path ends drained.
function descriptor_weight(len: len_t): 0..64;
begin
  return 4 * (len + 1);
end;

function potential(x: state_t): 0..2000;
var p: 0..2000;
begin
  p := x.release_count;
  for i: stage_t do
    if x.stage[i].valid then
      p := p + STAGES + 1 - i;
    endif;
  endfor;
  if x.current.valid then
    p := p + 6 * (x.current.len - x.current.next + 1);
  endif;
  for q: queue_t do
    for i: 0..FIFO-1 do
      for s: side_t do
        if i < x.count[s][q] then
          p := p + descriptor_weight(x.heads[q][i]);
        endif;
      endfor;
    endfor;
  endfor;
  for s: side_t do
    if x.ingress[s].push then
      p := p + descriptor_weight(x.ingress[s].push_txn.len) + 1;
    endif;
    switch x.ingress[s].phase
    case BUSY:
      p := p + descriptor_weight(x.ingress[s].txn.len) + 1 + x.ingress[s].remaining;
    case HELD:
      p := p + descriptor_weight(x.ingress[s].txn.len) + 2 + x.ingress[s].txn.len;
    endswitch;
  endfor;
  for i: 0..LEAD-1 do
    if i < x.pending_count then
      p := p + descriptor_weight(x.pending[i].len) + 3 + x.pending[i].len;
    endif;
  endfor;
  return p;
end;

function drains(x: state_t): boolean;
var y: state_t;
    offer: array [side_t] of choice_t;
begin
  if drained(x) then
    return true;
  endif;
  y := x;
  for s: side_t do
    offer[s] := 0;
    if y.pending_count > 0 & y.leader != s & y.ingress[s].phase = IDLE & !y.frozen then
      offer[s] := y.pending[0].queue * (MAX_LEN + 1) + y.pending[0].len + 1;
    endif;
  endfor;
  clock(y, offer[0], offer[1], true, NO_FAULT);
  return potential(y) < potential(x);
end;

ruleset ready: boolean; choice_a: choice_t; choice_b: choice_t do
  rule "clock"
    (!ready | st.release_count > 0) & offers_allowed(st, choice_a, choice_b)
  ==>
  begin
    clock(st, choice_a, choice_b, ready, NO_FAULT);
  endrule;
endruleset;

ruleset fault: fault_t; ready: boolean; choice_a: choice_t; choice_b: choice_t do
  rule "clock with fault"
    st.mode = FAULT & fault != NO_FAULT
    & (fault != CAUSE_ELSEWHERE | !st.frozen)
    & (fault != HEADER_FAILS | st.stage[2].valid & st.stage[2].first & !st.frozen)
    & (fault != DATA_DIFFERS | st.stage[2].valid & !st.stage[2].first & st.compare = PASSING)
    & (!ready | st.release_count > 0) & offers_allowed(st, choice_a, choice_b)
  ==>
  begin
    clock(st, choice_a, choice_b, ready, fault);
  endrule;
endruleset;

invariant "request flags match the heads"
  forall q: queue_t do st.request[q] = heads_present(st, q) endforall;

invariant "credits conserved"
  st.credits + in_flight(st) + st.release_count = RELEASE_DEPTH;

invariant "heads list covers both sides"
  forall q: queue_t do forall i: 0..FIFO-1 do
    (i < list_length(st, q)) = !isundefined(st.heads[q][i])
  endforall endforall;

invariant "pipeline drains"
  drains(st);

cover "header held for ring space"
  exists s: side_t do st.ingress[s].phase = HELD
    & st.used[s][st.ingress[s].txn.queue] + st.ingress[s].txn.len + 1 > RING endexists;

cover "header held for a descriptor entry"
  exists s: side_t do st.ingress[s].phase = HELD & st.count[s][st.ingress[s].txn.queue] = FIFO endexists;

cover "grant in the cycle after the last issue with both queues ready"
  !st.current.valid & st.stage[0].valid & st.stage[0].last & heads_present(st, 0) & heads_present(st, 1) & st.credits > 0;

cover "credit stall"
  st.credits = 0 & st.current.valid;

cover "release FIFO full"
  st.release_count = RELEASE_DEPTH;

cover "passed transaction completes after freeze"
  st.frozen & st.compare = PASSING;

cover "poisoned transaction"
  st.compare = PASSING & !isundefined(st.poisoned) & st.poisoned;
