const
  CONNECTIONS: 2;
  ADDRESSES: 2;
  SLOTS: 2;                      -- four in the design
  SKID: 1;
  WAYS: 3;                       -- one set, so both addresses collide
  INFLIGHT: 2;
  IDS: 2;
  PENDING: 1;
  MERGE_MAX: 2;
  WRITES_MAX: 3;                 -- accepted writes not yet durable
  COUNT_MAX: 4;
  ORDER_MAX: 5;
  OLDEST: 0;

  -- DESIGN RULES
  -- Each is true in the design. Setting one false restores the fault it removed,
  -- and the checker must then report the matching error.
  COMBINE_YOUNGEST_ONLY: true;
  COUNT_HELD_WRITES: true;
  RX_EPOCH_NEWEST_ONLY: true;
  GRANT_AFTER_OLDER_B: true;
  CLOSED_EPOCH_ERROR: true;
  FLUSH_OPEN_EPOCHS_ONLY: true;
  COPY_FOLLOWS_INCREMENTS: true;
  CANDIDATE_TAKES_NO_WRITES: true;
  INFLIGHT_COMPARED: true;
  PREFETCH_AFTER_DRAIN_EPOCH: true;
  AXI_RESET_WITH_CORE: true;
  FLUSH_WAITS_FOR_OPENING_WRITE: true;
  FLUSH_HELD_ONLY_BY_EARLIER_WRITES: true;

type
  Connection: scalarset(CONNECTIONS);
  Address: scalarset(ADDRESSES);
  Way: scalarset(WAYS);
  Entry: scalarset(INFLIGHT);
  Id: scalarset(IDS);
  Flush: scalarset(PENDING);
  Slot: 0..SLOTS-1;
  Distance: 0..SLOTS + 1;        -- epochs after the oldest open one, in the order of rx
  SkidIndex: 0..SKID-1;
  Merge: 1..MERGE_MAX;
  Count: 0..COUNT_MAX;
  Order: 1..ORDER_MAX;           -- acceptance rank among the live writes of one address
  Rank: 0..ORDER_MAX;
  Watch: array [Flush] of boolean;

  Write: record
    valid: boolean;
    conn: Connection;
    addr: Address;
    epoch: Slot;                 -- rx_epoch in the skid buffer, corrected epoch after it
    settled: Distance;           -- epoch that the order of rx gives it
    order: Order;
    watch: Watch;                -- must be durable before that flush is acknowledged
  end;

  LinkKind: enum { NO_LINK, LINE_LINK, ENTRY_LINK };
  Link: record
    kind: LinkKind;
    way: Way;
    entry: Entry;
  end;

  LineState: enum { INVALID, OPEN, CANDIDATE };
  Line: record
    state: LineState;
    addr: Address;
    conn: Connection;
    epoch: Slot;
    merge: Merge;
    behind: Link;
    order: Order;
    watch: Watch;
  end;

  Candidate: record
    valid: boolean;
    way: Way;
    entry: Entry;
    addr: Address;
    conn: Connection;
    epoch: Slot;
    order: Order;
    watch: Watch;
  end;

  FlightState: enum { FREE, RESERVED, ISSUED, RELEASING };
  Flight: record
    state: FlightState;
    addr: Address;
    conn: Connection;
    epoch: Slot;
    order: Order;
    watch: Watch;
  end;

  IdRow: record
    valid: boolean;
    entry: Entry;
    conn: Connection;
    epoch: Slot;
    merge: Merge;
  end;

  FlushState: enum { NO_FLUSH, ACCEPTED, PENDING_FLUSH };
  Pending: record
    state: FlushState;
    conn: Connection;
    epoch: Slot;
    ahead: 0..SKID;                       -- held writes accepted before the flush
    covered: array [Slot] of boolean;
    copy: array [Slot] of Count;          -- copy of A less D
    owed: array [Distance] of boolean;    -- epochs the flush names and covers
  end;

