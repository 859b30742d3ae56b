-- SIZES
const
  QP_COUNT: 3;          -- queue pairs, all mapping to set 0
  WAY_COUNT: 2;
  ENTRY_COUNT: 2;       -- TRACKER_ENTRIES
  WAIT_SLOTS: 2;        -- waiting lookups per tracker entry
  OP_BUDGET: 3;         -- lookups and updates offered by the scheduler
  DRIVER_BUDGET: 2;     -- driver writes to driver-owned words
  QUEUE_DEPTH: 4;

-- RULES UNDER TEST
-- Each switch is true in the design. Setting one to false brings back the
-- fault that the rule removes.
const
  ORDERED_FILL_SNOOP: true;   -- one ordered fill and snoop queue per slice
  UPDATE_THROUGH_MAP: true;   -- scheduler updates keep driver-owned words
  SNOOP_AFTER_EVICT: true;    -- no snoop response while an evict of its line waits

type
  qp_t: 0..QP_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  entry_t: 0..ENTRY_COUNT-1;
  slot_t: 0..WAIT_SLOTS-1;
  wait_count_t: 0..WAIT_SLOTS;
  index_t: 0..QUEUE_DEPTH-1;
  count_t: 0..QUEUE_DEPTH;
  dev_t: 0..OP_BUDGET;
  drv_t: 0..DRIVER_BUDGET;

  line_t: record
    dev: dev_t;         -- device-owned words, as a count of device writes
    drv: drv_t;         -- driver-owned words, as the number of the driver write
  end;

  -- Scheduler operation. value is the count of device writes to its QP
  -- accepted before it: a lookup must return it, an update writes value + 1.
  op_t: record
    update: boolean;
    qpn: qp_t;
    value: dev_t;
    stale_drv: drv_t;   -- driver words of the copy the update was built from
  end;

  tag_state_t: enum { TAG_I, TAG_V, TAG_FILL, TAG_REFETCH };
  tag_t: record
    state: tag_state_t;
    qpn: qp_t;
    entry: entry_t;
    dirty: boolean;
  end;

  kind_t: enum { KIND_FREE, KIND_MISS, KIND_REFETCH, KIND_EVICT };
  tracker_t: record
    kind: kind_t;
    qpn: qp_t;
    way: way_t;
    waiters: array [slot_t] of op_t;
    waiter_count: wait_count_t;
    parked: line_t;     -- line buffer row 32 + entry
    parked_out: boolean;
  end;

  -- Agent messages
  req_op_t: enum { READ_OWN, DIRTY_EVICT, CLEAN_EVICT };
  req_t: record
    op: req_op_t;
    qpn: qp_t;
    entry: entry_t;
  end;
  in_t: record          -- fill or snoop, in host grant order
    fill: boolean;
    entry: entry_t;
    qpn: qp_t;
    data: line_t;
  end;
  srsp_t: record
    qpn: qp_t;
    with_data: boolean;
  end;
  wb_t: record
    snoop: boolean;
    qpn: qp_t;
    entry: entry_t;
    data: line_t;
  end;

  op_queue_t: record   items: array [index_t] of op_t;   count: count_t; end;
  in_queue_t: record   items: array [index_t] of in_t;   count: count_t; end;
  req_queue_t: record  items: array [index_t] of req_t;  count: count_t; end;
  srsp_queue_t: record items: array [index_t] of srsp_t; count: count_t; end;
  wb_queue_t: record   items: array [index_t] of wb_t;   count: count_t; end;

  owner_t: enum { OWNER_HOST, OWNER_SLICE };
  home_t: record
    owner: owner_t;
    memory: line_t;
    snoop_out: boolean;        -- snoop sent, no response yet
    snoop_data_due: boolean;   -- response with data taken, data not yet
    evict_request: boolean;    -- dirty evict taken, data not yet applied
    evict_data: boolean;       -- its data has arrived
    evict_drop: boolean;       -- a snoop already returned this line
    evict_line: line_t;
  end;

