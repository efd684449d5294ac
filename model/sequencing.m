const
  PEERS: 2;
  SLOTS: 4;
  SEQS: 8;
  HALF: 4;
  WINDOW: 3;
  INIT: 6;
  BUDGET: 3;
  ENGINES: 2;
  PLACES: 2;

type
  peer_t: scalarset(PEERS);
  slot_t: 0..SLOTS-1;
  seq_t: 0..SEQS-1;
  count_t: 0..SLOTS;
  engine_t: scalarset(ENGINES);
  place_t: 0..PLACES-1;
  depth_t: 0..PLACES;

  owner_t: enum { none, walk, drain, flush };
  slot_state_t: enum { free, held, reserved, used };
  walker_state_t: enum { w_idle, w_walking, w_writeback };
  drainer_state_t: enum { r_idle, r_running, r_writeback };

  entry_t: record
    valid: boolean;
    expected: seq_t;
    tail_seq: seq_t;
    head: slot_t;
    tail: slot_t;
    count: count_t;
    head_tag: seq_t;
    owner: owner_t;
  end;

  slot_rec_t: record
    state: slot_state_t;
    seq: seq_t;
    next: slot_t;
    hdr_peer: peer_t;
    hdr_seq: seq_t;
    hdr_epoch: boolean;
  end;

  walker_t: record
    state: walker_state_t;
    peer: peer_t;
    seq: seq_t;
    slot: slot_t;
    prev: slot_t;
    cur: slot_t;
    linked: boolean;
    new_head: boolean;
  end;

  place_rec_t: record
    peer: peer_t;
    kind: owner_t;
    head: slot_t;
    tail: slot_t;
    epoch: boolean;
  end;

  drainer_t: record
    state: drainer_state_t;
    cur: slot_t;
    stop: slot_t;
    expected: seq_t;
    drained: count_t;
    at_stop: boolean;
    gap_tag: seq_t;
  end;

  sender_t: record
    init: seq_t;
    next: seq_t;
    sent: 0..BUDGET;
    epoch: boolean;
    in_flight: array [seq_t] of boolean;
    reset_pending: boolean;
  end;

var
  entry: array [peer_t] of entry_t;
  slot: array [slot_t] of slot_rec_t;
  used_slots: 0..SLOTS;
  walker: array [engine_t] of walker_t;
  place: array [place_t] of place_rec_t;
  depth: depth_t;
  drainer: drainer_t;
  sender: array [peer_t] of sender_t;
  next_out: array [peer_t] of seq_t;

-- sequence arithmetic

function dist(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQS - b) % SEQS;
end;

function plus(a: seq_t; n: 0..SEQS): seq_t;
begin
  return (a + n) % SEQS;
end;

-- allocator

function free_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slot[s].state = free then n := n + 1; endif;
  endfor;
  return n;
end;

function allocate(): slot_t;
begin
  for s: slot_t do
    if slot[s].state = free then
      slot[s].state := held;
      used_slots := used_slots + 1;
      return s;
    endif;
  endfor;
  error "allocate with no free slot";
end;

procedure release_slot(s: slot_t);
begin
  if slot[s].state = free then
    error "free of a free slot";
  endif;
  undefine slot[s];
  slot[s].state := free;
  used_slots := used_slots - 1;
end;

procedure write_match(s: slot_t; p: peer_t; q: seq_t);
begin
  slot[s].hdr_peer := p;
  slot[s].hdr_seq := q;
  slot[s].hdr_epoch := sender[p].epoch;
end;

-- matching engine side

procedure deliver(p: peer_t; q: seq_t; epoch: boolean);
begin
  if q != next_out[p] | epoch != sender[p].epoch then
    error "release out of order or of an old epoch";
  endif;
  next_out[p] := plus(q, 1);
end;

function buffered(p: peer_t; q: seq_t): boolean;
begin
  return exists s: slot_t do
    slot[s].state = used & slot[s].hdr_peer = p & slot[s].hdr_seq = q
    & slot[s].hdr_epoch = sender[p].epoch
  endexists;