var
  -- INGRESS AND BANK
  skid: array [SkidIndex] of Write;
  queue: Write;
  line: array [Way] of Line;
  candidate: Candidate;
  flight: array [Entry] of Flight;

  -- EPOCH PARTITION
  id_table: array [Id] of IdRow;
  outstanding: array [Connection] of array [Slot] of Count;   -- A less D
  newest: Slot;
  sticky: array [Connection] of array [Slot] of boolean;
  closed_error: array [Connection] of boolean;
  pending: array [Flush] of Pending;

  -- AXI SLAVE
  owed_b: array [Id] of boolean;

  -- REFERENCE
  memory_newest: array [Address] of boolean;    -- host memory holds the newest accepted write
  lost: array [Address] of boolean;             -- the newest write was dropped by reset or error
  dropped: array [Address] of boolean;          -- a write left the cache without reaching memory
  error_open: array [Connection] of array [Slot] of boolean;
  error_closed: array [Connection] of boolean;
  rx_newest: Distance;
  reset_done: boolean;

-- EPOCH ORDER

-- Epochs are numbered from the oldest open one, which is always 0, and are
-- renumbered when it closes, so that states differing only by a rotation of
-- epoch values are one state. Requests still carry any epoch value.

function is_open(e: Slot): boolean;
begin
  return e <= newest;
end;

function next_epoch(e: Slot): Slot;
begin
  return (e + 1) % SLOTS;
end;

function total(s: Slot): 0..CONNECTIONS * COUNT_MAX;
var sum: 0..CONNECTIONS * COUNT_MAX;
begin
  sum := 0;
  for c: Connection do
    sum := sum + outstanding[c][s];
  endfor;
  return sum;
end;

function live_writes(): 0..SKID + SLOTS * CONNECTIONS * COUNT_MAX;
var sum: 0..SKID + SLOTS * CONNECTIONS * COUNT_MAX;
begin
  sum := 0;
  for s: Slot do
    sum := sum + total(s);
  endfor;
  for k: SkidIndex do
    if skid[k].valid then
      sum := sum + 1;
    endif;
  endfor;
  return sum;
end;

-- Epoch a write leaving the skid buffer is counted in, or SLOTS while it waits.
function decided_epoch(v: Slot): 0..SLOTS;
begin
  if RX_EPOCH_NEWEST_ONLY then
    if v = newest then
      return newest;
    elsif v = next_epoch(newest) then
      if newest = SLOTS - 1 then
        return SLOTS;
      endif;
      return v;
    endif;
    return newest;
  endif;
  if is_open(v) | v = next_epoch(newest) then
    return v;
  endif;
  return newest;
end;

-- An epoch counts as opened at the rx handshake of its first write, even
-- if that write then waits in the skid buffer for a fifth epoch. The core
-- reset opens epoch 0.
function settle(v: Slot): Distance;
begin
  if v = rx_newest % SLOTS then
    return rx_newest;
  elsif v = (rx_newest + 1) % SLOTS then
    if rx_newest = SLOTS + 1 then
      error "epoch range too small for the model";
    endif;
    return rx_newest + 1;
  endif;
  return rx_newest;
end;

function held_write(c: Connection): boolean;
begin
  return exists k: SkidIndex do skid[k].valid & skid[k].conn = c endexists;
end;

-- Each held write may open one more epoch, so a flush naming one of the next
-- SKID values waits until the writes held ahead of it are counted.
function held_back(f: Flush): boolean;
begin
  alias p: pending[f] do
    if !FLUSH_WAITS_FOR_OPENING_WRITE |
       !exists j: SkidIndex do p.epoch = (newest + j + 1) % SLOTS endexists then
      return false;
    endif;
    if FLUSH_HELD_ONLY_BY_EARLIER_WRITES then
      return p.ahead > 0;
    endif;
    return skid[0].valid;
  endalias;
end;

-- The check of a flush comes before any later write is counted.
function flush_check_first(): boolean;
begin
  return FLUSH_HELD_ONLY_BY_EARLIER_WRITES &
         exists f: Flush do pending[f].state = ACCEPTED & !held_back(f) endexists;
end;

-- ACCEPTANCE ORDER

function held_rank(x: Address; r: Order): boolean;
begin
  for k: SkidIndex do
    if skid[k].valid & skid[k].addr = x & skid[k].order = r then
      return true;
    endif;
  endfor;
  if queue.valid & queue.addr = x & queue.order = r then
    return true;
  endif;
  for w: Way do
    if line[w].state != INVALID & line[w].addr = x & line[w].order = r then
      return true;
    endif;
  endfor;
  if candidate.valid & candidate.addr = x & candidate.order = r then
    return true;
  endif;
  for n: Entry do
    if flight[n].state = ISSUED & flight[n].addr = x & flight[n].order = r then
      return true;
    endif;
  endfor;
  return false;