var
  -- SLICE
  tags: array [way_t] of tag_t;
  lines: array [way_t] of line_t;
  tracker: array [entry_t] of tracker_t;
  snoop_replay: array [qp_t] of boolean;

  -- CHANNELS
  ops: op_queue_t;
  to_slice: in_queue_t;
  requests: req_queue_t;
  responses: srsp_queue_t;
  writebacks: wb_queue_t;

  -- HOST
  home: array [qp_t] of home_t;
  ops_left: 0..OP_BUDGET;
  driver_left: 0..DRIVER_BUDGET;

  -- REFERENCE
  device_writes: array [qp_t] of dev_t;
  driver_last: array [qp_t] of drv_t;
  scheduler_drv: array [qp_t] of drv_t;

-- QUEUE FUNCTIONS
procedure push_request(op: req_op_t; qpn: qp_t; entry: entry_t);
begin
  assert requests.count < QUEUE_DEPTH "request queue overflow";
  requests.items[requests.count].op := op;
  requests.items[requests.count].qpn := qpn;
  requests.items[requests.count].entry := entry;
  requests.count := requests.count + 1;
end;

procedure pop_request();
begin
  for i: index_t do
    if i < requests.count - 1 then
      requests.items[i] := requests.items[i + 1];
    end;
  end;
  requests.count := requests.count - 1;
  undefine requests.items[requests.count];
end;

procedure push_to_slice(fill: boolean; entry: entry_t; qpn: qp_t; data: line_t);
begin
  assert to_slice.count < QUEUE_DEPTH "fill and snoop queue overflow";
  to_slice.items[to_slice.count].fill := fill;
  to_slice.items[to_slice.count].qpn := qpn;
  if fill then
    to_slice.items[to_slice.count].entry := entry;
    to_slice.items[to_slice.count].data := data;
  end;
  to_slice.count := to_slice.count + 1;
end;

procedure remove_to_slice(position: index_t);
begin
  for i: index_t do
    if i >= position & i < to_slice.count - 1 then
      to_slice.items[i] := to_slice.items[i + 1];
    end;
  end;
  to_slice.count := to_slice.count - 1;
  undefine to_slice.items[to_slice.count];
end;

procedure push_response(qpn: qp_t; with_data: boolean);
begin
  assert responses.count < QUEUE_DEPTH "snoop response queue overflow";
  responses.items[responses.count].qpn := qpn;
  responses.items[responses.count].with_data := with_data;
  responses.count := responses.count + 1;
end;

procedure pop_response();
begin
  for i: index_t do
    if i < responses.count - 1 then
      responses.items[i] := responses.items[i + 1];
    end;
  end;
  responses.count := responses.count - 1;
  undefine responses.items[responses.count];
end;

procedure push_writeback(snoop: boolean; qpn: qp_t; entry: entry_t; data: line_t);
begin
  assert writebacks.count < QUEUE_DEPTH "writeback queue overflow";
  writebacks.items[writebacks.count].snoop := snoop;
  writebacks.items[writebacks.count].qpn := qpn;
  if !snoop then
    writebacks.items[writebacks.count].entry := entry;
  end;
  writebacks.items[writebacks.count].data := data;
  writebacks.count := writebacks.count + 1;
end;

procedure pop_writeback();
begin
  for i: index_t do
    if i < writebacks.count - 1 then
      writebacks.items[i] := writebacks.items[i + 1];
    end;
  end;
  writebacks.count := writebacks.count - 1;
  undefine writebacks.items[writebacks.count];
end;

procedure pop_op();
begin
  for i: index_t do
    if i < ops.count - 1 then
      ops.items[i] := ops.items[i + 1];
    end;
  end;
  ops.count := ops.count - 1;
  undefine ops.items[ops.count];
end;

procedure free_entry(e: entry_t);
begin
  undefine tracker[e];
  tracker[e].kind := KIND_FREE;
  tracker[e].waiter_count := 0;
  tracker[e].parked_out := false;
end;

-- SLICE LOOKUPS
function resident_way(q: qp_t): way_t;
begin
  for w: way_t do
    if tags[w].state != TAG_I & tags[w].qpn = q then
      return w;
    end;
  end;
  error "resident_way called for a line not in the tags";