end;

function released(p: peer_t; q: seq_t): boolean;
begin
  return dist(next_out[p], q) >= 1 & dist(next_out[p], q) <= HALF;
end;

function place_free(): boolean;
begin
  return depth < PLACES;
end;

procedure enqueue(p: peer_t);
begin
  place[depth].peer := p;
  place[depth].kind := drain;
  depth := depth + 1;
  entry[p].owner := drain;
end;

-- the chain leaves the entry, and the place owns only its slots
procedure detach(p: peer_t);
begin
  place[depth].peer := p;
  place[depth].kind := flush;
  place[depth].head := entry[p].head;
  place[depth].tail := entry[p].tail;
  place[depth].epoch := sender[p].epoch;
  depth := depth + 1;
end;

procedure pop_place();
begin
  for i: place_t do
    if i < PLACES - 1 then
      place[i] := place[i + 1];
    endif;
  endfor;
  undefine place[PLACES - 1];
  depth := depth - 1;
end;

function walker_idle(): boolean;
begin
  return exists w: engine_t do walker[w].state = w_idle endexists;
end;

-- header ops that must wait

function header_waits(p: peer_t; q: seq_t): boolean;
var e: entry_t; base: seq_t; d: seq_t;
begin
  e := entry[p];
  if sender[p].reset_pending then return true; endif;
  if e.valid then base := e.expected; else base := sender[p].init; endif;
  d := dist(q, base);

  if d >= HALF then return false; endif;
  if !e.valid | e.count = 0 then return false; endif;
  if d = 0 then
    return e.owner != none | (dist(e.head_tag, base) = 1 & !place_free());
  endif;
  if d >= dist(e.tail_seq, base) then return false; endif;
  return e.owner != none | (!walker_idle() & free_slots() >= 1);
end;

procedure header_op(p: peer_t; q: seq_t);
var base: seq_t; d: seq_t; a: slot_t; b: slot_t; started: boolean;
begin
  alias e: entry[p] do
    if e.valid then base := e.expected; else base := sender[p].init; endif;
    d := dist(q, base);

    if d >= HALF then
      if !released(p, q) then error "late drop of a header never released"; endif;
      return;
    endif;

    if !e.valid then
      e.valid := true;
      e.expected := base;
      e.count := 0;
      e.owner := none;
    endif;

    -- in order
    if d = 0 then
      if e.owner != none then error "in-order header on an owned peer"; endif;
      deliver(p, q, sender[p].epoch);
      e.expected := plus(base, 1);
      if e.count > 0 & e.head_tag = e.expected then
        enqueue(p);
      endif;
      return;
    endif;

    -- new chain
    if e.count = 0 then
      if e.owner != none then error "empty chain on an owned peer"; endif;
      if free_slots() < 2 then return; endif;
      a := allocate();
      b := allocate();
      write_match(a, p, q);
      slot[a].state := used;
      slot[a].seq := q;
      slot[a].next := b;
      slot[b].state := reserved;
      e.head := a;
      e.tail := b;
      e.tail_seq := q;
      e.head_tag := q;
      e.count := 1;
      return;
    endif;

    -- tail duplicate
    if q = e.tail_seq then
      if !buffered(p, q) & !released(p, q) then error "tail duplicate drop of a lost header"; endif;
      return;
    endif;

    -- append into the reserved slot
    if d > dist(e.tail_seq, base) then
      if free_slots() < 1 then return; endif;
      a := e.tail;
      if slot[a].state != reserved then error "append into a slot that is not reserved"; endif;
      b := allocate();
      write_match(a, p, q);
      slot[a].state := used;
      slot[a].seq := q;
      slot[a].next := b;
      slot[b].state := reserved;
      e.tail := b;
      e.tail_seq := q;
      e.count := e.count + 1;
      return;
    endif;

    -- walk below the tail
    if e.owner != none then error "walk on an owned peer"; endif;
    if free_slots() < 1 then return; endif;
    a := allocate();
    write_match(a, p, q);
    e.owner := walk;
    started := false;
    for w: engine_t do
      if !started & walker[w].state = w_idle then
        walker[w].state := w_walking;
        walker[w].peer := p;
        walker[w].seq := q;
        walker[w].slot := a;
        walker[w].cur := e.head;
        walker[w].linked := false;
        walker[w].new_head := false;
        started := true;
      endif;
    endfor;
    if !started then error "walk with no idle engine"; endif;
  endalias;
