const
  BANK: 0;
  COUNTS: 1;
  PART: BANK;                    -- the two pipelines are checked one at a time

  CONNECTIONS: 2;
  ADDRESSES: 2;
  WAYS: 3;                       -- one set
  INFLIGHT: 2;
  MERGE_MAX: 2;
  ORDER_MAX: 8;

  SLOTS: 2;
  MODULUS: 4;                    -- counts wrap like the 16-bit ones
  WRITES_MAX: 3;                 -- accepted writes not yet durable
  SKID: 2;
  INC_QUEUE: 2;
  B_QUEUE: 1;

  -- DESIGN RULES
  -- Each is true in the design. Setting one false restores the fault it removed.
  PICK_SKIPS_W3_TARGET: true;
  PICK_FORWARDED_TO_W2: true;
  RELEASE_FORWARDED: true;
  LAST_TAG_WRITE_FORWARDED: true;
  COMBINE_YOUNGEST_ONLY: true;
  INFLIGHT_COMPARED: true;
  WAITED_DRAIN_TAKES_PORT: true;
  QUEUE_HEAD_RESERVES_WAY: true;
  A_COUNT_FORWARDED: true;
  D_COUNT_FORWARDED: true;
  QUEUED_INCREMENTS_FORWARDED: true;
  HELD_WRITES_OUTSTANDING: true;
  COPY_FOLLOWS_INCREMENTS: true;
  ARRIVAL_BLOCKS_RELEASE: true;
  RELEASE_CHECKED_EVERY_CYCLE: true;

type
  BankConnection: scalarset(CONNECTIONS);
  Address: scalarset(ADDRESSES);
  Way: 0..WAYS - 1;
  WayChoice: 0..WAYS;            -- WAYS means none
  Entry: 0..INFLIGHT - 1;
  EntryChoice: 0..INFLIGHT;      -- INFLIGHT means none
  Merge: 1..MERGE_MAX;
  Order: 1..ORDER_MAX;
  Rank: 0..ORDER_MAX;

  -- BANK TYPES

  TagWord: record
    written: boolean;
    addr: Address;
    conn: BankConnection;
  end;
  TagRow: array [Way] of TagWord;

  LinkKind: enum { NO_LINK, LINE_LINK, ENTRY_LINK };
  Link: record
    kind: LinkKind;
    way: Way;
    entry: Entry;
  end;

  LineState: enum { INVALID, OPEN, CANDIDATE };
  Line: record
    state: LineState;
    merge: Merge;
    behind: Link;
    entry: Entry;                -- in-flight entry reserved for a candidate
    order: Order;                -- newest write whose bytes are in the data macros
  end;

  Action: enum { COMBINE, ALLOCATE };
  Stage: record
    valid: boolean;
    addr: Address;
    conn: BankConnection;
    order: Order;
    tags: TagRow;                -- tag macro output, W2
    action: Action;              -- W3
    way: Way;                    -- W3
    behind: Link;                -- W3
  end;

  LastTag: record
    valid: boolean;
    way: Way;
    addr: Address;
    conn: BankConnection;
  end;

  FlightState: enum { FREE, RESERVED, ISSUED };
  Flight: record
    state: FlightState;
    addr: Address;
    order: Order;
  end;

  Candidate: record
    valid: boolean;
    way: Way;
    entry: Entry;
    order: Order;
  end;

  -- COUNT TYPES

  Connection: 0..CONNECTIONS - 1;
  Slot: 0..SLOTS - 1;
  Value: 0..MODULUS - 1;
  Row: array [Slot] of Value;
  Flag: array [Slot] of boolean;
  WriteChoice: 0..CONNECTIONS * SLOTS;                -- last value means none
  BChoice: 0..CONNECTIONS * SLOTS * MERGE_MAX;        -- last value means none
  Outstanding: 0..WRITES_MAX;

  Increment: record
    valid: boolean;
    conn: Connection;
    slot: Slot;
    watch: boolean;              -- accepted before the pending flush
  end;

  Durable: record
    valid: boolean;
    conn: Connection;
    slot: Slot;
    merge: Merge;
  end;

  Update: record                 -- macro output in stage 2, value written in stage 3
    valid: boolean;
    conn: Connection;
    slot: Slot;
    merge: Merge;
    data: Value;
  end;

  FlushRead: record
    valid: boolean;
    conn: Connection;
    epoch: Slot;
    a: Row;
    d: Row;
  end;

  Pending: record
    valid: boolean;
    conn: Connection;
    covered: Flag;
    copy: Row;                   -- copy of A
    done: Flag;                  -- D equals the copy
  end;