end;

function is_resident(q: qp_t): boolean;
begin
  return exists w: way_t do tags[w].state != TAG_I & tags[w].qpn = q endexists;
end;

function entry_of(q: qp_t; kind: kind_t): boolean;
begin
  return exists e: entry_t do tracker[e].kind = kind & tracker[e].qpn = q endexists;
end;

function free_entries(): 0..ENTRY_COUNT;
var n: 0..ENTRY_COUNT;
begin
  n := 0;
  for e: entry_t do
    if tracker[e].kind = KIND_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function first_free_entry(): entry_t;
begin
  for e: entry_t do
    if tracker[e].kind = KIND_FREE then
      return e;
    end;
  end;
  error "no free tracker entry";
end;

function evict_queued(q: qp_t): boolean;
begin
  return exists i: index_t do
    i < requests.count & requests.items[i].qpn = q & requests.items[i].op != READ_OWN
  endexists;
end;

-- Victim choice: a free way first, otherwise a valid way. Pending ways are
-- never victims.
function victim_available(): boolean;
begin
  return exists w: way_t do tags[w].state = TAG_I | tags[w].state = TAG_V endexists;
end;

function victim_way(): way_t;
begin
  for w: way_t do
    if tags[w].state = TAG_I then
      return w;
    end;
  end;
  for w: way_t do
    if tags[w].state = TAG_V then
      return w;
    end;
  end;
  error "no victim way";
end;

-- Apply one operation to a line the slice holds, and check what it returns.
procedure apply_op(w: way_t; op: op_t);
begin
  if op.update then
    lines[w].dev := op.value + 1;
    if !UPDATE_THROUGH_MAP then
      lines[w].drv := op.stale_drv;
    end;
  else
    assert lines[w].dev = op.value "lookup returned a line without every earlier operation on its QP";
    scheduler_drv[op.qpn] := lines[w].drv;
    lines[w].dev := lines[w].dev + 1;
  end;
  tags[w].dirty := true;
end;

-- SLICE SNOOP HANDLING
function snoop_can_proceed(q: qp_t): boolean;
var w: way_t;
begin
  if SNOOP_AFTER_EVICT & evict_queued(q) then
    return false;
  end;
  if responses.count = QUEUE_DEPTH | writebacks.count = QUEUE_DEPTH then
    return false;
  end;
  if is_resident(q) then
    w := resident_way(q);
    if tags[w].state = TAG_V then
      return free_entries() > 0 & requests.count < QUEUE_DEPTH;
    end;
  end;
  return true;
end;

procedure take_snoop(q: qp_t);
var w: way_t;
var e: entry_t;
begin
  if is_resident(q) then
    w := resident_way(q);
    switch tags[w].state
    case TAG_V:
      e := first_free_entry();
      tracker[e].kind := KIND_REFETCH;
      tracker[e].qpn := q;
      tracker[e].way := w;
      tracker[e].waiter_count := 0;
      tracker[e].parked := lines[w];
      tracker[e].parked_out := true;
      push_response(q, true);
      push_writeback(true, q, e, lines[w]);
      push_request(READ_OWN, q, e);
      tags[w].state := TAG_REFETCH;
      tags[w].entry := e;
      tags[w].dirty := false;
    case TAG_FILL:
      push_response(q, false);
    case TAG_REFETCH:
      error "snoop to a line in refetch pending";
    else
      error "resident line in state I";
    end;
  elsif entry_of(q, KIND_EVICT) then
    push_response(q, true);
    for x: entry_t do
      if tracker[x].kind = KIND_EVICT & tracker[x].qpn = q then
        push_writeback(true, q, x, tracker[x].parked);
      end;
    end;
  else
    push_response(q, false);
  end;
end;

-- SCHEDULER
ruleset q: qp_t; update: boolean do
  rule "scheduler offers an operation"
    ops_left > 0 & ops.count < QUEUE_DEPTH
  ==>
  begin
    ops.items[ops.count].update := update;
    ops.items[ops.count].qpn := q;
    ops.items[ops.count].value := device_writes[q];
    if update then
      ops.items[ops.count].stale_drv := scheduler_drv[q];
    end;
    ops.count := ops.count + 1;
    device_writes[q] := device_writes[q] + 1;
    ops_left := ops_left - 1;
  end;
