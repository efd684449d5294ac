const
  PEERS: 2;
  SLOTS: 5;
  SEQS: 16;
  HALF: 8;
  INIT: 0;
  ENGINES: 2;
  QUEUE: 2;
  PLACES: 2;
  WRITES: 2;
  OUTQ: 2;
  BUDGET: 6;
  OFFSETS: 5;

type
  peer_t: scalarset(PEERS);
  engine_t: scalarset(ENGINES);
  slot_t: 0..SLOTS-1;
  seq_t: 0..SEQS-1;
  count_t: 0..SLOTS;
  qidx_t: 0..QUEUE-1;
  qcount_t: 0..QUEUE;
  pidx_t: 0..PLACES-1;

  op_kind_t: enum { op_header, op_reset };
  loop_kind_t: enum { l_op, l_insert_wb, l_release_wb };
  walker_state_t: enum { w_idle, w_walking, w_link_new, w_link_prev, w_wb_req, w_wb_sent };
  drainer_state_t: enum { r_idle, r_running, r_wb_req, r_wb_sent };
  place_kind_t: enum { drain, flush };

  entry_t: record
    valid: boolean;
    expected: seq_t;
    tail_seq: seq_t;
    head: slot_t;
    tail: slot_t;
    count: count_t;
    head_tag: seq_t;
  end;

  qentry_t: record
    kind: op_kind_t;
    peer: peer_t;
    seq: seq_t;
    issued: boolean;
    held: boolean;
  end;

  loop_t: record
    valid: boolean;
    kind: loop_kind_t;
    index: qidx_t;
    peer: peer_t;
    engine: engine_t;
    read: entry_t;
  end;

  wreg_t: record
    valid: boolean;
    peer: peer_t;
    entry: entry_t;
  end;

  walker_t: record
    state: walker_state_t;
    peer: peer_t;
    seq: seq_t;
    expected: seq_t;
    slot: slot_t;
    prev: slot_t;
    prev_seq: seq_t;
    cur: slot_t;
    linked: boolean;
    new_head: boolean;
    wait: 0..WRITES;
  end;

  place_t: record
    kind: place_kind_t;
    peer: peer_t;
    head: slot_t;
    tail: slot_t;
    expected: seq_t;
    epoch: boolean;
    wait: 0..WRITES;
  end;

  drainer_t: record
    state: drainer_state_t;
    cur: slot_t;
    drained: count_t;
    at_stop: boolean;
    gap_tag: seq_t;
  end;

  record_t: record
    seq: seq_t;
    next: slot_t;
  end;

  match_t: record
    peer: peer_t;
    seq: seq_t;
    epoch: boolean;
  end;

  rwrite_t: record
    slot: slot_t;
    data: record_t;
  end;

var
  queue: array [qidx_t] of qentry_t;
  queued: qcount_t;
  loop: loop_t;
  wreg1: wreg_t;
  wreg2: wreg_t;
  bank: array [peer_t] of entry_t;

  walker: array [engine_t] of walker_t;
  place: array [pidx_t] of place_t;
  places: 0..PLACES;
  drainer: drainer_t;

  writes: array [0..WRITES-1] of rwrite_t;
  writes_queued: 0..WRITES;
  records: array [slot_t] of record_t;
  match: array [slot_t] of match_t;
  is_free: array [slot_t] of boolean;
  used_slots: 0..SLOTS;
  out_queued: 0..OUTQ;

  budget: 0..BUDGET;
  next_out: array [peer_t] of seq_t;
  epoch: array [peer_t] of boolean;
  buffered: array [peer_t] of array [seq_t] of boolean;
  halted: boolean;

  frees: 0..4;

function dist(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQS - b) % SEQS;
end;

function plus(a: seq_t; n: 0..SEQS): seq_t;
begin
  return (a + n) % SEQS;
end;

function released(p: peer_t; q: seq_t): boolean;
begin
  return dist(next_out[p], q) >= 1 & dist(next_out[p], q) <= HALF;
end;

-- ownership seen by the loop, where a flush place owns no peer

function owned(p: peer_t): boolean;
begin
  return (exists i: pidx_t do i < places & place[i].kind = drain & place[i].peer = p endexists)
    | exists w: engine_t do walker[w].state != w_idle & walker[w].peer = p endexists;
end;