var
  -- BANK
  w1: Stage;
  w2: Stage;
  w3: Stage;
  last_tag: LastTag;
  tag: TagRow;
  line: array [Way] of Line;
  flight: array [Entry] of Flight;
  candidate: Candidate;
  drain_waited: boolean;

  -- COUNTS
  held: array [0..SKID - 1] of Increment;
  arriving: Increment;
  inc_queue: array [0..INC_QUEUE - 1] of Increment;
  b_queue: array [0..B_QUEUE - 1] of Durable;
  flush_in: FlushRead;
  a2: Update;
  a3: Update;
  last_a: Update;
  d2: Update;
  d3: Update;
  last_d: Update;
  f2: FlushRead;
  count_a: array [Connection] of Row;
  count_d: array [Connection] of Row;
  pending: Pending;

  -- REFERENCE
  counted: array [Connection] of Row;        -- increments that have arrived
  true_a: array [Connection] of Row;         -- increments added to A
  true_d: array [Connection] of Row;
  undrained: array [Connection] of array [Slot] of Outstanding;   -- counted writes without a B issued
  owed: Flag;                                -- slots the pending flush covers

-- BANK: ACCEPTANCE ORDER

-- Renumber the live writes of each address 1..k, so that equal histories
-- give equal states.
procedure compact();
var present: array [Order] of boolean;
var rank: array [Order] of Rank;
var k: Rank;
begin
  for x: Address do
    for r: Order do
      present[r] := false;
    endfor;
    if w1.valid & w1.addr = x then present[w1.order] := true; endif;
    if w2.valid & w2.addr = x then present[w2.order] := true; endif;
    if w3.valid & w3.addr = x then present[w3.order] := true; endif;
    for v: Way do
      if line[v].state != INVALID & tag[v].addr = x then present[line[v].order] := true; endif;
    endfor;
    if candidate.valid & flight[candidate.entry].addr = x then present[candidate.order] := true; endif;
    for n: Entry do
      if flight[n].state = ISSUED & flight[n].addr = x then present[flight[n].order] := true; endif;
    endfor;

    k := 0;
    for r: Order do
      if present[r] then
        k := k + 1;
        rank[r] := k;
      else
        rank[r] := 0;
      endif;
    endfor;

    if w1.valid & w1.addr = x then w1.order := rank[w1.order]; endif;
    if w2.valid & w2.addr = x then w2.order := rank[w2.order]; endif;
    if w3.valid & w3.addr = x then w3.order := rank[w3.order]; endif;
    for v: Way do
      if line[v].state != INVALID & tag[v].addr = x then line[v].order := rank[line[v].order]; endif;
    endfor;
    if candidate.valid & flight[candidate.entry].addr = x then candidate.order := rank[candidate.order]; endif;
    for n: Entry do
      if flight[n].state = ISSUED & flight[n].addr = x then flight[n].order := rank[flight[n].order]; endif;
    endfor;
  endfor;
end;

function newest_rank(x: Address): Rank;
var r: Rank;
begin
  r := 0;
  if w1.valid & w1.addr = x & w1.order > r then r := w1.order; endif;
  if w2.valid & w2.addr = x & w2.order > r then r := w2.order; endif;
  if w3.valid & w3.addr = x & w3.order > r then r := w3.order; endif;
  for v: Way do
    if line[v].state != INVALID & tag[v].addr = x & line[v].order > r then r := line[v].order; endif;
  endfor;
  for n: Entry do
    if flight[n].state = ISSUED & flight[n].addr = x & flight[n].order > r then r := flight[n].order; endif;
  endfor;
  return r;
end;

-- BANK: LOOKUP

function same_link(a: Link; b: Link): boolean;
begin
  if a.kind != b.kind then
    return false;
  endif;
  if a.kind = LINE_LINK then
    return a.way = b.way;
  endif;
  if a.kind = ENTRY_LINK then
    return a.entry = b.entry;
  endif;
  return true;
end;

function w3_targets(v: Way): boolean;
begin
  return w3.valid &
         ((w3.action = COMBINE & w3.way = v) |
          (w3.action = ALLOCATE & w3.behind.kind = LINE_LINK & w3.behind.way = v));
end;

function first_free_entry(): EntryChoice;
begin
  for n: Entry do
    if flight[n].state = FREE then
      return n;
    endif;
  endfor;
  return INFLIGHT;
end;

function pick_allowed(v: Way): boolean;
begin
  return line[v].state = OPEN & line[v].behind.kind = NO_LINK &
         !candidate.valid & first_free_entry() != INFLIGHT &
         (!PICK_SKIPS_W3_TARGET | !w3_targets(v));
end;