end;

-- SLICE: OPERATION AT THE HEAD OF THE PIPELINE
-- A stalled operation keeps its place. Fills and snoops do not queue behind it.
rule "slice takes an operation"
  ops.count > 0
==>
var op: op_t;
var q: qp_t;
var w: way_t;
var v: way_t;
var e: entry_t;
var x: entry_t;
var taken: boolean;
begin
  op := ops.items[0];
  q := op.qpn;
  taken := false;

  if is_resident(q) then
    w := resident_way(q);
    if tags[w].state = TAG_V | tags[w].state = TAG_REFETCH then
      apply_op(w, op);
      taken := true;
    elsif tags[w].state = TAG_FILL then
      e := tags[w].entry;
      if tracker[e].waiter_count < WAIT_SLOTS then
        tracker[e].waiters[tracker[e].waiter_count] := op;
        tracker[e].waiter_count := tracker[e].waiter_count + 1;
        taken := true;
      end;
    end;
  elsif entry_of(q, KIND_EVICT) then
    taken := false;
  elsif victim_available() & requests.count <= QUEUE_DEPTH - 2 then
    v := victim_way();
    if tags[v].state = TAG_V & tags[v].dirty then
      if free_entries() >= 2 then
        x := first_free_entry();
        tracker[x].kind := KIND_EVICT;
        tracker[x].qpn := tags[v].qpn;
        tracker[x].way := v;
        tracker[x].waiter_count := 0;
        tracker[x].parked := lines[v];
        tracker[x].parked_out := true;
        push_request(DIRTY_EVICT, tags[v].qpn, x);
        push_writeback(false, tags[v].qpn, x, lines[v]);
        taken := true;
      end;
    elsif free_entries() >= 1 then
      if tags[v].state = TAG_V then
        push_request(CLEAN_EVICT, tags[v].qpn, first_free_entry());
      end;
      taken := true;
    end;
    if taken then
      e := first_free_entry();
      tracker[e].kind := KIND_MISS;
      tracker[e].qpn := q;
      tracker[e].way := v;
      tracker[e].waiters[0] := op;
      tracker[e].waiter_count := 1;
      tracker[e].parked_out := false;
      push_request(READ_OWN, q, e);
      undefine lines[v];
      tags[v].state := TAG_FILL;
      tags[v].qpn := q;
      tags[v].entry := e;
      tags[v].dirty := false;
    end;
  end;

  if taken then
    pop_op();
  end;
end;

-- SLICE: FILL AND SNOOP QUEUE
rule "slice takes a fill"
  to_slice.count > 0 & to_slice.items[0].fill
==>
var m: in_t;
var e: entry_t;
var w: way_t;
begin
  m := to_slice.items[0];
  e := m.entry;
  switch tracker[e].kind
  case KIND_MISS:
    w := tracker[e].way;
    assert tags[w].state = TAG_FILL & tags[w].qpn = m.qpn "fill does not match its way";
    lines[w] := m.data;
    tags[w].state := TAG_V;
    tags[w].dirty := false;
    for s: slot_t do
      if s < tracker[e].waiter_count then
        apply_op(w, tracker[e].waiters[s]);
      end;
    end;
    free_entry(e);
  case KIND_REFETCH:
    w := tracker[e].way;
    assert tags[w].state = TAG_REFETCH & tags[w].qpn = m.qpn "refetch does not match its way";
    assert !tracker[e].parked_out "refetch fill before the snoop data left";
    lines[w].drv := m.data.drv;
    tags[w].state := TAG_V;
    free_entry(e);
  else
    error "fill for a tracker entry that waits for none";
  end;
  remove_to_slice(0);
end;

rule "slice takes a snoop"
  to_slice.count > 0 & !to_slice.items[0].fill