end;

function placed_rank(x: Address): Rank;
var r: Rank;
begin
  r := 0;
  for w: Way do
    if line[w].state != INVALID & line[w].addr = x & line[w].order > r then
      r := line[w].order;
    endif;
  endfor;
  for n: Entry do
    if flight[n].state = ISSUED & flight[n].addr = x & flight[n].order > r then
      r := flight[n].order;
    endif;
  endfor;
  return r;
end;

function newest_rank(x: Address): Rank;
var r: Rank;
begin
  r := placed_rank(x);
  for k: SkidIndex do
    if skid[k].valid & skid[k].addr = x & skid[k].order > r then
      r := skid[k].order;
    endif;
  endfor;
  if queue.valid & queue.addr = x & queue.order > r then
    r := queue.order;
  endif;
  if candidate.valid & candidate.addr = x & candidate.order > r then
    r := candidate.order;
  endif;
  return r;
end;

procedure shift_down(x: Address; r: Order);
begin
  for k: SkidIndex do
    if skid[k].valid & skid[k].addr = x & skid[k].order > r then
      skid[k].order := skid[k].order - 1;
    endif;
  endfor;
  if queue.valid & queue.addr = x & queue.order > r then
    queue.order := queue.order - 1;
  endif;
  for w: Way do
    if line[w].state != INVALID & line[w].addr = x & line[w].order > r then
      line[w].order := line[w].order - 1;
    endif;
  endfor;
  if candidate.valid & candidate.addr = x & candidate.order > r then
    candidate.order := candidate.order - 1;
  endif;
  for n: Entry do
    if flight[n].state = ISSUED & flight[n].addr = x & flight[n].order > r then
      flight[n].order := flight[n].order - 1;
    endif;
  endfor;
end;

-- Renumber the live writes of an address when one rank goes away, so that
-- equal histories give equal states.
procedure drop_rank(x: Address; r: Order);
begin
  if !held_rank(x, r) then
    shift_down(x, r);
  endif;
end;

-- FLUSH COVERAGE

function watched(f: Flush): boolean;
begin
  for k: SkidIndex do
    if skid[k].valid & skid[k].watch[f] then
      return true;
    endif;
  endfor;
  if queue.valid & queue.watch[f] then
    return true;
  endif;
  for w: Way do
    if line[w].state != INVALID & line[w].watch[f] then
      return true;
    endif;
  endfor;
  if candidate.valid & candidate.watch[f] then
    return true;
  endif;
  for n: Entry do
    if flight[n].state = ISSUED & flight[n].watch[f] then
      return true;
    endif;
  endfor;
  return false;
end;

function older_epoch_live(e: Slot): boolean;
begin
  if queue.valid & queue.epoch < e then
    return true;
  endif;
  for w: Way do
    if line[w].state != INVALID & line[w].epoch < e then
      return true;
    endif;
  endfor;
  for n: Entry do
    if flight[n].state = ISSUED & flight[n].epoch < e then
      return true;
    endif;
  endfor;
  return false;
end;

procedure acknowledge(f: Flush);
var reported: boolean;
var expected: boolean;
begin
  alias p: pending[f] do
    if watched(f) then
      error "flush acknowledged before a covered write is durable";
    endif;

    reported := closed_error[p.conn];
    expected := error_closed[p.conn];
    for s: Slot do
      reported := reported | (p.covered[s] & sticky[p.conn][s]);
      expected := expected | (p.owed[s] & error_open[p.conn][s]);
    endfor;
    if reported != expected then
      error "flush acknowledgement reports the wrong error flag";
    endif;

    undefine p;
    p.state := NO_FLUSH;
  endalias;
end;

procedure release_flushes();
begin
  for f: Flush do
    alias p: pending[f] do
      if p.state = PENDING_FLUSH &
         ((forall s: Slot do !p.covered[s] endforall) |
          ((!COUNT_HELD_WRITES | !held_write(p.conn)) &
           forall s: Slot do !p.covered[s] | p.copy[s] = 0 endforall)) then
        acknowledge(f);
      endif;
    endalias;
  endfor;
end;

function earlier(e: Slot): Slot;
begin
  return (e + SLOTS - 1) % SLOTS;