end;

procedure reset_op(p: peer_t);
begin
  alias e: entry[p] do
    if e.owner != none then error "peer reset on an owned peer"; endif;
    if e.valid & e.count > 0 then
      detach(p);
    endif;
    undefine e;
    e.valid := false;
    e.owner := none;
  endalias;
  sender[p].init := plus(sender[p].init, HALF);
  sender[p].next := sender[p].init;
  next_out[p] := sender[p].init;
  sender[p].epoch := !sender[p].epoch;
  sender[p].reset_pending := false;
end;

function reset_waits(p: peer_t): boolean;
begin
  return entry[p].owner != none | (entry[p].valid & entry[p].count > 0 & !place_free());
end;

-- slot ownership check

function slots_consistent(): boolean;
var mark: array [slot_t] of boolean; s: slot_t; n: 0..SLOTS;
begin
  for i: slot_t do mark[i] := false; endfor;

  for p: peer_t do
    if entry[p].valid & entry[p].count > 0 then
      s := entry[p].head;
      if drainer.state != r_idle & depth > 0 & place[0].peer = p & place[0].kind = drain then
        s := drainer.cur;
      endif;
      for w: engine_t do
        if walker[w].state = w_writeback & walker[w].peer = p & walker[w].new_head
           & !isundefined(walker[w].slot) then
          s := walker[w].slot;
        endif;
      endfor;
      n := 0;
      while s != entry[p].tail & n < SLOTS do
        if mark[s] | slot[s].state != used then return false; endif;
        mark[s] := true;
        s := slot[s].next;
        n := n + 1;
      endwhile;
      if n < SLOTS then
        if s != entry[p].tail | mark[s] | slot[s].state != reserved then return false; endif;
        mark[s] := true;
      endif;
    endif;
  endfor;

  -- detached chains keep their slots until the flush frees them
  for i: place_t do
    if i < depth & place[i].kind = flush then
      s := place[i].head;
      if i = 0 & drainer.state != r_idle then
        s := drainer.cur;
      endif;
      n := 0;
      while s != place[i].tail & n < SLOTS do
        if mark[s] | slot[s].state != used then return false; endif;
        if slot[s].hdr_peer != place[i].peer | slot[s].hdr_epoch != place[i].epoch then return false; endif;
        mark[s] := true;
        s := slot[s].next;
        n := n + 1;
      endwhile;
      if n = SLOTS | mark[s] | slot[s].state != reserved then return false; endif;
      mark[s] := true;
    endif;
  endfor;

  for w: engine_t do
    if walker[w].state != w_idle & !walker[w].linked then
      if mark[walker[w].slot] | slot[walker[w].slot].state != held then return false; endif;
      mark[walker[w].slot] := true;
    endif;
  endfor;

  n := 0;
  for i: slot_t do
    if mark[i] != (slot[i].state != free) then return false; endif;
    if mark[i] then n := n + 1; endif;
  endfor;
  return n = used_slots;
end;

startstate "reset"
begin
  for p: peer_t do
    undefine entry[p];
    entry[p].valid := false;
    entry[p].owner := none;
    sender[p].init := INIT;
    sender[p].next := INIT;
    sender[p].sent := 0;
    sender[p].epoch := false;
    sender[p].reset_pending := false;
    for q: seq_t do sender[p].in_flight[q] := false; endfor;
    next_out[p] := INIT;
  endfor;
  for s: slot_t do
    undefine slot[s];
    slot[s].state := free;
  endfor;
  used_slots := 0;
  for w: engine_t do
    undefine walker[w];
    walker[w].state := w_idle;
  endfor;
  undefine place;
  depth := 0;
  undefine drainer;
  drainer.state := r_idle;
