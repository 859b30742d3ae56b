-- SIZES
const
  QP_COUNT: 2;          -- queue pairs, all mapping to set 0
  WAY_COUNT: 1;
  ENTRY_COUNT: 2;       -- TRACKER_ENTRIES
  WAIT_SLOTS: 1;        -- waiting operations per tracker entry
  REPLAY_DEPTH: 4;
  OP_BUDGET: 3;         -- lookups and updates offered by the scheduler
  DRIVER_BUDGET: 1;     -- driver writes to driver-owned words
  QUEUE_DEPTH: 3;

-- RULES UNDER TEST
-- Each switch is true in the design. Setting one to false brings back the
-- fault that the rule removes.
const
  SKIP_READ_HOLD: true;        -- buffer keeps a line until the skipping read passes S4
  TAG_BYPASS: true;            -- S1 sees tag decisions of S2 to S5
  FORWARD_ON_ADDRESS: true;    -- S4 forwards on {set, way}, not on QP
  VICTIM_EXCLUSION: true;      -- no victim with a write in S3 to S5 or the buffer
  STALL_TO_REPLAY: true;       -- an operation that cannot proceed at S2 leaves as a bubble
  FILLS_BEFORE_REPLAY: true;   -- S0 takes fills and snoops ahead of the replay queue
  REPLAY_AGE_CHECK_S1: true;   -- S2 also replays behind an older operation in S1
  PARKED_READ_AT_S3: true;     -- a snoop reads a parked evict in S3, the evict data waits
  WRITES_TO_ONE_WAY: true;     -- a write waits at S2 while another way has one in flight
  MERGE_NEWEST_DEVICE: true;   -- refetch merge keeps the newest device words

type
  qp_t: 0..QP_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  entry_t: 0..ENTRY_COUNT-1;
  slot_t: 0..WAIT_SLOTS-1;
  wait_count_t: 0..WAIT_SLOTS;
  replay_index_t: 0..REPLAY_DEPTH-1;
  replay_count_t: 0..REPLAY_DEPTH;
  index_t: 0..QUEUE_DEPTH-1;
  count_t: 0..QUEUE_DEPTH;
  seq_t: 0..OP_BUDGET;  -- OP_BUDGET marks a snoop
  dev_t: 0..OP_BUDGET;
  drv_t: 0..DRIVER_BUDGET;

  line_t: record
    dev: dev_t;
    drv: drv_t;
  end;

  kind_t: enum { OP_LOOKUP, OP_UPDATE, OP_FILL, OP_SNOOP };
  action_t: enum {
    ACT_NONE,           -- not yet decided (S1)
    ACT_HIT,            -- lookup or update on a line in V or refetch pending
    ACT_MISS,           -- allocates an entry and a way, reads a dirty victim
    ACT_FILL,           -- installs a filled line
    ACT_MERGE,          -- merges a refetched line
    ACT_SNOOP_HIT,      -- takes a refetch entry, reads the line for the response
    ACT_SNOOP_PARKED,   -- answers from a parked evict
    ACT_SNOOP_EMPTY     -- answers invalid without data
  };

  op_t: record
    valid: boolean;
    kind: kind_t;
    qpn: qp_t;
    seq: seq_t;
    value: dev_t;       -- lookup: device writes before it; update: writes value + 1
    entry: entry_t;
    evict_entry: entry_t;
    victim_qpn: qp_t;
    victim_dirty: boolean;
    way: way_t;
    action: action_t;
    skip: boolean;      -- no array read, data comes by forwarding
    data: line_t;
  end;

  tag_state_t: enum { TAG_I, TAG_V, TAG_FILL, TAG_REFETCH };
  tag_t: record
    state: tag_state_t;
    qpn: qp_t;
    entry: entry_t;
    dirty: boolean;
  end;

  entry_kind_t: enum { KIND_FREE, KIND_MISS, KIND_REFETCH, KIND_EVICT };
  tracker_t: record
    kind: entry_kind_t;
    qpn: qp_t;
    way: way_t;
    waiters: array [slot_t] of op_t;
    waiter_count: wait_count_t;
    closing: boolean;   -- fill or merge in S3 to S5
    incoming: line_t;   -- line buffer row entry
    parked: line_t;     -- line buffer row 32 + entry
    parked_valid: boolean;
    parked_out: boolean;
  end;

  buffer_t: record
    valid: boolean;
    written: boolean;
    way: way_t;
    qpn: qp_t;          -- kept only without FORWARD_ON_ADDRESS
    data: line_t;
  end;

  req_op_t: enum { READ_OWN, DIRTY_EVICT, CLEAN_EVICT };
  req_t: record op: req_op_t; qpn: qp_t; entry: entry_t; end;
  in_t: record fill: boolean; entry: entry_t; qpn: qp_t; data: line_t; end;
  srsp_t: record qpn: qp_t; with_data: boolean; end;
  wb_t: record snoop: boolean; qpn: qp_t; entry: entry_t; data: line_t; end;

  op_queue_t: record   items: array [index_t] of op_t;   count: count_t; end;
  in_queue_t: record   items: array [index_t] of in_t;   count: count_t; end;
  req_queue_t: record  items: array [index_t] of req_t;  count: count_t; end;
  srsp_queue_t: record items: array [index_t] of srsp_t; count: count_t; end;
  wb_queue_t: record   items: array [index_t] of wb_t;   count: count_t; end;
  replay_t: record items: array [replay_index_t] of op_t; count: replay_count_t; end;

  owner_t: enum { OWNER_HOST, OWNER_SLICE };
  home_t: record
    owner: owner_t;
    memory: line_t;
    snoop_out: boolean;
    snoop_data_due: boolean;
    evict_request: boolean;
    evict_data: boolean;
    evict_drop: boolean;
    evict_line: line_t;
  end;