end;

procedure renumber_epochs();
var first: boolean;
var count: Count;
var copy: Count;
var undefined_copy: boolean;
begin
  for c: Connection do
    count := outstanding[c][OLDEST];
    first := sticky[c][OLDEST];
    for s: Slot do
      if s < SLOTS - 1 then
        outstanding[c][s] := outstanding[c][s + 1];
        sticky[c][s] := sticky[c][s + 1];
        error_open[c][s] := error_open[c][s + 1];
      endif;
    endfor;
    outstanding[c][SLOTS - 1] := count;
    sticky[c][SLOTS - 1] := first;
    error_open[c][SLOTS - 1] := false;
  endfor;

  for f: Flush do
    if pending[f].state != NO_FLUSH then
      alias p: pending[f] do
        if p.state = ACCEPTED then
          p.epoch := earlier(p.epoch);
        endif;
        for d: Distance do
          if d < SLOTS + 1 then
            p.owed[d] := p.owed[d + 1];
          endif;
        endfor;
        p.owed[SLOTS + 1] := false;
      endalias;
    endif;

    if pending[f].state = PENDING_FLUSH then
      alias p: pending[f] do
        first := p.covered[OLDEST];
        undefined_copy := !first;
        if first then
          copy := p.copy[OLDEST];
        endif;
        for s: Slot do
          if s < SLOTS - 1 then
            p.covered[s] := p.covered[s + 1];
            if p.covered[s + 1] then
              p.copy[s] := p.copy[s + 1];
            else
              undefine p.copy[s];
            endif;
          endif;
        endfor;
        p.covered[SLOTS - 1] := first;
        if undefined_copy then
          undefine p.copy[SLOTS - 1];
        else
          p.copy[SLOTS - 1] := copy;
        endif;
      endalias;
    endif;
  endfor;

  for k: SkidIndex do
    if skid[k].valid then
      if skid[k].settled = OLDEST then
        error "epoch closed with a write of it still in the skid buffer";
      endif;
      skid[k].epoch := earlier(skid[k].epoch);
      skid[k].settled := skid[k].settled - 1;
    endif;
  endfor;
  rx_newest := rx_newest - 1;
  if queue.valid then
    queue.epoch := earlier(queue.epoch);
  endif;
  for w: Way do
    if line[w].state != INVALID then
      line[w].epoch := earlier(line[w].epoch);
    endif;
  endfor;
  if candidate.valid then
    candidate.epoch := earlier(candidate.epoch);
  endif;
  for n: Entry do
    if flight[n].state != FREE then
      flight[n].epoch := earlier(flight[n].epoch);
    endif;
  endfor;
  for i: Id do
    if id_table[i].valid then
      id_table[i].epoch := earlier(id_table[i].epoch);
    endif;
  endfor;
  newest := earlier(newest);
end;

procedure close_epochs();
begin
  while newest != OLDEST & total(OLDEST) = 0 do
    for c: Connection do
      if CLOSED_EPOCH_ERROR then
        closed_error[c] := closed_error[c] | sticky[c][OLDEST];
      endif;
      sticky[c][OLDEST] := false;
      error_closed[c] := error_closed[c] | error_open[c][OLDEST];
      error_open[c][OLDEST] := false;
    endfor;

    for f: Flush do
      if pending[f].state != NO_FLUSH then
        pending[f].owed[OLDEST] := false;
        if pending[f].state = PENDING_FLUSH & FLUSH_OPEN_EPOCHS_ONLY then
          pending[f].covered[OLDEST] := false;
          undefine pending[f].copy[OLDEST];
        endif;
      endif;
    endfor;

    renumber_epochs();
  end;
  release_flushes();
end;

-- BANK LOOKUP

function waits_on_line(w: Way; v: Way): boolean;
begin
  return line[w].state != INVALID & line[w].behind.kind = LINE_LINK & line[w].behind.way = v;
end;

function waits_on_entry(w: Way; n: Entry): boolean;
begin
  return line[w].state != INVALID & line[w].behind.kind = ENTRY_LINK & line[w].behind.entry = n;
end;

function line_is_youngest(v: Way): boolean;
begin
  return forall w: Way do !waits_on_line(w, v) endforall;
end;

function entry_is_youngest(n: Entry): boolean;
begin
  return forall w: Way do !waits_on_entry(w, n) endforall;