end;

-- transport

ruleset p: peer_t do

  rule "send new header"
    !sender[p].reset_pending
    & sender[p].sent < BUDGET
    & dist(sender[p].next, next_out[p]) < WINDOW
    & (!entry[p].valid | dist(sender[p].next, entry[p].expected) < WINDOW)
    & !sender[p].in_flight[dist(sender[p].next, WINDOW)]
  ==>
  begin
    sender[p].in_flight[sender[p].next] := true;
    sender[p].next := plus(sender[p].next, 1);
    sender[p].sent := sender[p].sent + 1;
  end;

  rule "peer reset"
    !sender[p].reset_pending
    & forall q: seq_t do !sender[p].in_flight[q] endforall
  ==>
  begin
    sender[p].reset_pending := true;
    sender[p].sent := 0;
  end;

  rule "peer reset reaches the loop"
    sender[p].reset_pending & !reset_waits(p)
  ==>
  begin
    reset_op(p);
  end;

  ruleset q: seq_t do

    -- the transport resends anything of its last WINDOW headers
    rule "retransmit"
      !sender[p].reset_pending
      & !sender[p].in_flight[q]
      & dist(sender[p].next, q) >= 1
      & dist(sender[p].next, q) <= WINDOW
      & dist(sender[p].next, q) <= sender[p].sent
    ==>
    begin
      sender[p].in_flight[q] := true;
    end;

    rule "header reaches the loop"
      sender[p].in_flight[q] & !header_waits(p, q)
    ==>
    begin
      sender[p].in_flight[q] := false;
      header_op(p, q);
    end;

  end;

end;

-- insertion engines

ruleset w: engine_t do

  rule "walk one entry"
    walker[w].state = w_walking
  ==>
  var base: seq_t; c: slot_t; dc: seq_t; dq: seq_t;
  begin
    alias k: walker[w] do
      if entry[k.peer].owner != walk then error "walk on a peer the engine does not own"; endif;
      base := entry[k.peer].expected;
      c := k.cur;
      if slot[c].state != used then error "walk reached a slot that is not in use"; endif;
      dc := dist(slot[c].seq, base);
      dq := dist(k.seq, base);

      if dc = dq then
        release_slot(k.slot);
        k.state := w_writeback;
        undefine k.slot;
        k.linked := true;
      elsif dc > dq then
        -- record of the new slot first, then the link to it
        slot[k.slot].state := used;
        slot[k.slot].seq := k.seq;
        slot[k.slot].next := c;
        if isundefined(k.prev) then
          k.new_head := true;
        else
          slot[k.prev].next := k.slot;
        endif;
        k.linked := true;
        k.state := w_writeback;
      else
        k.prev := c;
        k.cur := slot[c].next;
      endif;
    endalias;
  end;

  rule "insert write-back"
    walker[w].state = w_writeback
  ==>
  begin
    alias k: walker[w] do
      alias e: entry[k.peer] do
        switch e.owner
        case walk:
          if !isundefined(k.slot) then
            e.count := e.count + 1;
            if k.new_head then
              e.head := k.slot;
              e.head_tag := k.seq;
            endif;
          endif;
          e.owner := none;
        else
          error "insert write-back to a peer the engine does not own";
        endswitch;
      endalias;
      undefine k;
      k.state := w_idle;
    endalias;
  end;

end;

-- release engine

rule "release engine starts"
  drainer.state = r_idle & depth > 0
==>
begin
  if place[0].kind = flush then
    drainer.state := r_running;
    drainer.cur := place[0].head;
    drainer.stop := place[0].tail;
  else
    alias e: entry[place[0].peer] do
      if e.owner != drain then error "release queue place for a peer it does not own"; endif;
      drainer.state := r_running;
      drainer.cur := e.head;
      drainer.stop := e.tail;
      drainer.expected := e.expected;
      drainer.drained := 0;
      drainer.at_stop := false;
    endalias;
  endif;