function walker_idle(): boolean;
begin
  return exists w: engine_t do walker[w].state = w_idle endexists;
end;

-- allocator

function free_count(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if is_free[s] then n := n + 1; endif;
  endfor;
  return n;
end;

function allocate(): slot_t;
begin
  for s: slot_t do
    if is_free[s] then
      is_free[s] := false;
      used_slots := used_slots + 1;
      return s;
    endif;
  endfor;
  error "allocate with no free slot";
end;

procedure free_slot(s: slot_t);
begin
  if is_free[s] then error "free of a free slot"; endif;
  is_free[s] := true;
  used_slots := used_slots - 1;
  undefine records[s];
  undefine match[s];
  frees := frees + 1;
end;

procedure push_write(s: slot_t; q: seq_t; n: slot_t);
begin
  writes[writes_queued].slot := s;
  writes[writes_queued].data.seq := q;
  writes[writes_queued].data.next := n;
  writes_queued := writes_queued + 1;
end;

procedure write_match(s: slot_t; p: peer_t; q: seq_t);
begin
  match[s].peer := p;
  match[s].seq := q;
  match[s].epoch := epoch[p];
end;

procedure push_out(p: peer_t; q: seq_t; e: boolean);
begin
  if q != next_out[p] | e != epoch[p] then error "release out of order"; endif;
  next_out[p] := plus(q, 1);
  out_queued := out_queued + 1;
end;

procedure retire(i: qidx_t);
begin
  for j: qidx_t do
    if j >= i & j < QUEUE - 1 then queue[j] := queue[j + 1]; endif;
  endfor;
  undefine queue[QUEUE - 1];
  queued := queued - 1;
end;

-- release queue
procedure hand_over(p: peer_t; kind: place_kind_t; e: entry_t);
begin
  place[places].kind := kind;
  place[places].peer := p;
  place[places].head := e.head;
  place[places].tail := e.tail;
  if kind = drain then
    place[places].expected := e.expected;
  else
    place[places].epoch := epoch[p];
  endif;
  if writes_queued > 0 then place[places].wait := writes_queued - 1; else place[places].wait := 0; endif;
  places := places + 1;
end;

procedure pop_place();
begin
  for i: pidx_t do
    if i < PLACES - 1 then place[i] := place[i + 1]; endif;
  endfor;
  undefine place[PLACES - 1];
  places := places - 1;
  undefine drainer;
  drainer.state := r_idle;
end;

-- bank loop, one read-modify-write per edge

procedure loop_edge(var next: wreg_t);
var e: entry_t; p: peer_t; q: seq_t; base: seq_t; d: seq_t; a: slot_t; b: slot_t;
    i: qidx_t; cancel: boolean; hold: boolean; done: boolean; started: boolean;
begin
  undefine next;
  next.valid := false;
  if !loop.valid then return; endif;

  p := loop.peer;
  if wreg1.valid & wreg1.peer = p then
    e := wreg1.entry;
  elsif wreg2.valid & wreg2.peer = p then
    e := wreg2.entry;
  else
    e := loop.read;
  endif;

  -- insertion engine write-back
  if loop.kind = l_insert_wb then
    alias k: walker[loop.engine] do
      if k.state != w_wb_sent | k.peer != p then error "insert write-back from an engine that does not own the peer"; endif;
      if k.linked then
        e.count := e.count + 1;
        if k.new_head then
          e.head := k.slot;
          e.head_tag := k.seq;
        endif;
      endif;
      undefine k;
      k.state := w_idle;
    endalias;
    next.valid := true;
    next.peer := p;
    next.entry := e;
    return;
  endif;

  -- release engine write-back
  if loop.kind = l_release_wb then
    if drainer.state != r_wb_sent | places = 0 | place[0].kind != drain | place[0].peer != p then
      error "release write-back from an engine that does not own the peer";
    endif;
    e.expected := plus(e.expected, drainer.drained);
    e.count := e.count - drainer.drained;
    e.head := drainer.cur;
    if e.count = 0 then
      if drainer.cur != e.tail then error "empty chain does not end at its reserved slot"; endif;
      free_slot(e.tail);
      undefine e.head;
      undefine e.tail;
      undefine e.tail_seq;
      undefine e.head_tag;
      pop_place();
    elsif drainer.at_stop then
      -- appends landed behind the snapshot, so the peer goes to the back of the queue
      undefine e.head_tag;
      pop_place();
      hand_over(p, drain, e);
    else
      e.head_tag := drainer.gap_tag;
      pop_place();
    endif;
    next.valid := true;
    next.peer := p;
    next.entry := e;
    return;
  endif;

  -- queued op
  i := loop.index;
  cancel := false;
  hold := false;
  done := false;

  -- an older op of the peer is waiting, so this one waits too
  for j: qidx_t do
    if j < i & queue[j].peer = p then cancel := true; endif;
  endfor;

  -- peer reset clears the entry at once and detaches any chain for a flush
  if !cancel & queue[i].kind = op_reset then
    if owned(p) then
      cancel := true;
      hold := true;
    elsif e.valid & e.count > 0 & places = PLACES then
      cancel := true;
    else
      if e.valid & e.count > 0 then
        hand_over(p, flush, e);
      endif;
      undefine e;
      e.valid := false;
      epoch[p] := !epoch[p];
      next_out[p] := INIT;
      -- the flush place checks the detached headers from here on
      for x: seq_t do buffered[p][x] := false; endfor;
    endif;
    done := true;
  endif;

  if !cancel & !done then
    q := queue[i].seq;
    if e.valid then base := e.expected; else base := INIT; endif;
    d := dist(q, base);

    -- late
    if d >= HALF then
      if !released(p, q) then error "late drop of a header never released"; endif;

    -- in order
    elsif d = 0 then
      if owned(p) then
        cancel := true;
        hold := true;
      elsif out_queued = OUTQ then
        cancel := true;
      elsif e.valid & e.count > 0 & e.head_tag = plus(base, 1) & places = PLACES then
        cancel := true;
      else
        if buffered[p][q] then error "in-order header already buffered"; endif;
        push_out(p, q, epoch[p]);
        if !e.valid then
          e.valid := true;
          e.count := 0;
        endif;
        e.expected := plus(base, 1);
        if e.count > 0 & e.head_tag = e.expected then
          hand_over(p, drain, e);
        endif;
      endif;

    -- new chain
    elsif !e.valid | e.count = 0 then
      if free_count() < 2 then
        -- drop, slots full
      elsif writes_queued = WRITES then
        cancel := true;
      else
        if buffered[p][q] | released(p, q) then error "buffered a header twice"; endif;
        buffered[p][q] := true;
        a := allocate();
        b := allocate();
        write_match(a, p, q);
        push_write(a, q, b);
        e.valid := true;
        e.expected := base;
        e.head := a;
        e.tail := b;
        e.tail_seq := q;
        e.head_tag := q;
        e.count := 1;
      endif;

    -- duplicate of the tail
    elsif q = e.tail_seq then
      if !buffered[p][q] & !released(p, q) then error "tail duplicate drop of a lost header"; endif;

    -- append into the reserved slot
    elsif d > dist(e.tail_seq, base) then
      if free_count() < 1 then
        -- drop, slots full
      elsif writes_queued = WRITES then
        cancel := true;
      else
        if buffered[p][q] | released(p, q) then error "buffered a header twice"; endif;
        buffered[p][q] := true;
        a := e.tail;
        if is_free[a] then error "append into a free slot"; endif;
        b := allocate();
        write_match(a, p, q);
        push_write(a, q, b);
        e.tail := b;
        e.tail_seq := q;
        e.count := e.count + 1;
      endif;

    -- below the tail
    elsif owned(p) then
      cancel := true;
      hold := true;
    elsif free_count() < 1 then
      -- drop, slots full
    elsif !walker_idle() then
      cancel := true;
    else
      a := allocate();
      write_match(a, p, q);
      started := false;
      for w: engine_t do
        if !started & walker[w].state = w_idle then
          walker[w].state := w_walking;
          walker[w].peer := p;
          walker[w].seq := q;
          walker[w].expected := base;
          walker[w].slot := a;
          walker[w].cur := e.head;
          walker[w].linked := false;
          walker[w].new_head := false;
          if writes_queued > 0 then walker[w].wait := writes_queued - 1; else walker[w].wait := 0; endif;
          started := true;
        endif;
      endfor;
    endif;
  endif;

  if cancel then
    queue[i].issued := false;
    queue[i].held := hold;
  else
    retire(i);
    next.valid := true;
    next.peer := p;
    next.entry := e;
  endif;
end;

-- insertion engine, one entry passed per edge

procedure walker_edge(w: engine_t; writes_before: 0..WRITES);
var c: slot_t; dc: seq_t; dq: seq_t;
begin
  alias k: walker[w] do
    switch k.state
    case w_walking:
      if k.wait > 0 then
        if writes_before > 0 then k.wait := k.wait - 1; endif;
        return;
      endif;
      c := k.cur;
      if is_free[c] then error "walk reached a free slot"; endif;
      dc := dist(records[c].seq, k.expected);
      dq := dist(k.seq, k.expected);
      if dc = dq then
        if !buffered[k.peer][k.seq] then error "walk dropped a header that is not buffered"; endif;
        free_slot(k.slot);
        undefine k.slot;
        k.state := w_wb_req;
      elsif dc > dq then
        k.cur := c;
        k.state := w_link_new;
      else
        k.prev := c;
        k.prev_seq := records[c].seq;
        k.cur := records[c].next;
      endif;

    case w_link_new:
      if writes_queued < WRITES then
        if buffered[k.peer][k.seq] then error "buffered a header twice"; endif;
        buffered[k.peer][k.seq] := true;
        push_write(k.slot, k.seq, k.cur);
        k.linked := true;
        if isundefined(k.prev) then
          k.new_head := true;
          k.state := w_wb_req;
        else
          k.state := w_link_prev;
        endif;
      endif;

    case w_link_prev:
      if writes_queued < WRITES then
        push_write(k.prev, k.prev_seq, k.slot);
        k.state := w_wb_req;
      endif;

    else
    endswitch;
  endalias;
end;

-- release engine, one header per edge

procedure drainer_edge(writes_before: 0..WRITES);
var c: slot_t; p: peer_t; ready: boolean;
begin
  -- the oldest place starts once the record writes queued before it are in
  ready := places > 0 & place[0].wait = 0;
  if writes_before > 0 then
    for i: pidx_t do
      if i < places & place[i].wait > 0 then place[i].wait := place[i].wait - 1; endif;
    endfor;
  endif;
  if drainer.state = r_idle & ready then
    drainer.state := r_running;
    drainer.cur := place[0].head;
    undefine place[0].head;
    drainer.drained := 0;
    drainer.at_stop := false;
  endif;
  if drainer.state != r_running then return; endif;
  p := place[0].peer;
  c := drainer.cur;

  -- a flush frees its place at the reserved slot and writes nothing back
  if c = place[0].tail & place[0].kind = flush then
    free_slot(c);
    pop_place();
  elsif c = place[0].tail then
    drainer.at_stop := true;
    drainer.state := r_wb_req;
  elsif is_free[c] then
    error "release engine read a free slot";
  elsif place[0].kind = flush then
    if match[c].peer != p | match[c].epoch != place[0].epoch then error "flush reached a header of another peer or epoch"; endif;
    drainer.cur := records[c].next;
    free_slot(c);
  elsif records[c].seq = plus(place[0].expected, drainer.drained) then
    if out_queued < OUTQ then
      if match[c].peer != p | match[c].seq != records[c].seq then error "match bits do not belong to the record"; endif;
      if !buffered[p][match[c].seq] then error "released a header that is not buffered"; endif;
      buffered[p][match[c].seq] := false;
      push_out(p, match[c].seq, match[c].epoch);
      drainer.cur := records[c].next;
      drainer.drained := drainer.drained + 1;
      free_slot(c);
    endif;
  else
    drainer.gap_tag := records[c].seq;
    drainer.state := r_wb_req;
  endif;
end;

-- issue, engine write-backs first

procedure issue_edge(var next: loop_t);
var chosen: boolean;
begin
  undefine next;
  next.valid := false;
  chosen := false;

  if drainer.state = r_wb_req then
    drainer.state := r_wb_sent;
    next.valid := true;
    next.kind := l_release_wb;
    next.peer := place[0].peer;
    next.read := bank[place[0].peer];
    return;
  endif;

  for w: engine_t do
    if !chosen & walker[w].state = w_wb_req then
      walker[w].state := w_wb_sent;
      next.valid := true;
      next.kind := l_insert_wb;
      next.peer := walker[w].peer;
      next.engine := w;
      next.read := bank[walker[w].peer];
      chosen := true;
    endif;
  endfor;
  if chosen then return; endif;

  for i: qidx_t do
    if !chosen & i < queued & !queue[i].issued then
      if queue[i].held & !owned(queue[i].peer) then
        queue[i].held := false;
      endif;
      if !queue[i].held
         & !(exists j: qidx_t do j < i & queue[j].peer = queue[i].peer & !queue[j].issued endexists) then
        queue[i].issued := true;
        next.valid := true;
        next.kind := l_op;
        next.index := i;
        next.peer := queue[i].peer;
        next.read := bank[queue[i].peer];
        chosen := true;
      endif;
    endif;
  endfor;
end;

function quiet(): boolean;
begin
  return queued = 0 & !loop.valid & !wreg1.valid & places = 0 & drainer.state = r_idle
    & writes_queued = 0 & out_queued = 0
    & forall w: engine_t do walker[w].state = w_idle endforall;
end;

procedure cycle(pop: boolean);
var next_loop: loop_t; next_w1: wreg_t; writes_before: 0..WRITES;
begin
  frees := 0;

  -- engines, then the loop
  writes_before := writes_queued;
  for w: engine_t do
    walker_edge(w, writes_before);
  endfor;
  drainer_edge(writes_before);
  loop_edge(next_w1);
  if frees > 2 then error "more than two frees in one cycle"; endif;
  undefine frees;

  -- record copies, one write per edge
  if writes_queued > 0 then
    if is_free[writes[0].slot] then error "record write to a free slot"; endif;
    records[writes[0].slot] := writes[0].data;
    for j: 0..WRITES-1 do
      if j < WRITES - 1 then writes[j] := writes[j + 1]; endif;
    endfor;
    undefine writes[WRITES - 1];
    writes_queued := writes_queued - 1;
  endif;

  -- output queue
  if pop & out_queued > 0 then
    out_queued := out_queued - 1;
  endif;

  -- next read, then the bank write from the loop register
  issue_edge(next_loop);
  if wreg1.valid then
    bank[wreg1.peer] := wreg1.entry;
  endif;
  wreg2 := wreg1;
  wreg1 := next_w1;
  loop := next_loop;
end;

procedure arrive(kind: op_kind_t; p: peer_t; offset: 0..OFFSETS);
begin
  queue[queued].kind := kind;
  queue[queued].peer := p;
  if kind = op_header then
    queue[queued].seq := (next_out[p] + SEQS - 1 + offset) % SEQS;
  endif;
  queue[queued].issued := false;
  queue[queued].held := false;
  queued := queued + 1;
  budget := budget - 1;
end;

function chain_slots(): 0..2*SLOTS;
var n: 0..2*SLOTS;
begin
  n := 0;
  for p: peer_t do
    if bank[p].valid & bank[p].count > 0 then n := n + bank[p].count + 1; endif;
  endfor;
  return n;
end;

-- every slot in use lies on one live or detached chain, or is held by a walk
function chains_hold_slots(): boolean;
var mark: array [slot_t] of boolean; e: entry_t; s: slot_t; n: 0..SLOTS;
begin
  -- records still queued for the copies would hide links
  if writes_queued > 0 then return true; endif;
  for i: slot_t do mark[i] := false; endfor;

  -- live chains, from the newest copy of each entry
  for p: peer_t do
    if wreg1.valid & wreg1.peer = p then e := wreg1.entry; else e := bank[p]; endif;
    if e.valid & e.count > 0 then
      s := e.head;
      if drainer.state != r_idle & place[0].kind = drain & place[0].peer = p then
        s := drainer.cur;
      endif;
      for w: engine_t do
        if (walker[w].state = w_wb_req | walker[w].state = w_wb_sent)
           & walker[w].peer = p & walker[w].linked & walker[w].new_head then
          s := walker[w].slot;
        endif;
      endfor;
      n := 0;
      while s != e.tail & n < SLOTS do
        if mark[s] | is_free[s] | match[s].peer != p | match[s].epoch != epoch[p] then return false; endif;
        mark[s] := true;
        s := records[s].next;
        n := n + 1;
      endwhile;
      if n = SLOTS | mark[s] | is_free[s] then return false; endif;
      mark[s] := true;
    endif;
  endfor;

  -- detached chains, counted as used until the flush frees them
  for i: pidx_t do
    if i < places & place[i].kind = flush then
      if i = 0 & drainer.state != r_idle then s := drainer.cur; else s := place[i].head; endif;
      n := 0;
      while s != place[i].tail & n < SLOTS do
        if mark[s] | is_free[s] | match[s].peer != place[i].peer | match[s].epoch != place[i].epoch then
          return false;
        endif;
        mark[s] := true;
        s := records[s].next;
        n := n + 1;
      endwhile;
      if n = SLOTS | mark[s] | is_free[s] then return false; endif;
      mark[s] := true;
    endif;
  endfor;

  -- slots of walks not yet linked
  for w: engine_t do
    if walker[w].state = w_walking | walker[w].state = w_link_new | walker[w].state = w_link_prev then
      if mark[walker[w].slot] | is_free[walker[w].slot] then return false; endif;
      mark[walker[w].slot] := true;
    endif;
  endfor;

  for i: slot_t do
    if mark[i] = is_free[i] then return false; endif;
  endfor;
  return true;
end;

startstate "reset"
begin
  undefine queue;
  queued := 0;
  undefine loop;
  loop.valid := false;
  undefine wreg1;
  wreg1.valid := false;
  undefine wreg2;
  wreg2.valid := false;
  for p: peer_t do
    undefine bank[p];
    bank[p].valid := false;
    next_out[p] := INIT;
    epoch[p] := false;
    for q: seq_t do buffered[p][q] := false; endfor;
  endfor;
  for w: engine_t do
    undefine walker[w];
    walker[w].state := w_idle;
  endfor;
  undefine place;
  places := 0;
  undefine drainer;
  drainer.state := r_idle;
  undefine writes;
  writes_queued := 0;
  undefine records;
  undefine match;
  for s: slot_t do is_free[s] := true; endfor;
  used_slots := 0;
  out_queued := 0;
  budget := BUDGET;
  halted := false;
  undefine frees;
end;

ruleset pop: boolean do

  rule "edge without op"
    !halted
  ==>
  begin
    cycle(pop);
  end;

  ruleset p: peer_t; offset: 0..OFFSETS-1 do
    rule "edge with header"
      !halted & budget > 0 & queued < QUEUE
    ==>
    begin
      cycle(pop);
      arrive(op_header, p, offset);
    end;
  end;

  ruleset p: peer_t do
    rule "edge with peer reset"
      !halted & budget > 0 & queued < QUEUE
    ==>
    begin
      cycle(pop);
      arrive(op_reset, p, 0);
    end;
  end;

end;

-- a quiet slice may stop, so that stuttering anywhere else is a deadlock
rule "stop"
  quiet()
==>
begin
  halted := !halted;
end;

-- checks

invariant "one owner per peer"
  forall p: peer_t do
    forall w: engine_t do
      (walker[w].state != w_idle & walker[w].peer = p)
        -> (!(exists i: pidx_t do i < places & place[i].kind = drain & place[i].peer = p endexists)
            & forall x: engine_t do (x != w & walker[x].state != w_idle) -> walker[x].peer != p endforall)
    endforall
    & forall i: pidx_t do forall j: pidx_t do
        (i < j & j < places & place[i].kind = drain & place[j].kind = drain) -> place[i].peer != place[j].peer
      endforall endforall
  endforall;

invariant "free plus used equals slots"
  free_count() + used_slots = SLOTS;

invariant "every slot in use is on one chain"
  chains_hold_slots();

invariant "quiet chains hold exactly the buffered headers"
  quiet() ->
  forall p: peer_t do
    (bank[p].valid -> bank[p].expected = next_out[p])
    & ((bank[p].valid & bank[p].count > 0) ->
        (!is_free[bank[p].tail] & bank[p].head_tag = records[bank[p].head].seq))
    & forall q: seq_t do
        buffered[p][q] ->
          (bank[p].valid & bank[p].count > 0
           & exists s: slot_t do !is_free[s] & !isundefined(match[s].peer)
               & match[s].peer = p & match[s].seq = q & records[s].seq = q endexists)
      endforall
  endforall;

invariant "quiet slots all belong to chains"
  quiet() -> used_slots = chain_slots();