end;

-- The line or in-flight entry of an address that nothing waits behind.
procedure youngest(x: Address; var link: Link);
var found: 0..WAYS + INFLIGHT;
begin
  undefine link;
  link.kind := NO_LINK;
  found := 0;
  for v: Way do
    if line[v].state != INVALID & line[v].addr = x & line_is_youngest(v) then
      link.kind := LINE_LINK;
      link.way := v;
      found := found + 1;
    endif;
  endfor;
  for n: Entry do
    if INFLIGHT_COMPARED &
       (flight[n].state = ISSUED | flight[n].state = RELEASING) & flight[n].addr = x & entry_is_youngest(n) then
      link.kind := ENTRY_LINK;
      link.entry := n;
      found := found + 1;
    endif;
  endfor;
  if found > 1 then
    error "two youngest lines for one address";
  endif;
end;

-- The queue head leaves only when its set has a free way, even if it will combine.
function set_has_room(): boolean;
begin
  return exists v: Way do line[v].state = INVALID endexists;
end;

function can_combine(v: Way): boolean;
begin
  alias l: line[v] do
    if l.state = INVALID then
      return false;
    endif;
    if l.state = CANDIDATE & CANDIDATE_TAKES_NO_WRITES then
      return false;
    endif;
    if COMBINE_YOUNGEST_ONLY & !line_is_youngest(v) then
      return false;
    endif;
    return l.addr = queue.addr & l.conn = queue.conn & l.epoch = queue.epoch & l.merge < MERGE_MAX;
  endalias;
end;

function pick_allowed(w: Way): boolean;
begin
  if line[w].epoch = OLDEST then
    return true;
  endif;
  if !PREFETCH_AFTER_DRAIN_EPOCH then
    return line[w].epoch = OLDEST + 1;
  endif;
  return line[w].epoch = OLDEST + 1 & newest != OLDEST &
         !(queue.valid & queue.epoch = OLDEST) &
         forall v: Way do line[v].state = INVALID | line[v].epoch != OLDEST endforall;
end;

function grant_allowed(): boolean;
begin
  if candidate.epoch = OLDEST then
    return true;
  endif;
  if GRANT_AFTER_OLDER_B then
    return false;
  endif;
  return candidate.epoch = OLDEST + 1 & newest != OLDEST &
         !(queue.valid & queue.epoch = OLDEST) &
         forall v: Way do line[v].state = INVALID | line[v].epoch != OLDEST endforall;
end;

-- RESET

procedure reset_cache();
begin
  for k: SkidIndex do
    undefine skid[k];
    skid[k].valid := false;
  endfor;
  undefine queue;
  queue.valid := false;
  for w: Way do
    undefine line[w];
    line[w].state := INVALID;
  endfor;
  undefine candidate;
  candidate.valid := false;
  for n: Entry do
    undefine flight[n];
    flight[n].state := FREE;
  endfor;
  for i: Id do
    undefine id_table[i];
    id_table[i].valid := false;
    if AXI_RESET_WITH_CORE then
      owed_b[i] := false;
    endif;
  endfor;
  for f: Flush do
    undefine pending[f];
    pending[f].state := NO_FLUSH;
  endfor;
  for c: Connection do
    for s: Slot do
      outstanding[c][s] := 0;
      sticky[c][s] := false;
      error_open[c][s] := false;
    endfor;
    closed_error[c] := false;
    error_closed[c] := false;
  endfor;
  newest := OLDEST;
  rx_newest := OLDEST;
end;

startstate "after core reset"
begin
  for i: Id do
    owed_b[i] := false;
  endfor;
  reset_cache();
  for x: Address do
    memory_newest[x] := true;
    lost[x] := false;
    dropped[x] := false;
  endfor;
  reset_done := false;
end;

-- RECEIVE PIPELINE

ruleset c: Connection; x: Address; v: Slot do
  rule "rx write"
    !skid[SKID - 1].valid & live_writes() < WRITES_MAX
  ==>
  var k: SkidIndex;
  var r: Order;
  var d: Distance;
  begin
    r := newest_rank(x) + 1;
    d := settle(v);
    rx_newest := d;
    k := SKID - 1;
    while k > 0 & !skid[k - 1].valid do
      k := k - 1;
    end;
    skid[k].valid := true;
    skid[k].conn := c;
    skid[k].addr := x;
    skid[k].epoch := v;
    skid[k].settled := d;
    skid[k].order := r;
    for f: Flush do
      skid[k].watch[f] := false;
    endfor;
    memory_newest[x] := false;
    lost[x] := false;
    dropped[x] := false;
  endrule;