var
  -- PIPELINE
  s1: op_t;
  s2: op_t;
  s3: op_t;
  s4: op_t;
  s5: op_t;
  stalled: boolean;     -- S0 to S2 held, used only without STALL_TO_REPLAY
  buffer: buffer_t;
  replay: replay_t;

  -- TABLES
  tags: array [way_t] of tag_t;       -- as seen through the S1 bypass
  tag_ram: array [way_t] of tag_t;    -- SRAM contents, kept only without TAG_BYPASS
  lines: array [way_t] of line_t;
  tracker: array [entry_t] of tracker_t;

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

procedure pop_to_slice();
begin
  for i: index_t do
    if i < to_slice.count - 1 then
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
  writebacks.items[writebacks.count].entry := entry;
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

-- Replayed operations are kept in acceptance order, snoops last, so that a
-- replayed operation keeps its place ahead of younger ones on its QP.
procedure push_replay(op: op_t);
var position: replay_count_t;
begin
  assert replay.count < REPLAY_DEPTH "replay queue overflow";
  position := replay.count;
  for i: replay_index_t do
    if i < replay.count & position = replay.count & replay.items[i].seq > op.seq then
      position := i;
    end;
  end;
  for i: replay_index_t do
    if REPLAY_DEPTH - 1 - i > position & REPLAY_DEPTH - 1 - i <= replay.count then
      replay.items[REPLAY_DEPTH - 1 - i] := replay.items[REPLAY_DEPTH - 2 - i];
    end;
  end;
  replay.items[position] := op;
  replay.items[position].action := ACT_NONE;
  undefine replay.items[position].skip;
  undefine replay.items[position].way;
  undefine replay.items[position].data;
  if op.kind != OP_FILL then
    undefine replay.items[position].entry;
  end;
  undefine replay.items[position].evict_entry;
  undefine replay.items[position].victim_qpn;
  undefine replay.items[position].victim_dirty;
  replay.count := replay.count + 1;
end;