==>
var q: qp_t;
begin
  q := to_slice.items[0].qpn;
  if snoop_can_proceed(q) then
    take_snoop(q);
  else
    assert !snoop_replay[q] "second snoop to one line";
    snoop_replay[q] := true;
  end;
  remove_to_slice(0);
end;

-- Without the ordered queue, a snoop can pass a fill that waits on the write
-- port behind an update.
rule "snoop overtakes a fill"
  !ORDERED_FILL_SNOOP & to_slice.count > 1 & to_slice.items[0].fill & !to_slice.items[1].fill
==>
var q: qp_t;
begin
  q := to_slice.items[1].qpn;
  if snoop_can_proceed(q) then
    take_snoop(q);
  else
    snoop_replay[q] := true;
  end;
  remove_to_slice(1);
end;

ruleset q: qp_t do
  rule "slice replays a snoop"
    snoop_replay[q] & snoop_can_proceed(q)
  ==>
  begin
    take_snoop(q);
    snoop_replay[q] := false;
  end;
end;

-- HOST: REQUESTS
rule "host takes a request"
  requests.count > 0
  & !(requests.items[0].op = READ_OWN
      & (to_slice.count = QUEUE_DEPTH
         | home[requests.items[0].qpn].snoop_out
         | home[requests.items[0].qpn].snoop_data_due
         | home[requests.items[0].qpn].evict_request))
==>
var r: req_t;
begin
  r := requests.items[0];
  switch r.op
  case READ_OWN:
    assert home[r.qpn].owner = OWNER_HOST "read own for a line the slice already owns";
    home[r.qpn].owner := OWNER_SLICE;
    push_to_slice(true, r.entry, r.qpn, home[r.qpn].memory);
  case DIRTY_EVICT:
    assert home[r.qpn].owner = OWNER_SLICE "dirty evict for a line the host owns";
    assert !home[r.qpn].evict_request "two dirty evicts for one line";
    home[r.qpn].evict_request := true;
  case CLEAN_EVICT:
    if !home[r.qpn].snoop_out then
      assert home[r.qpn].owner = OWNER_SLICE "clean evict for a line the host owns";
      home[r.qpn].owner := OWNER_HOST;
    end;
  end;
  pop_request();
end;

procedure finish_evict(q: qp_t);
begin
  if !home[q].evict_drop then
    home[q].memory := home[q].evict_line;
  end;
  home[q].owner := OWNER_HOST;
  home[q].evict_request := false;
  home[q].evict_data := false;
  home[q].evict_drop := false;
  undefine home[q].evict_line;
end;

rule "host takes a snoop response"
  responses.count > 0
==>
var r: srsp_t;
begin
  r := responses.items[0];
  assert home[r.qpn].snoop_out "snoop response without a snoop";
  home[r.qpn].snoop_out := false;
  if r.with_data then
    home[r.qpn].snoop_data_due := true;
    if home[r.qpn].evict_request then
      home[r.qpn].evict_drop := true;
    end;
  elsif !home[r.qpn].evict_request then
    home[r.qpn].owner := OWNER_HOST;
  end;
  pop_response();
end;

-- The writeback stream may refuse for any length of time.
rule "host takes writeback data"
  writebacks.count > 0
  & (!writebacks.items[0].snoop | home[writebacks.items[0].qpn].snoop_data_due)
==>
var b: wb_t;
var q: qp_t;
begin
  b := writebacks.items[0];
  q := b.qpn;
  if b.snoop then
    home[q].memory := b.data;
    home[q].snoop_data_due := false;
    if !home[q].evict_request then
      home[q].owner := OWNER_HOST;
    end;
    for e: entry_t do
      if tracker[e].kind = KIND_REFETCH & tracker[e].qpn = q then
        tracker[e].parked_out := false;
      end;
    end;
  else
    assert tracker[b.entry].kind = KIND_EVICT "evict data without an evict entry";
    assert !home[q].evict_data "two evict data transfers for one line";
    home[q].evict_data := true;
    home[q].evict_line := b.data;
    free_entry(b.entry);
  end;
  pop_writeback();
end;