endruleset;

rule "ingress sends write and increment"
  skid[0].valid & !queue.valid & decided_epoch(skid[0].epoch) != SLOTS & !flush_check_first()
==>
var e: Slot;
begin
  e := decided_epoch(skid[0].epoch);
  if e != newest & !is_open(e) then
    if total(e) != 0 then
      error "epoch opened with writes outstanding";
    endif;
    newest := e;
  endif;
  if !is_open(e) then
    error "increment for an epoch that is not open";
  endif;
  if e != skid[0].settled then
    error "write counted in another epoch than the order of rx gives";
  endif;

  alias c: skid[0].conn do
    if outstanding[c][e] = COUNT_MAX then
      error "count range too small for the model";
    endif;
    outstanding[c][e] := outstanding[c][e] + 1;

    for f: Flush do
      if pending[f].state = ACCEPTED & pending[f].ahead > 0 then
        pending[f].ahead := pending[f].ahead - 1;
      endif;
      if pending[f].state = PENDING_FLUSH & pending[f].conn = c &
         pending[f].covered[e] & COPY_FOLLOWS_INCREMENTS then
        pending[f].copy[e] := pending[f].copy[e] + 1;
      endif;
    endfor;

    queue := skid[0];
    queue.epoch := e;
    for f: Flush do
      queue.watch[f] := pending[f].state != NO_FLUSH & pending[f].conn = c & pending[f].owed[e];
    endfor;
  endalias;

  for k: SkidIndex do
    if k < SKID - 1 then
      skid[k] := skid[k + 1];
    endif;
  endfor;
  undefine skid[SKID - 1];
  skid[SKID - 1].valid := false;

  close_epochs();
endrule;

-- BANK

ruleset w: Way do
  rule "bank combines write into line"
    queue.valid & can_combine(w) & set_has_room()
  ==>
  var replaced: Order;
  begin
    alias l: line[w] do
      if placed_rank(queue.addr) > l.order then
        error "write combined into a line that another line waits behind";
      endif;
      replaced := l.order;
      l.order := queue.order;
      l.merge := l.merge + 1;
      for f: Flush do
        l.watch[f] := l.watch[f] | queue.watch[f];
      endfor;
    endalias;
    undefine queue;
    queue.valid := false;
    drop_rank(line[w].addr, replaced);
  endrule;
endruleset;

ruleset w: Way do
  rule "bank allocates line"
    queue.valid & line[w].state = INVALID & !exists v: Way do can_combine(v) endexists
  ==>
  var link: Link;
  begin
    youngest(queue.addr, link);
    line[w].state := OPEN;
    line[w].addr := queue.addr;
    line[w].conn := queue.conn;
    line[w].epoch := queue.epoch;
    line[w].merge := 1;
    line[w].behind := link;
    line[w].order := queue.order;
    line[w].watch := queue.watch;
    undefine queue;
    queue.valid := false;
  endrule;
endruleset;

ruleset w: Way; n: Entry do
  rule "bank pushes candidate"
    !candidate.valid & flight[n].state = FREE &
    line[w].state = OPEN & line[w].behind.kind = NO_LINK & pick_allowed(w)
  ==>
  begin
    line[w].state := CANDIDATE;
    flight[n].state := RESERVED;
    flight[n].addr := line[w].addr;
    flight[n].conn := line[w].conn;
    flight[n].epoch := line[w].epoch;
    candidate.valid := true;
    candidate.way := w;
    candidate.entry := n;
    candidate.addr := line[w].addr;
    candidate.conn := line[w].conn;
    candidate.epoch := line[w].epoch;
    candidate.order := line[w].order;
    candidate.watch := line[w].watch;
  endrule;
endruleset;

-- DRAIN AND AXI