end;

rule "release engine step"
  drainer.state = r_running
==>
var p: peer_t; c: slot_t;
begin
  p := place[0].peer;
  c := drainer.cur;

  if c = drainer.stop & place[0].kind = flush then
    -- a flush writes nothing back, because the peer reset cleared the entry
    if slot[c].state != reserved then error "flush ended on a slot that is not reserved"; endif;
    release_slot(c);
    pop_place();
    undefine drainer;
    drainer.state := r_idle;
  elsif c = drainer.stop then
    drainer.at_stop := true;
    drainer.state := r_writeback;
  elsif slot[c].state != used then
    error "release engine read a slot that is not in use";
  elsif place[0].kind = flush then
    if slot[c].hdr_peer != p | slot[c].hdr_epoch != place[0].epoch then
      error "flush reached a header of another peer or epoch";
    endif;
    drainer.cur := slot[c].next;
    release_slot(c);
  elsif slot[c].seq = plus(drainer.expected, drainer.drained) then
    if slot[c].hdr_peer != p | slot[c].hdr_seq != slot[c].seq then
      error "released header does not match its record";
    endif;
    deliver(p, slot[c].hdr_seq, slot[c].hdr_epoch);
    drainer.cur := slot[c].next;
    drainer.drained := drainer.drained + 1;
    release_slot(c);
  else
    drainer.gap_tag := slot[c].seq;
    drainer.state := r_writeback;
  endif;
end;

-- the drained peer keeps its place, so a requeue never waits for one
rule "release write-back"
  drainer.state = r_writeback
==>
var p: peer_t;
begin
  p := place[0].peer;
  alias e: entry[p] do
    switch e.owner
    case drain:
      e.expected := plus(e.expected, drainer.drained);
      e.count := e.count - drainer.drained;
      e.head := drainer.cur;
      if e.count = 0 then
        if drainer.cur != e.tail then error "empty chain does not end at its reserved slot"; endif;
        release_slot(e.tail);
        undefine e.head;
        undefine e.tail;
        undefine e.tail_seq;
        undefine e.head_tag;
        e.owner := none;
        pop_place();
      elsif drainer.at_stop then
        -- appends landed behind the snapshot, so drain again from the same place
        undefine e.head_tag;
      else
        e.head_tag := drainer.gap_tag;
        e.owner := none;
        pop_place();
      endif;
      undefine drainer;
      drainer.state := r_idle;

    else
      error "release write-back to a peer the engine does not own";
    endswitch;
  endalias;
end;

-- checks

invariant "slot conservation"
  slots_consistent();

invariant "one owner per peer"
  forall p: peer_t do
    (entry[p].owner = walk) =
      (exists w: engine_t do walker[w].state != w_idle & walker[w].peer = p endexists)
    & ((entry[p].owner = drain) =
      (exists i: place_t do i < depth & place[i].peer = p & place[i].kind = drain endexists))
    & entry[p].owner != flush
    & (forall w: engine_t do forall x: engine_t do
         (w != x & walker[w].state != w_idle & walker[x].state != w_idle)
         -> walker[w].peer != walker[x].peer endforall endforall)
  endforall;

invariant "head tag names the head"
  forall p: peer_t do
    (entry[p].valid & entry[p].count > 0 & entry[p].owner = none)
      -> (entry[p].head_tag = slot[entry[p].head].seq
          & dist(entry[p].head_tag, entry[p].expected) >= 1
          & dist(entry[p].head_tag, entry[p].expected) < HALF)
  endforall;

liveness "every header sent is released"
  forall p: peer_t do
    next_out[p] = sender[p].next & !sender[p].reset_pending
  endforall
  & depth = 0
  & forall w: engine_t do walker[w].state = w_idle endforall;