ruleset q: qp_t do
  rule "host completes a dirty evict"
    home[q].evict_request & home[q].evict_data & !home[q].snoop_out & !home[q].snoop_data_due
  ==>
  begin
    finish_evict(q);
  end;
end;

-- HOST: DRIVER
ruleset q: qp_t do
  rule "host snoops for the driver"
    driver_left > 0 & home[q].owner = OWNER_SLICE
    & !home[q].snoop_out & !home[q].snoop_data_due & !home[q].evict_request
    & to_slice.count < QUEUE_DEPTH
  ==>
  var empty: line_t;
  begin
    undefine empty;
    push_to_slice(false, 0, q, empty);
    home[q].snoop_out := true;
  end;

  rule "driver writes its words"
    driver_left > 0 & home[q].owner = OWNER_HOST
    & !home[q].snoop_out & !home[q].snoop_data_due & !home[q].evict_request
  ==>
  begin
    home[q].memory.drv := DRIVER_BUDGET - driver_left + 1;
    driver_last[q] := home[q].memory.drv;
    driver_left := driver_left - 1;
  end;
end;

-- END OF RUN
function quiescent(): boolean;
begin
  return ops_left = 0 & driver_left = 0 & ops.count = 0 & to_slice.count = 0
    & requests.count = 0 & responses.count = 0 & writebacks.count = 0
    & (forall e: entry_t do tracker[e].kind = KIND_FREE endforall)
    & (forall q: qp_t do !snoop_replay[q] & !home[q].snoop_out & !home[q].snoop_data_due
                         & !home[q].evict_request endforall);
end;

rule "run complete"
  quiescent()
==>
begin
end;

startstate
begin
  for w: way_t do
    undefine tags[w];
    tags[w].state := TAG_I;
    undefine lines[w];
  end;
  for e: entry_t do
    free_entry(e);
  end;
  for q: qp_t do
    snoop_replay[q] := false;
    undefine home[q];
    home[q].owner := OWNER_HOST;
    home[q].memory.dev := 0;
    home[q].memory.drv := 0;
    home[q].snoop_out := false;
    home[q].snoop_data_due := false;
    home[q].evict_request := false;
    home[q].evict_data := false;
    home[q].evict_drop := false;
    device_writes[q] := 0;
    driver_last[q] := 0;
    scheduler_drv[q] := 0;
  end;
  undefine ops;
  ops.count := 0;
  undefine to_slice;
  to_slice.count := 0;
  undefine requests;
  requests.count := 0;
  undefine responses;
  responses.count := 0;
  undefine writebacks;
  writebacks.count := 0;
  ops_left := OP_BUDGET;
  driver_left := DRIVER_BUDGET;
end;

-- OWNERSHIP
invariant "a valid line is owned by the slice"
  forall w: way_t do
    tags[w].state = TAG_V -> home[tags[w].qpn].owner = OWNER_SLICE
  endforall;

invariant "one way per line"
  forall w1: way_t do forall w2: way_t do
    (w1 != w2 & tags[w1].state != TAG_I & tags[w2].state != TAG_I) -> tags[w1].qpn != tags[w2].qpn
  endforall endforall;

invariant "one tracker entry per line"
  forall e1: entry_t do forall e2: entry_t do
    (e1 != e2 & tracker[e1].kind != KIND_FREE & tracker[e2].kind != KIND_FREE)
      -> tracker[e1].qpn != tracker[e2].qpn
  endforall endforall;

-- DATA
invariant "a clean valid line equals host memory"
  forall w: way_t do
    (tags[w].state = TAG_V & !tags[w].dirty) -> lines[w] = home[tags[w].qpn].memory
  endforall;

invariant "every word ends with its owner's last write"
  quiescent() ->
    forall q: qp_t do
      is_resident(q)
        ? (lines[resident_way(q)].dev = device_writes[q] & lines[resident_way(q)].drv = driver_last[q])
        : (home[q].memory.dev = device_writes[q] & home[q].memory.drv = driver_last[q])
    endforall;

-- DEADLOCK AND LIVELOCK
liveness "the run can always complete"
  quiescent();