ruleset i: Id do
  rule "drain grants candidate and issues AW and W"
    candidate.valid & !id_table[i].valid & grant_allowed()
  ==>
  var n: Entry;
  var w: Way;
  var replaced: Order;
  begin
    n := candidate.entry;
    w := candidate.way;
    if flight[n].state != RESERVED then
      error "grant for an in-flight entry that was not reserved";
    endif;
    if owed_b[i] then
      error "AXI ID issued while its B is still owed";
    endif;
    owed_b[i] := true;

    flight[n].state := ISSUED;
    flight[n].order := candidate.order;
    flight[n].watch := candidate.watch;
    id_table[i].valid := true;
    id_table[i].entry := n;
    id_table[i].conn := candidate.conn;
    id_table[i].epoch := candidate.epoch;
    id_table[i].merge := line[w].merge;

    for v: Way do
      if waits_on_line(v, w) then
        line[v].behind.kind := ENTRY_LINK;
        undefine line[v].behind.way;
        line[v].behind.entry := n;
      endif;
    endfor;
    replaced := line[w].order;
    if replaced != candidate.order then
      dropped[candidate.addr] := true;
    endif;
    undefine line[w];
    line[w].state := INVALID;
    undefine candidate;
    candidate.valid := false;
    drop_rank(flight[n].addr, replaced);
  endrule;
endruleset;

ruleset i: Id; okay: boolean do
  rule "host writes line and returns B"
    owed_b[i]
  ==>
  var n: Entry;
  var x: Address;
  var newest_write: boolean;
  var landed: Order;
  begin
    owed_b[i] := false;
    if !id_table[i].valid then
      error "B for an ID that is not outstanding";
    endif;
    n := id_table[i].entry;
    if flight[n].state != ISSUED then
      error "B for a line that is not in flight";
    endif;
    x := flight[n].addr;

    -- host memory
    if flight[n].order != 1 then
      error "same-address writes reach host memory out of order";
    endif;
    if older_epoch_live(flight[n].epoch) then
      error "line made durable before an older epoch";
    endif;
    newest_write := flight[n].order = newest_rank(x);
    if okay then
      memory_newest[x] := newest_write;
    elsif newest_write then
      lost[x] := true;
    endif;
    landed := flight[n].order;
    flight[n].state := RELEASING;
    undefine flight[n].order;
    undefine flight[n].watch;
    drop_rank(x, landed);

    -- counts and errors
    alias c: id_table[i].conn; e: id_table[i].epoch; m: id_table[i].merge do
      if !is_open(e) then
        error "B for an epoch that is not open";
      endif;
      if outstanding[c][e] < m then
        error "durable count passes the write count";
      endif;
      outstanding[c][e] := outstanding[c][e] - m;
      for f: Flush do
        if pending[f].state = PENDING_FLUSH & pending[f].conn = c & pending[f].covered[e] then
          if pending[f].copy[e] >= m then
            pending[f].copy[e] := pending[f].copy[e] - m;
          elsif COPY_FOLLOWS_INCREMENTS then
            error "durable count passes the flush copy";
          else
            pending[f].copy[e] := 0;
          endif;
        endif;
      endfor;
      if !okay then
        sticky[c][e] := true;
        error_open[c][e] := true;
      endif;
    endalias;
    undefine id_table[i];
    id_table[i].valid := false;

    close_epochs();
  endrule;
endruleset;

ruleset n: Entry do
  rule "bank frees in-flight entry"
    flight[n].state = RELEASING
  ==>
  begin
    for v: Way do
      if waits_on_entry(v, n) then
        undefine line[v].behind;
        line[v].behind.kind := NO_LINK;
      endif;
    endfor;
    undefine flight[n];
    flight[n].state := FREE;
  endrule;
endruleset;

-- FLUSH

procedure check_flush(f: Flush);
var open: boolean;
begin
  alias p: pending[f] do
    open := is_open(p.epoch);
    p.state := PENDING_FLUSH;
    for s: Slot do
      p.covered[s] := (open | !FLUSH_OPEN_EPOCHS_ONLY) & s <= p.epoch;
      if p.covered[s] then
        p.copy[s] := outstanding[p.conn][s];
      else
        undefine p.copy[s];
      endif;
    endfor;
    undefine p.epoch;
    undefine p.ahead;
  endalias;
  release_flushes();
end;