procedure pop_replay();
begin
  for i: replay_index_t do
    if i < replay.count - 1 then
      replay.items[i] := replay.items[i + 1];
    end;
  end;
  replay.count := replay.count - 1;
  undefine replay.items[replay.count];
end;

procedure clear_stage(var stage: op_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure free_entry(e: entry_t);
begin
  undefine tracker[e];
  tracker[e].kind := KIND_FREE;
  tracker[e].waiter_count := 0;
  tracker[e].closing := false;
  tracker[e].parked_valid := false;
  tracker[e].parked_out := false;
end;

-- TABLE LOOKUPS
function resident(q: qp_t): boolean;
begin
  return exists w: way_t do tags[w].state != TAG_I & tags[w].qpn = q endexists;
end;

function way_of(q: qp_t): way_t;
begin
  for w: way_t do
    if tags[w].state != TAG_I & tags[w].qpn = q then
      return w;
    end;
  end;
  error "way_of called for a line not in the tags";
end;

-- What S2 sees: the bypassed tags, or the SRAM contents without the bypass.
function seen_resident(q: qp_t): boolean;
begin
  if TAG_BYPASS then
    return resident(q);
  end;
  return exists w: way_t do tag_ram[w].state != TAG_I & tag_ram[w].qpn = q endexists;
end;

function seen_state(w: way_t): tag_state_t;
begin
  return TAG_BYPASS ? tags[w].state : tag_ram[w].state;
end;

function seen_qpn(w: way_t): qp_t;
begin
  return TAG_BYPASS ? tags[w].qpn : tag_ram[w].qpn;
end;

function seen_entry(w: way_t): entry_t;
begin
  return TAG_BYPASS ? tags[w].entry : tag_ram[w].entry;
end;

function seen_dirty(w: way_t): boolean;
begin
  return TAG_BYPASS ? tags[w].dirty : tag_ram[w].dirty;
end;

function seen_way_of(q: qp_t): way_t;
begin
  for w: way_t do
    if seen_state(w) != TAG_I & seen_qpn(w) = q then
      return w;
    end;
  end;
  error "seen_way_of called for a line not in the tags";
end;

function entry_of(q: qp_t; kind: entry_kind_t): boolean;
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

-- PIPELINE FUNCTIONS
function writes_array(stage: op_t): boolean;
begin
  return stage.valid & (stage.action = ACT_HIT | stage.action = ACT_FILL | stage.action = ACT_MERGE);
end;

function reads_array(stage: op_t): boolean;
begin
  return stage.valid & !stage.skip
    & (stage.action = ACT_HIT | stage.action = ACT_MERGE | stage.action = ACT_SNOOP_HIT
       | (stage.action = ACT_MISS & stage.victim_dirty));
end;

function write_in_flight(w: way_t): boolean;
begin
  return (writes_array(s3) & s3.way = w) | (writes_array(s4) & s4.way = w)
    | (writes_array(s5) & s5.way = w) | (buffer.valid & buffer.way = w);
end;

-- Agent queue slots that operations past S2 will still claim in S5
function requests_due(stage: op_t): 0..2;
begin
  if !stage.valid then
    return 0;
  end;
  switch stage.action
  case ACT_MISS:
    return isundefined(stage.victim_qpn) ? 1 : 2;
  case ACT_SNOOP_HIT:
    return 1;
  else
    return 0;
  end;
end;

function writebacks_due(stage: op_t): 0..1;
begin
  if !stage.valid then
    return 0;
  end;
  if stage.action = ACT_SNOOP_HIT | stage.action = ACT_SNOOP_PARKED
     | (stage.action = ACT_MISS & stage.victim_dirty) then
    return 1;
  end;
  return 0;
end;

function responses_due(stage: op_t): 0..1;
begin
  return (stage.valid & stage.kind = OP_SNOOP) ? 1 : 0;
end;

-- Room for this operation's messages after those already on their way
function agent_room(requests_needed: 0..2; writebacks_needed: 0..1; responses_needed: 0..1): boolean;
begin
  return requests.count + requests_due(s3) + requests_due(s4) + requests_due(s5) + requests_needed
           <= QUEUE_DEPTH
    & writebacks.count + writebacks_due(s3) + writebacks_due(s4) + writebacks_due(s5)
        + writebacks_needed <= QUEUE_DEPTH
    & responses.count + responses_due(s3) + responses_due(s4) + responses_due(s5)
        + responses_needed <= QUEUE_DEPTH;
end;

-- The one-entry write buffer can only take a line for the way it holds.
function other_way_written(w: way_t): boolean;
begin
  return WRITES_TO_ONE_WAY
    & ((writes_array(s3) & s3.way != w) | (writes_array(s4) & s4.way != w)
       | (writes_array(s5) & s5.way != w) | (buffer.valid & buffer.way != w));
end;

-- A fill waiting for replay keeps later snoops to its line behind it.
function fill_behind(q: qp_t): boolean;
begin
  return (s1.valid & s1.kind = OP_FILL & s1.qpn = q)
    | exists i: replay_index_t do
        i < replay.count & replay.items[i].kind = OP_FILL & replay.items[i].qpn = q
      endexists;
end;

-- An older operation on the same QP is still behind this one, in the replay
-- queue or just issued from it into S1.
function older_behind(op: op_t): boolean;
begin
  return (REPLAY_AGE_CHECK_S1 & s1.valid & s1.kind != OP_SNOOP & s1.kind != OP_FILL
          & s1.qpn = op.qpn & s1.seq < op.seq)
    | exists i: replay_index_t do
        i < replay.count & replay.items[i].seq < op.seq & replay.items[i].qpn = op.qpn
        & replay.items[i].kind != OP_SNOOP
      endexists;
end;

-- A skipping read in S1 to S4 still needs the buffered line.
function buffer_held(): boolean;
begin
  return SKIP_READ_HOLD & buffer.valid
    & ((s1.valid & s1.skip & s1.way = buffer.way)
       | (s2.valid & s2.skip & s2.way = buffer.way)
       | (s3.valid & s3.skip & s3.way = buffer.way)
       | (s4.valid & s4.skip & s4.way = buffer.way));
end;

procedure hold_for_replay(var stage: op_t);
begin
  push_replay(stage);
  clear_stage(stage);
end;

-- S2 DECISION
-- Returns false when the operation cannot proceed.
function decide_operation(var op: op_t): boolean;
var q: qp_t;
var w: way_t;
var v: way_t;
var e: entry_t;
var found: boolean;
begin
  q := op.qpn;
  if older_behind(op) then
    return false;
  end;

  if seen_resident(q) then
    w := seen_way_of(q);
    switch seen_state(w)
    case TAG_V, TAG_REFETCH:
      assert !op.skip | op.way = w "read skipped for another way";
      if other_way_written(w) then
        return false;
      end;
      op.action := ACT_HIT;
      op.way := w;
      tags[w].dirty := true;
      return true;
    case TAG_FILL:
      e := seen_entry(w);
      if tracker[e].kind != KIND_MISS | tracker[e].closing | tracker[e].waiter_count = WAIT_SLOTS then
        return false;
      end;
      tracker[e].waiters[tracker[e].waiter_count] := op;
      tracker[e].waiters[tracker[e].waiter_count].action := ACT_NONE;
      undefine tracker[e].waiters[tracker[e].waiter_count].skip;
      undefine tracker[e].waiters[tracker[e].waiter_count].way;
      tracker[e].waiter_count := tracker[e].waiter_count + 1;
      op.action := ACT_NONE;
      op.valid := false;
      return true;
    else
      error "resident line in state I";
    end;
  end;

  if entry_of(q, KIND_EVICT) then
    return false;
  end;

  -- Miss: a free way first, then a valid one. Pending ways are never victims.
  found := false;
  for x: way_t do
    if !found & seen_state(x) = TAG_I & !(VICTIM_EXCLUSION & write_in_flight(x)) then
      v := x;
      found := true;
    end;
  end;
  for x: way_t do
    if !found & seen_state(x) = TAG_V & !(VICTIM_EXCLUSION & write_in_flight(x)) then
      v := x;
      found := true;
    end;
  end;
  if !found then
    return false;
  end;

  op.victim_dirty := seen_state(v) = TAG_V & seen_dirty(v);
  if free_entries() < (op.victim_dirty ? 2 : 1) then
    return false;
  end;
  if !agent_room(seen_state(v) = TAG_V ? 2 : 1, op.victim_dirty ? 1 : 0, 0) then
    return false;
  end;

  if seen_state(v) = TAG_V then
    op.victim_qpn := seen_qpn(v);
  end;
  e := first_free_entry();
  tracker[e].kind := KIND_MISS;
  tracker[e].qpn := q;
  tracker[e].way := v;
  tracker[e].waiters[0] := op;
  tracker[e].waiters[0].action := ACT_NONE;
  undefine tracker[e].waiters[0].skip;
  undefine tracker[e].waiters[0].way;
  tracker[e].waiter_count := 1;
  op.entry := e;
  if op.victim_dirty then
    op.evict_entry := first_free_entry();
    tracker[op.evict_entry].kind := KIND_EVICT;
    tracker[op.evict_entry].qpn := op.victim_qpn;
    tracker[op.evict_entry].way := v;
    tracker[op.evict_entry].waiter_count := 0;
  end;
  tags[v].state := TAG_FILL;
  tags[v].qpn := q;
  tags[v].entry := e;
  tags[v].dirty := false;
  op.action := ACT_MISS;
  op.way := v;
  return true;
end;

function decide_snoop(var op: op_t): boolean;
var q: qp_t;
var w: way_t;
var e: entry_t;
begin
  q := op.qpn;
  if fill_behind(q) | !agent_room(1, 1, 1) then
    return false;
  end;
  if resident(q) then
    w := way_of(q);
    switch tags[w].state
    case TAG_V:
      if free_entries() = 0 then
        return false;
      end;
      e := first_free_entry();
      tracker[e].kind := KIND_REFETCH;
      tracker[e].qpn := q;
      tracker[e].way := w;
      tracker[e].waiter_count := 0;
      tags[w].state := TAG_REFETCH;
      tags[w].entry := e;
      tags[w].dirty := false;
      op.action := ACT_SNOOP_HIT;
      op.entry := e;
      op.way := w;
    case TAG_FILL:
      op.action := ACT_SNOOP_EMPTY;
    case TAG_REFETCH:
      error "snoop to a line in refetch pending";
    else
      error "resident line in state I";
    end;
    return true;
  end;
  for x: entry_t do
    if tracker[x].kind = KIND_EVICT & tracker[x].qpn = q then
      if !tracker[x].parked_valid then
        return false;
      end;
      op.action := ACT_SNOOP_PARKED;
      op.entry := x;
      return true;
    end;
  end;
  op.action := ACT_SNOOP_EMPTY;
  return true;
end;

function decide_fill(var op: op_t): boolean;
var e: entry_t;
var w: way_t;
begin
  e := op.entry;
  w := tracker[e].way;
  if other_way_written(w) then
    return false;
  end;
  op.way := w;
  switch tracker[e].kind
  case KIND_MISS:
    assert tags[w].state = TAG_FILL & tags[w].entry = e "fill does not match its way";
    op.action := ACT_FILL;
    tags[w].state := TAG_V;
    tags[w].dirty := false;
    for s: slot_t do
      if s < tracker[e].waiter_count then
        push_replay(tracker[e].waiters[s]);
      end;
    end;
    tracker[e].waiter_count := 0;
    undefine tracker[e].waiters;
  case KIND_REFETCH:
    assert tags[w].state = TAG_REFETCH & tags[w].entry = e "refetch does not match its way";
    assert !tracker[e].parked_out "refetch fill before the snoop data left";
    op.action := ACT_MERGE;
    tags[w].state := TAG_V;
  else
    error "fill for a tracker entry that waits for none";
  end;
  tracker[e].closing := true;
  return true;
end;

-- S5 WORK
procedure finish(var op: op_t);
var e: entry_t;
begin
  switch op.action
  case ACT_HIT:
    if op.kind = OP_UPDATE then
      op.data.dev := op.value + 1;
    else
      assert op.data.dev = op.value "lookup returned a line without every earlier operation on its QP";
      op.data.dev := op.data.dev + 1;
    end;
  case ACT_FILL:
    op.data := tracker[op.entry].incoming;
    free_entry(op.entry);
  case ACT_MERGE:
    if MERGE_NEWEST_DEVICE then
      op.data.drv := tracker[op.entry].incoming.drv;
    else
      op.data := tracker[op.entry].incoming;
    end;
    free_entry(op.entry);
  case ACT_MISS:
    if op.victim_dirty then
      e := op.evict_entry;
      tracker[e].parked := op.data;
      tracker[e].parked_valid := true;
      tracker[e].parked_out := true;
      push_request(DIRTY_EVICT, op.victim_qpn, e);
      push_writeback(false, op.victim_qpn, e, op.data);
    elsif !isundefined(op.victim_qpn) then
      push_request(CLEAN_EVICT, op.victim_qpn, op.entry);
    end;
    push_request(READ_OWN, op.qpn, op.entry);
  case ACT_SNOOP_HIT:
    tracker[op.entry].parked := op.data;
    tracker[op.entry].parked_valid := true;
    tracker[op.entry].parked_out := true;
    push_response(op.qpn, true);
    push_writeback(true, op.qpn, op.entry, op.data);
    push_request(READ_OWN, op.qpn, op.entry);
  case ACT_SNOOP_PARKED:
    if !PARKED_READ_AT_S3 then
      op.data := tracker[op.entry].parked;
    end;
    push_response(op.qpn, true);
    push_writeback(true, op.qpn, op.entry, op.data);
  case ACT_SNOOP_EMPTY:
    push_response(op.qpn, false);
  else
    error "undecided operation in S5";
  end;
end;

-- S4 forwarding: the newest older write to the same array address.
procedure forward(var op: op_t; newer: op_t);
var match_newer: boolean;
var match_buffer: boolean;
begin
  if FORWARD_ON_ADDRESS then
    match_newer := writes_array(newer) & newer.way = op.way;
    match_buffer := buffer.valid & buffer.way = op.way;
  else
    match_newer := writes_array(newer) & newer.qpn = op.qpn;
    match_buffer := buffer.valid & buffer.qpn = op.qpn;
  end;
  if match_newer then
    op.data := newer.data;
  elsif match_buffer then
    op.data := buffer.data;
  else
    assert !op.skip "skipped read found no newer copy to forward";
  end;
end;

-- Scheduler operations in the replay queue, S1, S2 and the waiting lists
function operations_inside(): 0..OP_BUDGET;
var n: 0..OP_BUDGET;
begin
  n := 0;
  for i: replay_index_t do
    if i < replay.count & replay.items[i].kind != OP_SNOOP then
      n := n + 1;
    end;
  end;
  if s1.valid & (s1.kind = OP_LOOKUP | s1.kind = OP_UPDATE) then
    n := n + 1;
  end;
  if s2.valid & (s2.kind = OP_LOOKUP | s2.kind = OP_UPDATE) then
    n := n + 1;
  end;
  for e: entry_t do
    n := n + tracker[e].waiter_count;
  end;
  return n;
end;

-- CYCLE
rule "clock"
  true
==>
var ok: boolean;
var next: op_t;
begin
  -- Array port: the S3 read, otherwise the buffer drains
  if reads_array(s3) then
    s3.data := lines[s3.way];
  elsif buffer.valid & !buffer.written then
    lines[buffer.way] := buffer.data;
    buffer.written := true;
  end;
  if PARKED_READ_AT_S3 & s3.valid & s3.action = ACT_SNOOP_PARKED then
    s3.data := tracker[s3.entry].parked;
  end;

  -- S5
  if s5.valid then
    finish(s5);
  end;

  -- S4
  if s4.valid & (s4.action = ACT_HIT | s4.action = ACT_MERGE | s4.action = ACT_SNOOP_HIT
                 | (s4.action = ACT_MISS & s4.victim_dirty)) then
    forward(s4, s5);
  end;

  -- S2
  if s2.valid then
    switch s2.kind
    case OP_LOOKUP, OP_UPDATE:
      ok := decide_operation(s2);
    case OP_SNOOP:
      ok := decide_snoop(s2);
    case OP_FILL:
      ok := decide_fill(s2);
    end;
    if !ok & STALL_TO_REPLAY then
      hold_for_replay(s2);
    end;
    stalled := !ok & !STALL_TO_REPLAY;
    if ok & !s2.valid then
      clear_stage(s2);
    end;
  end;

  -- S1: read or skip
  if s1.valid then
    s1.skip := false;
    if s1.kind = OP_FILL then
      if tracker[s1.entry].kind = KIND_REFETCH then
        s1.way := tracker[s1.entry].way;
      end;
    elsif s1.kind != OP_SNOOP & seen_resident(s1.qpn) then
      s1.way := seen_way_of(s1.qpn);
    end;
    if !isundefined(s1.way) then
      s1.skip := (writes_array(s2) & s2.way = s1.way) | (writes_array(s3) & s3.way = s1.way)
        | (writes_array(s4) & s4.way = s1.way) | (writes_array(s5) & s5.way = s1.way)
        | (buffer.valid & buffer.way = s1.way);
    end;
    if !s1.skip then
      undefine s1.way;
    end;
  end;

  -- Write buffer
  if buffer.valid & buffer.written & !buffer_held() then
    undefine buffer;
    buffer.valid := false;
  end;
  if writes_array(s5) then
    assert !(buffer.valid & buffer.way != s5.way) "write buffer full";
    buffer.valid := true;
    buffer.written := false;
    buffer.way := s5.way;
    if !FORWARD_ON_ADDRESS then
      buffer.qpn := s5.qpn;
    end;
    buffer.data := s5.data;
  end;
  if !TAG_BYPASS & s5.valid & s5.action != ACT_SNOOP_EMPTY & s5.action != ACT_SNOOP_PARKED then
    tag_ram[s5.way] := tags[s5.way];
  end;

  -- Advance
  s5 := s4;
  s4 := s3;
  if stalled then
    clear_stage(s3);
  else
    s3 := s2;
    s2 := s1;
    clear_stage(s1);
  end;
  if s3.valid & s3.action != ACT_HIT & s3.action != ACT_MERGE then
    s3.skip := false;
  end;

  -- S0: fills and snoops, then replay, then scheduler operations
  if !stalled then
    if replay.count > 0 & !(FILLS_BEFORE_REPLAY & to_slice.count > 0) then
      s1 := replay.items[0];
      s1.valid := true;
      pop_replay();
    elsif to_slice.count > 0 then
      clear_stage(next);
      next.valid := true;
      next.qpn := to_slice.items[0].qpn;
      next.seq := OP_BUDGET;
      next.action := ACT_NONE;
      if to_slice.items[0].fill then
        next.kind := OP_FILL;
        next.entry := to_slice.items[0].entry;
        tracker[next.entry].incoming := to_slice.items[0].data;
      else
        next.kind := OP_SNOOP;
      end;
      s1 := next;
      pop_to_slice();
    elsif ops.count > 0 & operations_inside() + 2 <= REPLAY_DEPTH then
      s1 := ops.items[0];
      s1.valid := true;
      s1.action := ACT_NONE;
      pop_op();
    end;
  end;
end;

-- SCHEDULER
ruleset q: qp_t; update: boolean do
  rule "scheduler offers an operation"
    ops_left > 0 & ops.count < QUEUE_DEPTH
  ==>
  begin
    undefine ops.items[ops.count];
    ops.items[ops.count].kind := update ? OP_UPDATE : OP_LOOKUP;
    ops.items[ops.count].qpn := q;
    ops.items[ops.count].seq := OP_BUDGET - ops_left;
    ops.items[ops.count].value := device_writes[q];
    ops.count := ops.count + 1;
    device_writes[q] := device_writes[q] + 1;
    ops_left := ops_left - 1;
  end;
end;

-- HOST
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

-- The slice holds a snoop response while an evict of its line waits.
rule "host takes a snoop response"
  responses.count > 0 & !evict_queued(responses.items[0].qpn)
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

-- Evict data waits while a snoop that matched its entry has yet to read the
-- parked copy in S3.
rule "host takes writeback data"
  writebacks.count > 0
  & (!writebacks.items[0].snoop | home[writebacks.items[0].qpn].snoop_data_due)
  & !(PARKED_READ_AT_S3 & writebacks.items[0].snoop = false & s3.valid
      & s3.action = ACT_SNOOP_PARKED & s3.entry = writebacks.items[0].entry)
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
    if tracker[b.entry].kind = KIND_REFETCH then
      tracker[b.entry].parked_out := false;
      tracker[b.entry].parked_valid := false;
      undefine tracker[b.entry].parked;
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
    if !home[q].evict_drop then
      home[q].memory := home[q].evict_line;
    end;
    home[q].owner := OWNER_HOST;
    home[q].evict_request := false;
    home[q].evict_data := false;
    home[q].evict_drop := false;
    undefine home[q].evict_line;
  end;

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
function pipeline_empty(): boolean;
begin
  return !s1.valid & !s2.valid & !s3.valid & !s4.valid & !s5.valid
    & !buffer.valid & replay.count = 0 & !stalled;
end;

function quiescent(): boolean;
begin
  return ops_left = 0 & driver_left = 0 & ops.count = 0 & to_slice.count = 0
    & requests.count = 0 & responses.count = 0 & writebacks.count = 0
    & pipeline_empty()
    & (forall e: entry_t do tracker[e].kind = KIND_FREE endforall)
    & (forall q: qp_t do !home[q].snoop_out & !home[q].snoop_data_due
                         & !home[q].evict_request endforall);
end;

startstate
begin
  clear_stage(s1);
  clear_stage(s2);
  clear_stage(s3);
  clear_stage(s4);
  clear_stage(s5);
  stalled := false;
  undefine buffer;
  buffer.valid := false;
  undefine replay;
  replay.count := 0;
  for w: way_t do
    undefine tags[w];
    tags[w].state := TAG_I;
    undefine tag_ram[w];
    if !TAG_BYPASS then
      tag_ram[w].state := TAG_I;
    end;
    undefine lines[w];
  end;
  for e: entry_t do
    free_entry(e);
  end;
  for q: qp_t do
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

-- An entry whose fill has passed S2 no longer matches, and only keeps its
-- line buffer rows until S5.
invariant "one tracker entry per line"
  forall e1: entry_t do forall e2: entry_t do
    (e1 != e2 & tracker[e1].kind != KIND_FREE & tracker[e2].kind != KIND_FREE
     & !tracker[e1].closing & !tracker[e2].closing)
      -> tracker[e1].qpn != tracker[e2].qpn
  endforall endforall;

-- DATA
invariant "every word ends with its owner's last write"
  quiescent() ->
    forall q: qp_t do
      resident(q)
        ? (lines[way_of(q)].dev = device_writes[q] & lines[way_of(q)].drv = driver_last[q])
        : (home[q].memory.dev = device_writes[q] & home[q].memory.drv = driver_last[q])
    endforall;

-- DEADLOCK AND LIVELOCK
liveness "the run can always complete"
  quiescent();