-- Idle fields stay undefined, which keeps the state space small.
procedure clear_stage(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_link(var l: Link);
begin
  undefine l;
  l.kind := NO_LINK;
end;

-- One bank cycle. Reads see the registers of this cycle, writes land at its end.
procedure bank_cycle(input: Stage; pick: WayChoice; grant: boolean; release: EntryChoice);
var read_tags: TagRow;
var picked: boolean;
var pick_entry: Entry;
var hold_w1: boolean;
var lost_port: boolean;
var view_state: array [Way] of LineState;
var view_tag: TagRow;
var view_merge: array [Way] of 0..MERGE_MAX;
var view_behind: array [Way] of Link;
var view_entry: array [Way] of Entry;
var view_flight: array [Entry] of boolean;
var node: Link;
var youngest: Link;
var found: 0..WAYS + INFLIGHT;
var target: WayChoice;
var free: WayChoice;
var waited: boolean;
var next_w2: Stage;
var next_w3: Stage;
var next_last: LastTag;
var w3_behind: Link;
var free_ways: 0..WAYS;
var claims: 0..3;
var order: Order;
begin
  read_tags := tag;

  -- TAG PORT
  picked := false;
  hold_w1 := false;
  lost_port := false;
  if pick != WAYS then
    if !w1.valid | (drain_waited & WAITED_DRAIN_TAKES_PORT) then
      picked := true;
      hold_w1 := w1.valid;
      pick_entry := first_free_entry();
    else
      lost_port := true;
    endif;
  endif;
  if lost_port & drain_waited then
    error "drain lost the tag port two cycles running";
  endif;

  -- W2 VIEW
  for v: Way do
    view_tag[v] := w2.tags[v];
    if LAST_TAG_WRITE_FORWARDED & last_tag.valid & last_tag.way = v then
      view_tag[v].written := true;
      view_tag[v].addr := last_tag.addr;
      view_tag[v].conn := last_tag.conn;
    endif;
    view_state[v] := line[v].state;
    if line[v].state = INVALID then
      view_merge[v] := 0;
      clear_link(view_behind[v]);
      undefine view_entry[v];
    else
      view_merge[v] := line[v].merge;
      view_behind[v] := line[v].behind;
      if line[v].state = CANDIDATE then
        view_entry[v] := line[v].entry;
      else
        undefine view_entry[v];
      endif;
    endif;
  endfor;
  for n: Entry do
    view_flight[n] := INFLIGHT_COMPARED & flight[n].state = ISSUED;
  endfor;

  clear_link(w3_behind);
  if w3.valid & w3.action = ALLOCATE then
    w3_behind := w3.behind;
    if RELEASE_FORWARDED & release != INFLIGHT & w3_behind.kind = ENTRY_LINK & w3_behind.entry = release then
      clear_link(w3_behind);
    endif;
  endif;

  if w3.valid then
    if w3.action = ALLOCATE then
      view_tag[w3.way].written := true;
      view_tag[w3.way].addr := w3.addr;
      view_tag[w3.way].conn := w3.conn;
      view_state[w3.way] := OPEN;
      view_merge[w3.way] := 1;
      view_behind[w3.way] := w3_behind;
    else
      view_merge[w3.way] := view_merge[w3.way] + 1;
    endif;
  endif;

  if picked & PICK_FORWARDED_TO_W2 then
    view_state[pick] := CANDIDATE;
    view_entry[pick] := pick_entry;
    for v: Way do
      if view_behind[v].kind = LINE_LINK & view_behind[v].way = pick then
        view_behind[v].kind := ENTRY_LINK;
        undefine view_behind[v].way;
        view_behind[v].entry := pick_entry;
      endif;
    endfor;
  endif;

  if RELEASE_FORWARDED & release != INFLIGHT then
    view_flight[release] := false;
    for v: Way do
      if view_behind[v].kind = ENTRY_LINK & view_behind[v].entry = release then
        clear_link(view_behind[v]);
      endif;
    endfor;
  endif;

  -- W2 DECISION
  clear_stage(next_w3);
  if w2.valid then
    clear_link(youngest);
    found := 0;
    for v: Way do
      if view_state[v] != INVALID & view_tag[v].written & view_tag[v].addr = w2.addr then
        clear_link(node);
        if view_state[v] = OPEN then
          node.kind := LINE_LINK;
          node.way := v;
        else
          node.kind := ENTRY_LINK;
          node.entry := view_entry[v];
        endif;
        if forall u: Way do view_state[u] = INVALID | !same_link(view_behind[u], node) endforall then
          youngest := node;
          found := found + 1;
        endif;
      endif;
    endfor;
    for n: Entry do
      if view_flight[n] & flight[n].addr = w2.addr then
        clear_link(node);
        node.kind := ENTRY_LINK;
        node.entry := n;
        if forall u: Way do view_state[u] = INVALID | !same_link(view_behind[u], node) endforall then
          youngest := node;
          found := found + 1;
        endif;
      endif;
    endfor;
    if found > 1 then
      error "two youngest lines for one address";
    endif;

    target := WAYS;
    for v: Way do
      if target = WAYS & view_state[v] = OPEN & view_tag[v].written & view_tag[v].addr = w2.addr &
         view_tag[v].conn = w2.conn & view_merge[v] < MERGE_MAX &
         (!COMBINE_YOUNGEST_ONLY | (youngest.kind = LINE_LINK & youngest.way = v)) then
        target := v;
      endif;
    endfor;

    next_w3 := w2;
    undefine next_w3.tags;
    if target != WAYS then
      next_w3.action := COMBINE;
      next_w3.way := target;
      clear_link(next_w3.behind);
    else
      free := WAYS;
      for v: Way do
        if free = WAYS & view_state[v] = INVALID then
          free := v;
        endif;
      endfor;
      if free = WAYS then
        error "write reached W2 with its set full";
      endif;
      next_w3.action := ALLOCATE;
      next_w3.way := free;
      next_w3.behind := youngest;
    endif;
  endif;

  -- W3 WRITE
  clear_stage(next_w2);
  undefine next_last;
  next_last.valid := false;
  if w3.valid then
    if w3.action = COMBINE then
      if line[w3.way].state != OPEN | (picked & pick = w3.way) then
        error "write lands in a line after its candidate read";
      endif;
      line[w3.way].merge := line[w3.way].merge + 1;
      line[w3.way].order := w3.order;
    else
      if line[w3.way].state != INVALID then
        error "allocation into a way that holds a line";
      endif;
      tag[w3.way].written := true;
      tag[w3.way].addr := w3.addr;
      tag[w3.way].conn := w3.conn;
      line[w3.way].state := OPEN;
      line[w3.way].merge := 1;
      line[w3.way].behind := w3_behind;
      undefine line[w3.way].entry;
      line[w3.way].order := w3.order;
      next_last.valid := true;
      next_last.way := w3.way;
      next_last.addr := w3.addr;
      next_last.conn := w3.conn;
    endif;
  endif;

  -- DRAIN PICK
  if picked then
    candidate.valid := true;
    candidate.way := pick;
    candidate.entry := pick_entry;
    candidate.order := line[pick].order;
    flight[pick_entry].state := RESERVED;
    flight[pick_entry].addr := tag[pick].addr;
    line[pick].state := CANDIDATE;
    line[pick].entry := pick_entry;
    for v: Way do
      if line[v].state != INVALID & line[v].behind.kind = LINE_LINK & line[v].behind.way = pick then
        line[v].behind.kind := ENTRY_LINK;
        undefine line[v].behind.way;
        line[v].behind.entry := pick_entry;
      endif;
    endfor;
  endif;

  -- GRANT
  if grant then
    alias n: candidate.entry do
      flight[n].state := ISSUED;
      flight[n].order := candidate.order;
      undefine line[candidate.way];
      line[candidate.way].state := INVALID;
    endalias;
    undefine candidate;
    candidate.valid := false;
  endif;

  -- B RELEASE
  if release != INFLIGHT then
    if flight[release].order != 1 then
      error "same-address lines reach host memory out of order";
    endif;
    for v: Way do
      if line[v].state != INVALID & line[v].behind.kind = ENTRY_LINK & line[v].behind.entry = release then
        clear_link(line[v].behind);
      endif;
    endfor;
    undefine flight[release];
    flight[release].state := FREE;
  endif;

  -- ADVANCE
  if hold_w1 then
    next_w2.valid := false;
  elsif w1.valid then
    next_w2 := w1;
    next_w2.tags := read_tags;
  endif;
  waited := pick != WAYS & !picked;
  if !hold_w1 then
    clear_stage(w1);
  endif;
  w2 := next_w2;
  w3 := next_w3;
  last_tag := next_last;
  drain_waited := waited;

  -- ADMISSION
  -- A write enters W1 only if its set keeps a way free for every write ahead
  -- of it that has not combined yet, so W2 always finds a way.
  if input.valid & !w1.valid then
    free_ways := 0;
    for v: Way do
      if line[v].state = INVALID then
        free_ways := free_ways + 1;
      endif;
    endfor;
    claims := 0;
    if w2.valid then claims := claims + 1; endif;
    if w3.valid & w3.action = ALLOCATE then claims := claims + 1; endif;
    if free_ways > claims | (!QUEUE_HEAD_RESERVES_WAY & free_ways > 0) then
      order := newest_rank(input.addr) + 1;
      w1 := input;
      w1.order := order;
    endif;
  endif;

  compact();
end;

-- COUNTS: REFERENCE

function watched(): boolean;
begin
  for i: 0..SKID - 1 do
    if held[i].valid & held[i].watch then return true; endif;
  endfor;
  return arriving.valid & arriving.watch;
end;

function holds_write(c: Connection): boolean;
begin
  return exists i: 0..SKID - 1 do held[i].valid & held[i].conn = c endexists;
end;

function b_in_flight(c: Connection): boolean;
begin
  for i: 0..B_QUEUE - 1 do
    if b_queue[i].valid & b_queue[i].conn = c then return true; endif;
  endfor;
  return d2.valid & d2.conn = c;
end;

procedure acknowledge(c: Connection);
begin
  if watched() then
    error "flush acknowledged before a write it covers was counted";
  endif;
  for s: Slot do
    if owed[s] & true_d[c][s] != counted[c][s] then
      error "flush acknowledged before a covered write is durable";
    endif;
    owed[s] := false;
  endfor;
end;

-- COUNTS: FORWARDING

-- A macro read returns the row as it was before the write of its own cycle, so
-- the slot written now and the one written a cycle ago are forwarded.
procedure forward(var data: Value; c: Connection; s: Slot; now: Update; before: Update; enabled: boolean);
begin
  if enabled then
    if now.valid & now.conn = c & now.slot = s then
      data := now.data;
    elsif before.valid & before.conn = c & before.slot = s then
      data := before.data;
    endif;
  endif;
end;

procedure clear_update(var u: Update);
begin
  undefine u;
  u.valid := false;
end;

-- Counts of one connection and slot are kept relative to its D. The logic
-- only adds to counts and compares them, so a shift of all of them is the
-- same state, and the wrap of the 16-bit counts is still covered.
function less(v: Value; base: Value): Value;
begin
  return (v + MODULUS - base) % MODULUS;
end;

procedure rebase_update(var u: Update; c: Connection; s: Slot; base: Value);
begin
  if u.valid & u.conn = c & u.slot = s then
    u.data := less(u.data, base);
  endif;
end;

procedure rebase(c: Connection; s: Slot);
var base: Value;
begin
  base := true_d[c][s];
  count_a[c][s] := less(count_a[c][s], base);
  count_d[c][s] := less(count_d[c][s], base);
  counted[c][s] := less(counted[c][s], base);
  true_a[c][s] := less(true_a[c][s], base);
  true_d[c][s] := 0;
  rebase_update(a2, c, s, base);
  rebase_update(a3, c, s, base);
  rebase_update(last_a, c, s, base);
  rebase_update(d2, c, s, base);
  rebase_update(d3, c, s, base);
  rebase_update(last_d, c, s, base);
  if f2.valid & f2.conn = c then
    f2.a[s] := less(f2.a[s], base);
    f2.d[s] := less(f2.d[s], base);
  endif;
  if pending.valid & pending.conn = c & pending.covered[s] then
    pending.copy[s] := less(pending.copy[s], base);
  endif;
end;

-- COUNTS: CYCLE

procedure count_cycle(rx: WriteChoice; send: boolean; b: BChoice; flush: WriteChoice);
var read_a: array [Connection] of Row;
var read_d: array [Connection] of Row;
var data: Value;
var durable: Value;
var expected: Value;
var next_a2: Update;
var next_a3: Update;
var next_d2: Update;
var next_d3: Update;
var next_f2: FlushRead;
var entered: boolean;
var blocked: boolean;
var used: 0..INC_QUEUE;
var placed: boolean;
begin
  read_a := count_a;
  read_d := count_d;

  -- STAGE 3 WRITES
  if a3.valid then
    count_a[a3.conn][a3.slot] := a3.data;
  endif;
  if d3.valid then
    count_d[d3.conn][d3.slot] := d3.data;
  endif;

  -- D UPDATE
  clear_update(next_d3);
  if d2.valid then
    alias c: d2.conn; s: d2.slot do
      data := d2.data;
      forward(data, c, s, d3, last_d, D_COUNT_FORWARDED);
      if data != true_d[c][s] then
        error "stale D count used";
      endif;
      data := (data + d2.merge) % MODULUS;
      true_d[c][s] := data;
      next_d3 := d2;
      next_d3.data := data;
      if pending.valid & pending.conn = c & pending.covered[s] then
        pending.done[s] := data = pending.copy[s];
      endif;
    endalias;
  endif;

  -- A UPDATE
  clear_update(next_a3);
  if a2.valid then
    alias c: a2.conn; s: a2.slot do
      data := a2.data;
      forward(data, c, s, a3, last_a, A_COUNT_FORWARDED);
      if data != true_a[c][s] then
        error "stale A count used";
      endif;
      data := (data + 1) % MODULUS;
      true_a[c][s] := data;
      undrained[c][s] := undrained[c][s] + 1;
      next_a3 := a2;
      next_a3.data := data;
    endalias;
  endif;

  -- FLUSH CHECK
  -- Increments queued or arriving now are in no macro yet, so they are added.
  entered := false;
  if f2.valid then
    alias c: f2.conn do
      if pending.valid then
        error "flush check with the pending table full";
      endif;
      pending.valid := true;
      pending.conn := c;
      for s: Slot do
        data := f2.a[s];
        forward(data, c, s, a3, last_a, A_COUNT_FORWARDED);
        if QUEUED_INCREMENTS_FORWARDED then
          for i: 0..INC_QUEUE - 1 do
            if inc_queue[i].valid & inc_queue[i].conn = c & inc_queue[i].slot = s then
              data := (data + 1) % MODULUS;
            endif;
          endfor;
          if arriving.valid & arriving.conn = c & arriving.slot = s then
            data := (data + 1) % MODULUS;
          endif;
        endif;
        durable := f2.d[s];
        forward(durable, c, s, d3, last_d, D_COUNT_FORWARDED);
        expected := counted[c][s];
        if arriving.valid & arriving.conn = c & arriving.slot = s then
          expected := (expected + 1) % MODULUS;
        endif;
        if s <= f2.epoch then
          if data != expected then
            error "stale A count in the flush check";
          endif;
          if durable != true_d[c][s] then
            error "stale D count in the flush check";
          endif;
          pending.covered[s] := true;
          pending.copy[s] := data;
          pending.done[s] := data = durable;
        else
          pending.covered[s] := false;
          undefine pending.copy[s];
          undefine pending.done[s];
        endif;
        owed[s] := s <= f2.epoch;
      endfor;
      for i: 0..SKID - 1 do
        if held[i].valid & held[i].conn = c & held[i].slot <= f2.epoch then
          held[i].watch := true;
        endif;
      endfor;
      entered := true;
    endalias;
  endif;

  -- RELEASE
  if pending.valid & (RELEASE_CHECKED_EVERY_CYCLE | d2.valid | f2.valid) then
    alias c: pending.conn do
      blocked := (HELD_WRITES_OUTSTANDING & holds_write(c)) |
                 (ARRIVAL_BLOCKS_RELEASE & arriving.valid & arriving.conn = c & pending.covered[arriving.slot]);
      if !blocked & forall s: Slot do !pending.covered[s] | pending.done[s] endforall then
        acknowledge(c);
        undefine pending;
        pending.valid := false;
      endif;
    endalias;
  endif;

  -- ARRIVING INCREMENT
  -- The copies take it at the end of its cycle, ahead of the queue.
  if arriving.valid then
    alias c: arriving.conn; s: arriving.slot do
      if pending.valid & !entered & pending.conn = c & pending.covered[s] & COPY_FOLLOWS_INCREMENTS then
        pending.copy[s] := (pending.copy[s] + 1) % MODULUS;
        pending.done[s] := false;
      endif;
      counted[c][s] := (counted[c][s] + 1) % MODULUS;
    endalias;
    used := 0;
    for i: 0..INC_QUEUE - 1 do
      if inc_queue[i].valid then used := used + 1; endif;
    endfor;
    if used = INC_QUEUE then
      error "increment queue overflow";
    endif;
    inc_queue[used] := arriving;
    inc_queue[used].watch := false;
    undefine arriving;
    arriving.valid := false;
  endif;

  -- READ SLOT
  -- A flush reads its row of both macros in one cycle, and the queues hold
  -- their heads for that cycle.
  clear_update(next_a2);
  clear_update(next_d2);
  undefine next_f2;
  next_f2.valid := false;
  if flush_in.valid then
    next_f2 := flush_in;
    next_f2.a := read_a[flush_in.conn];
    next_f2.d := read_d[flush_in.conn];
    undefine flush_in;
    flush_in.valid := false;
  else
    if inc_queue[0].valid then
      next_a2.valid := true;
      next_a2.conn := inc_queue[0].conn;
      next_a2.slot := inc_queue[0].slot;
      next_a2.data := read_a[inc_queue[0].conn][inc_queue[0].slot];
      for i: 0..INC_QUEUE - 1 do
        if i < INC_QUEUE - 1 then
          inc_queue[i] := inc_queue[i + 1];
        endif;
      endfor;
      undefine inc_queue[INC_QUEUE - 1];
      inc_queue[INC_QUEUE - 1].valid := false;
    endif;
    if b_queue[0].valid then
      next_d2.valid := true;
      next_d2.conn := b_queue[0].conn;
      next_d2.slot := b_queue[0].slot;
      next_d2.merge := b_queue[0].merge;
      next_d2.data := read_d[b_queue[0].conn][b_queue[0].slot];
      for i: 0..B_QUEUE - 1 do
        if i < B_QUEUE - 1 then
          b_queue[i] := b_queue[i + 1];
        endif;
      endfor;
      undefine b_queue[B_QUEUE - 1];
      b_queue[B_QUEUE - 1].valid := false;
    endif;
  endif;

  -- ADVANCE
  last_a := a3;
  a3 := next_a3;
  a2 := next_a2;
  last_d := d3;
  d3 := next_d3;
  d2 := next_d2;
  f2 := next_f2;

  -- INPUTS
  if send then
    arriving := held[0];
    for i: 0..SKID - 1 do
      if i < SKID - 1 then
        held[i] := held[i + 1];
      endif;
    endfor;
    undefine held[SKID - 1];
    held[SKID - 1].valid := false;
  endif;
  if rx != CONNECTIONS * SLOTS then
    placed := false;
    for i: 0..SKID - 1 do
      if !placed & !held[i].valid then
        held[i].valid := true;
        held[i].conn := rx / SLOTS;
        held[i].slot := rx % SLOTS;
        held[i].watch := false;
        placed := true;
      endif;
    endfor;
    if !placed then
      error "write accepted with the skid buffer full";
    endif;
  endif;
  if b != CONNECTIONS * SLOTS * MERGE_MAX then
    placed := false;
    for i: 0..B_QUEUE - 1 do
      if !placed & !b_queue[i].valid then
        b_queue[i].valid := true;
        b_queue[i].conn := b / (SLOTS * MERGE_MAX);
        b_queue[i].slot := (b / MERGE_MAX) % SLOTS;
        b_queue[i].merge := b % MERGE_MAX + 1;
        placed := true;
      endif;
    endfor;
    if !placed then
      error "B accepted with the queue full";
    endif;
    alias u: undrained[b / (SLOTS * MERGE_MAX)][(b / MERGE_MAX) % SLOTS] do
      u := u - (b % MERGE_MAX + 1);
    endalias;
  endif;
  if flush != CONNECTIONS * SLOTS then
    flush_in.valid := true;
    flush_in.conn := flush / SLOTS;
    flush_in.epoch := flush % SLOTS;
    undefine flush_in.a;
    undefine flush_in.d;
  endif;

  for c: Connection do
    for s: Slot do
      rebase(c, s);
    endfor;
  endfor;
end;

-- COUNTS: INPUT LIMITS

-- The top sends an increment only when the queue will have room for it. The
-- two cycles that inc_stall takes to reach the top are left to the queue depth.
function inc_room(): boolean;
var k: 0..INC_QUEUE + 2;
begin
  k := 0;
  for i: 0..INC_QUEUE - 1 do
    if inc_queue[i].valid then k := k + 1; endif;
  endfor;
  if arriving.valid then k := k + 1; endif;
  if !flush_in.valid & inc_queue[0].valid then k := k - 1; endif;
  return k < INC_QUEUE;
end;

function b_room(): boolean;
var k: 0..B_QUEUE;
begin
  k := 0;
  for i: 0..B_QUEUE - 1 do
    if b_queue[i].valid then k := k + 1; endif;
  endfor;
  if !flush_in.valid & b_queue[0].valid then k := k - 1; endif;
  return k < B_QUEUE;
end;

function live_writes(): 0..CONNECTIONS * SLOTS * (MODULUS - 1) + SKID + 1;
var k: 0..CONNECTIONS * SLOTS * (MODULUS - 1) + SKID + 1;
begin
  k := 0;
  for c: Connection do
    for s: Slot do
      k := k + less(counted[c][s], true_d[c][s]);
    endfor;
  endfor;
  for i: 0..SKID - 1 do
    if held[i].valid then k := k + 1; endif;
  endfor;
  if arriving.valid then k := k + 1; endif;
  return k;
end;

-- CYCLES

function bank_inputs_allowed(pick: WayChoice; grant: boolean; release: EntryChoice): boolean;
begin
  return PART = BANK &
         (pick = WAYS | pick_allowed(pick)) &
         (!grant | candidate.valid) &
         (release = INFLIGHT | flight[release].state = ISSUED);
end;

ruleset x: Address; c: BankConnection; pick: WayChoice; grant: boolean; release: EntryChoice do
  rule "bank cycle with a write"
    bank_inputs_allowed(pick, grant, release)
  ==>
  var input: Stage;
  begin
    clear_stage(input);
    input.valid := true;
    input.addr := x;
    input.conn := c;
    bank_cycle(input, pick, grant, release);
  endrule;
endruleset;

ruleset pick: WayChoice; grant: boolean; release: EntryChoice do
  rule "bank cycle"
    bank_inputs_allowed(pick, grant, release)
  ==>
  var input: Stage;
  begin
    clear_stage(input);
    bank_cycle(input, pick, grant, release);
  endrule;
endruleset;

-- A B returns only writes already added to A, because a line takes far
-- longer to reach AXI than an increment takes through its queue.
ruleset rx: WriteChoice; send: boolean; b: BChoice; flush: WriteChoice do
  rule "count cycle"
    PART = COUNTS &
    (rx = CONNECTIONS * SLOTS | (!held[SKID - 1].valid & live_writes() < WRITES_MAX)) &
    (!send | (held[0].valid & inc_room())) &
    (b = CONNECTIONS * SLOTS * MERGE_MAX |
     (b_room() & undrained[b / (SLOTS * MERGE_MAX)][(b / MERGE_MAX) % SLOTS] >= b % MERGE_MAX + 1)) &
    (flush = CONNECTIONS * SLOTS | (!flush_in.valid & !f2.valid & !pending.valid))
  ==>
  begin
    count_cycle(rx, send, b, flush);
  endrule;
endruleset;

startstate "after core reset"
begin
  clear_stage(w1);
  clear_stage(w2);
  clear_stage(w3);
  undefine last_tag;
  last_tag.valid := false;
  for v: Way do
    undefine tag[v];
    tag[v].written := false;
    undefine line[v];
    line[v].state := INVALID;
  endfor;
  for n: Entry do
    undefine flight[n];
    flight[n].state := FREE;
  endfor;
  undefine candidate;
  candidate.valid := false;
  drain_waited := false;

  for i: 0..SKID - 1 do
    undefine held[i];
    held[i].valid := false;
  endfor;
  undefine arriving;
  arriving.valid := false;
  for i: 0..INC_QUEUE - 1 do
    undefine inc_queue[i];
    inc_queue[i].valid := false;
  endfor;
  for i: 0..B_QUEUE - 1 do
    undefine b_queue[i];
    b_queue[i].valid := false;
  endfor;
  undefine flush_in;
  flush_in.valid := false;
  undefine f2;
  f2.valid := false;
  clear_update(a2);
  clear_update(a3);
  clear_update(last_a);
  clear_update(d2);
  clear_update(d3);
  clear_update(last_d);
  for c: Connection do
    for s: Slot do
      count_a[c][s] := 0;
      count_d[c][s] := 0;
      counted[c][s] := 0;
      true_a[c][s] := 0;
      true_d[c][s] := 0;
      undrained[c][s] := 0;
    endfor;
  endfor;
  undefine pending;
  pending.valid := false;
  for s: Slot do
    owed[s] := false;
  endfor;
end;

-- CHECKS

invariant "a line waits only behind an older write of its address"
  forall v: Way do
    line[v].state = INVALID | line[v].behind.kind = NO_LINK |
    (line[v].behind.kind = LINE_LINK &
     line[line[v].behind.way].state = OPEN &
     tag[line[v].behind.way].addr = tag[v].addr &
     line[line[v].behind.way].order < line[v].order) |
    (line[v].behind.kind = ENTRY_LINK &
     flight[line[v].behind.entry].state != FREE &
     flight[line[v].behind.entry].addr = tag[v].addr)
  endforall;

invariant "a line that waits on nothing holds the oldest write of its address"
  forall v: Way do
    line[v].state = INVALID | line[v].behind.kind != NO_LINK |
    ((forall u: Way do
        u = v | line[u].state = INVALID | tag[u].addr != tag[v].addr | line[u].order > line[v].order
      endforall) &
     (forall n: Entry do
        flight[n].state != ISSUED | flight[n].addr != tag[v].addr
      endforall))
  endforall;

invariant "a pending flush is released once D equals A"
  !pending.valid | watched() | holds_write(pending.conn) |
  (arriving.valid & arriving.conn = pending.conn) | b_in_flight(pending.conn) |
  exists s: Slot do owed[s] & true_d[pending.conn][s] != counted[pending.conn][s] endexists;