-- The request names the latest epoch of its value opened by a write accepted
-- before it or by the core reset, and the writes it covers are marked at
-- once.
ruleset c: Connection; e: Slot; f: Flush do
  rule "flush request"
    pending[f].state = NO_FLUSH
  ==>
  var named: Distance;
  var found: boolean;
  begin
    found := false;
    for d: Distance do
      if d <= rx_newest & d % SLOTS = e then
        named := d;
        found := true;
      endif;
    endfor;

    alias p: pending[f] do
      p.state := ACCEPTED;
      p.conn := c;
      p.epoch := e;
      p.ahead := 0;
      for d: Distance do
        p.owed[d] := found & d <= named;
      endfor;
    endalias;

    for k: SkidIndex do
      if skid[k].valid then
        pending[f].ahead := pending[f].ahead + 1;
        if skid[k].conn = c then
          skid[k].watch[f] := pending[f].owed[skid[k].settled];
        endif;
      endif;
    endfor;
    if queue.valid & queue.conn = c then
      queue.watch[f] := pending[f].owed[queue.epoch];
    endif;
    for w: Way do
      if line[w].state != INVALID & line[w].conn = c then
        line[w].watch[f] := pending[f].owed[line[w].epoch];
      endif;
    endfor;
    if candidate.valid & candidate.conn = c then
      candidate.watch[f] := pending[f].owed[candidate.epoch];
    endif;
    for n: Entry do
      if flight[n].state = ISSUED & flight[n].conn = c then
        flight[n].watch[f] := pending[f].owed[flight[n].epoch];
      endif;
    endfor;

    if !held_back(f) then
      check_flush(f);
    endif;
  endrule;
endruleset;

ruleset f: Flush do
  rule "flush check after held writes"
    pending[f].state = ACCEPTED & !held_back(f)
  ==>
  begin
    check_flush(f);
  endrule;
endruleset;

-- REGISTERS AND RESET

ruleset c: Connection do
  rule "ERROR_CLEAR write"
    closed_error[c] | error_closed[c]
  ==>
  begin
    closed_error[c] := false;
    error_closed[c] := false;
  endrule;
endruleset;

-- One reset per path is enough, because a reset empties the cache. After it,
-- no second reset can hide a state that is stuck.
rule "core reset"
  !reset_done
==>
begin
  for x: Address do
    lost[x] := lost[x] | !memory_newest[x];
    dropped[x] := false;
  endfor;
  reset_cache();
  reset_done := true;
endrule;

-- CHECKS

invariant "host memory holds the newest write of an idle address"
  forall x: Address do
    newest_rank(x) != 0 | (memory_newest[x] & !dropped[x]) | lost[x]
  endforall;

invariant "a line waits only behind an older write of its address"
  forall w: Way do
    line[w].state = INVALID | line[w].behind.kind = NO_LINK |
    (line[w].behind.kind = LINE_LINK &
     line[line[w].behind.way].state != INVALID &
     line[line[w].behind.way].addr = line[w].addr &
     line[line[w].behind.way].order < line[w].order) |
    (line[w].behind.kind = ENTRY_LINK &
     flight[line[w].behind.entry].state != FREE &
     flight[line[w].behind.entry].state != RESERVED &
     flight[line[w].behind.entry].addr = line[w].addr &
     (flight[line[w].behind.entry].state = RELEASING |
      flight[line[w].behind.entry].order < line[w].order))
  endforall;

invariant "a line never waits behind a line of a newer epoch"
  forall w: Way do
    line[w].state = INVALID | line[w].behind.kind = NO_LINK |
    (line[w].behind.kind = LINE_LINK & line[line[w].behind.way].epoch <= line[w].epoch) |
    (line[w].behind.kind = ENTRY_LINK &
     (flight[line[w].behind.entry].state != ISSUED | flight[line[w].behind.entry].epoch <= line[w].epoch))
  endforall;

invariant "each AXI ID belongs to one in-flight line"
  (forall i: Id do
     !id_table[i].valid |
     (flight[id_table[i].entry].state = ISSUED &
      forall j: Id do j = i | !id_table[j].valid | id_table[j].entry != id_table[i].entry endforall)
   endforall) &
  (forall n: Entry do
     flight[n].state != ISSUED | exists i: Id do id_table[i].valid & id_table[i].entry = n endexists
   endforall);

invariant "a pending flush waits only on the epochs it covers"
  forall f: Flush do
    pending[f].state != PENDING_FLUSH |
    forall s: Slot do
      !pending[f].covered[s] | pending[f].owed[s] | pending[f].copy[s] = 0
    endforall
  endforall;
