// Miss and snoop tracker of a slice: entries, waiting and replay queues, agent requests and writebacks.
module slice_tracker
  import slice_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [2:0]  slice_bits,

  // S2 MATCH
  input  op_t         match_op,
  output logic [3:0]  match_pending_ways,

  // S3 RESOLVE
  input  op_t         resolve_op,
  input  logic        resolve_hit,
  input  logic [1:0]  resolve_way,
  input  tag_word_t   resolve_word,
  input  logic        resolve_victim_found,
  input  logic        resolve_parity_error,
  input  logic        resolve_way_parity_error,
  output action_t     action,
  output logic        flush_retry,
  output logic        count_hit,
  output logic        count_miss,
  output logic        error_valid,
  output logic [1:0]  error_kind,
  output logic [23:0] error_qpn,

  // FILLS FROM THE WRITE STREAM
  input  logic        fill_valid,
  input  logic [4:0]  fill_entry,
  input  logic        fill_error,
  output logic        fill_expected,

  // CANDIDATES FOR S0
  output op_t         install_op,
  input  logic        install_taken,
  output op_t         wait_op,
  input  logic        wait_taken,
  output op_t         replay_op,
  input  logic        replay_taken,
  output op_t         aside_op,
  input  logic        aside_taken,
  output op_t         send_op,
  input  logic        send_taken,
  output logic        install_pending,
  output logic [2:0]  replay_count,
  output logic        wait_empty,
  output logic [2:0]  aside_count,
  output logic        evict_live,

  // WRITEBACK RESULT IN S6 AND AT THE AGENT
  input  logic        send_done,
  input  logic        send_dropped,
  input  logic        wb_done,
  input  logic        wb_open,        // the hub's writeback stream has room

  // AGENT REQUESTS
  output logic        req_valid,
  input  logic        req_ready,
  output logic [1:0]  req_op,
  output logic [23:0] req_qpn,
  output logic [4:0]  req_entry,

  // SNOOP RESPONSES
  output logic        srsp_valid,
  input  logic        srsp_ready,
  output logic [7:0]  srsp_sid,
  output logic        srsp_op
);

  localparam int WAIT_DEPTH   = ENTRIES + 4;
  localparam int WAIT_BITS    = $clog2(WAIT_DEPTH);
  localparam int REPLAY_DEPTH = 4;
  localparam int ASIDE_DEPTH  = 4;
  localparam int REQ_DEPTH    = 2 * ENTRIES;
  localparam int REQ_BITS     = $clog2(REQ_DEPTH);
  localparam int SLOTS        = 8;
  localparam int SLOT_BASE    = 24;      // slot k is named entry 24 + k and parks in row 56 + k
  localparam int WB_DEPTH     = 2 * ENTRIES + SLOTS;
  localparam int WB_BITS      = $clog2(WB_DEPTH);
  localparam int SNOOP_RESERVE = 2;      // entries a lookup or update miss leaves for snoops
  localparam int SEND_BACKOFF  = 15;     // cycles between a refused writeback and the next try
  localparam int TAKEN_BITS    = $clog2(ENTRIES);

  typedef struct packed {
    logic [1:0]  kind;
    logic [23:0] qpn;
    logic [1:0]  way;
    logic [14:0] victim_tag;
    logic        clean_evict;    // clean evict of the victim not yet accepted
    logic        evict_request;  // evict request of this evict entry not yet accepted
    logic        awaiting_fill;  // read own sent or queued, fill not yet here
    logic        fill_arrived;
    logic        fill_error;
    logic        installed;      // miss entry merged, its waiting operations may replay
    logic        install_error;
    logic        merged;         // refetch entry merged
    logic [4:0]  waiters;
    logic        own_wb;         // evict data not yet accepted on agt_wb
    logic        snoop_wb;       // snoop data not yet sent
    logic        srsp_pending;   // its snoop response not yet accepted
    logic [7:0]  sid;
  } entry_t;

  // a waiting operation takes its line from its entry
  typedef struct packed {
    logic        update;
    logic [2:0]  op;
    logic [23:0] arg;
    logic [7:0]  tag;
    logic [4:0]  entry;
    logic        missed;
  } waiting_t;

  typedef struct packed {
    logic        update;
    logic [23:0] qpn;
    logic [2:0]  op;
    logic [23:0] arg;
    logic [7:0]  tag;
    logic        missed;
  } queued_t;

  typedef struct packed {
    logic [1:0]  op;
    logic [4:0]  entry;
  } request_t;

  typedef struct packed {
    logic        snoop;
    logic [4:0]  entry;
  } writeback_t;

  typedef struct packed {
    logic [7:0]  sid;
    logic        with_data;
    logic [4:0]  entry;
  } response_t;

  typedef struct packed {
    logic        busy;           // parked snoop data not yet sent
    logic        srsp_pending;   // its snoop response not yet accepted
    logic [7:0]  sid;
  } slot_t;

  entry_t     entry [32];          // indexed by a 5-bit entry number, unused ones stay free
  slot_t      snoop_slot [SLOTS];
  entry_t     entry_next [ENTRIES];
  logic [ENTRIES-1:0] entry_touch;
  logic [ENTRIES-1:0] entry_clock;

  // S2 MATCH ON QPN
  logic [ENTRIES-1:0] match_line;
  logic [ENTRIES-1:0] match_clean_victim;
  logic               match_found;
  logic [4:0]         match_index;

  logic               m_found;
  logic [4:0]         m_index;
  logic               m_clean_victim;
  logic [3:0]         m_pending_ways;

  always_comb begin
    match_pending_ways = 4'd0;
    match_found = 1'b0;
    match_index = 5'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      match_line[e] = entry[e].kind != ENTRY_FREE && entry[e].qpn == match_op.qpn;
      match_clean_victim[e] = entry[e].kind == ENTRY_MISS && entry[e].clean_evict
                              && {entry[e].victim_tag, entry[e].qpn[8:0]} == match_op.qpn;
      if (match_line[e]) begin
        match_found = 1'b1;
        match_index = e[4:0];
      end
      if ((entry[e].kind == ENTRY_MISS || entry[e].kind == ENTRY_REFETCH)
          && entry[e].qpn[8:3] == match_op.qpn[8:3]) begin
        match_pending_ways[entry[e].way] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      m_found <= 1'b0;
      m_index <= 5'd0;
      m_clean_victim <= 1'b0;
      m_pending_ways <= 4'd0;
    end else if (advance) begin
      m_found <= match_found;
      m_index <= match_index;
      m_clean_victim <= |match_clean_victim;
      m_pending_ways <= match_pending_ways;
    end
  end

  // QUEUE STATE

  // waiting queue
  waiting_t              wait_item [WAIT_DEPTH];     // slot 0 is the oldest
  logic [WAIT_BITS:0]    wait_count;
  logic                  wait_busy;       // one issued, not yet resolved
  logic [WAIT_BITS-1:0]  wait_issued;     // its slot

  // replay queue
  queued_t               replay_item [REPLAY_DEPTH];     // slot 0 is the oldest
  logic [REPLAY_DEPTH-1:0] replay_tried;  // failed since the tracker last changed
  logic                  replay_busy;
  logic [1:0]            replay_issued;   // its slot
  logic                  replay_changed;  // tracker changed since the issue

  // set-aside snoops
  logic [23:0]           aside_qpn [ASIDE_DEPTH];
  logic [7:0]            aside_sid [ASIDE_DEPTH];
  logic [1:0]            aside_head;
  logic [1:0]            aside_tail;
  logic                  aside_busy;
  logic                  aside_wake;

  // requests
  request_t              req_item [2**REQ_BITS];
  logic [REQ_BITS-1:0]   req_head;
  logic [REQ_BITS-1:0]   req_tail;
  logic [REQ_BITS:0]     req_count;

  // writebacks
  writeback_t            wb_item [2**WB_BITS];
  logic [WB_BITS-1:0]    wb_head;
  logic [WB_BITS-1:0]    wb_tail;
  logic [WB_BITS:0]      wb_count;
  logic                  send_busy;
  logic [3:0]            send_wait;

  // evict data sent, in the order the agent accepts it
  logic [4:0]            taken_item [2**TAKEN_BITS];
  logic [TAKEN_BITS-1:0] taken_head;
  logic [TAKEN_BITS-1:0] taken_tail;
  logic                  taken_pop;

  // snoop responses
  response_t             srsp_item [2];
  logic                  srsp_head;
  logic                  srsp_tail;
  logic [1:0]            srsp_count;
  logic [4:0]            srsp_entry;
  logic                  srsp_with_entry;

  // FREE ENTRIES
  logic [ENTRIES-1:0] entry_free;
  logic [5:0]         free_count;
  logic               first_found;
  logic [4:0]         first_free;
  logic [4:0]         second_free;

  always_comb begin
    free_count = 6'd0;
    first_found = 1'b0;
    first_free = 5'd0;
    second_free = 5'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      entry_free[e] = entry[e].kind == ENTRY_FREE;
      free_count = free_count + {5'd0, entry_free[e]};
    end
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (entry_free[e]) begin
        first_found = 1'b1;
        first_free = e[4:0];
      end
    end
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (entry_free[e] && e[4:0] != first_free) begin
        second_free = e[4:0];
      end
    end
  end

  // FREE SNOOP SLOTS
  logic       slot_found;
  logic [2:0] first_slot;

  always_comb begin
    slot_found = 1'b0;
    first_slot = 3'd0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (!snoop_slot[k].busy) begin
        slot_found = 1'b1;
        first_slot = k[2:0];
      end
    end
  end

  // S3 RESOLVE
  logic        replay_cam;
  logic        wait_room;
  logic        srsp_room;
  logic        is_lookup;
  logic        is_update;
  logic        queue_behind;
  logic        served;
  logic        missed;
  logic        op_writes;
  logic        victim_valid;
  logic        victim_dirty;
  logic [23:0] victim_qpn;
  entry_t      matched;
  entry_t      named;

  // decisions
  logic        to_wait;
  logic [4:0]  to_wait_entry;
  logic        to_replay;
  logic        to_aside;
  logic        pop_wait;
  logic        pop_replay;
  logic        pop_aside;
  logic        alloc_a;
  logic [4:0]  alloc_a_index;
  entry_t      alloc_a_value;
  logic        alloc_b;
  logic [4:0]  alloc_b_index;
  entry_t      alloc_b_value;
  logic        push_req_a;
  request_t    req_a;
  logic        push_req_b;
  request_t    req_b;
  logic        push_wb;
  writeback_t  wb_new;
  logic        push_srsp;
  response_t   srsp_new;
  logic        install_commit;
  logic        refetch_commit;
  logic        evict_snoop;
  logic        refetch_convert;
  logic        refetch_again;
  logic        release_waiter;
  logic        slot_take;
  logic [4:0]  slot_entry;

  assign slot_entry = 5'(SLOT_BASE) + {2'b00, first_slot};
  assign is_lookup = resolve_op.kind == KIND_LOOKUP;
  assign is_update = resolve_op.kind == KIND_UPDATE;
  assign wait_room = wait_count < (WAIT_BITS+1)'(WAIT_DEPTH);
  assign srsp_room = srsp_count < 2'd2;
  assign matched = entry[m_index];
  assign named = entry[resolve_op.entry];
  assign victim_valid = resolve_word.state == STATE_V && !resolve_way_parity_error;
  assign victim_dirty = victim_valid && resolve_word.dirty;
  assign victim_qpn = {resolve_word.tag, resolve_op.qpn[8:3], resolve_op.qpn[2:0]};
  assign op_writes = is_update || (resolve_op.op >= 3'd1 && resolve_op.op <= 3'd5);

  always_comb begin
    replay_cam = 1'b0;
    for (int slot = 0; slot < REPLAY_DEPTH; slot++) begin
      if (3'(slot) < replay_count && replay_item[slot].qpn == resolve_op.qpn) begin
        replay_cam = 1'b1;
      end
    end
  end

  // operations on a line with waiting operations queue behind them
  assign queue_behind = m_found && (matched.kind == ENTRY_MISS
                        || (matched.kind == ENTRY_REFETCH && matched.waiters != 5'd0));
  assign served = resolve_hit && !queue_behind && !(m_found && matched.kind == ENTRY_EVICT);
  assign missed = resolve_op.source == SOURCE_PORT ? !resolve_hit : resolve_op.missed;

  always_comb begin
    action = '0;
    flush_retry = 1'b0;
    count_hit = 1'b0;
    count_miss = 1'b0;
    error_valid = 1'b0;
    error_kind = 2'd0;
    error_qpn = resolve_op.qpn;
    to_wait = 1'b0;
    to_wait_entry = 5'd0;
    to_replay = 1'b0;
    to_aside = 1'b0;
    pop_wait = 1'b0;
    pop_replay = 1'b0;
    pop_aside = 1'b0;
    alloc_a = 1'b0;
    alloc_a_index = first_free;
    alloc_a_value = '0;
    alloc_b = 1'b0;
    alloc_b_index = second_free;
    alloc_b_value = '0;
    push_req_a = 1'b0;
    req_a = '0;
    push_req_b = 1'b0;
    req_b = '0;
    push_wb = 1'b0;
    wb_new = '0;
    push_srsp = 1'b0;
    srsp_new = '0;
    install_commit = 1'b0;
    refetch_commit = 1'b0;
    evict_snoop = 1'b0;
    refetch_convert = 1'b0;
    refetch_again = 1'b0;
    release_waiter = 1'b0;
    slot_take = 1'b0;

    if (resolve_op.valid) begin
      if (resolve_parity_error && resolve_op.kind != KIND_INSTALL && resolve_op.kind != KIND_SEND) begin
        error_valid = 1'b1;
        error_kind = 2'd1;
      end

      case (resolve_op.kind)

        KIND_LOOKUP, KIND_UPDATE: begin
          if (is_lookup && resolve_op.source == SOURCE_PORT) begin
            count_hit = resolve_hit;
            count_miss = !resolve_hit;
          end

          if (resolve_op.source == SOURCE_WAIT) begin
            // a waiting operation replays on the way of its entry, which is merged
            pop_wait = 1'b1;
            release_waiter = 1'b1;
            if (named.install_error) begin
              action.proceed = is_lookup;
              action.respond = is_lookup;
              action.status = {1'b1, resolve_op.missed};
              action.zero = 1'b1;
              action.release_update = is_update;
            end else begin
              action.proceed = 1'b1;
              action.respond = is_lookup;
              action.status = {1'b0, resolve_op.missed};
              action.array_read = 1'b1;
              action.field = is_lookup && op_writes;
              action.update = is_update;
              action.release_update = is_update;
              action.array_write = op_writes;
              action.tag_write = op_writes && !resolve_word.dirty;
              action.tag_way = resolve_way;
              action.tag_word = resolve_word;
              action.tag_word.dirty = 1'b1;
            end
          end else if (resolve_op.source != SOURCE_REPLAY && replay_cam) begin
            to_replay = 1'b1;
          end else if (queue_behind) begin
            if (matched.install_error || !wait_room) begin
              to_replay = 1'b1;
            end else begin
              to_wait = 1'b1;
              to_wait_entry = m_index;
            end
          end else if (m_found && (matched.kind == ENTRY_EVICT || !resolve_hit)) begin
            to_replay = 1'b1;
          end else if (served) begin
            action.proceed = 1'b1;
            action.respond = is_lookup;
            action.status = {1'b0, missed};
            action.array_read = 1'b1;
            action.field = is_lookup && op_writes;
            action.update = is_update;
            action.release_update = is_update;
            action.array_write = op_writes;
            action.tag_write = op_writes && !resolve_word.dirty;
            action.tag_way = resolve_way;
            action.tag_word = resolve_word;
            action.tag_word.dirty = 1'b1;
          end else if (!resolve_victim_found || !wait_room) begin
            to_replay = 1'b1;
          end else if (victim_dirty ? (free_count < 6'(2 + SNOOP_RESERVE))
                                    : (free_count < 6'(1 + SNOOP_RESERVE))) begin
            to_replay = 1'b1;
          end else begin
            // miss: the victim way goes to the new line in fill pending
            alloc_a = 1'b1;
            alloc_a_value.kind = ENTRY_MISS;
            alloc_a_value.qpn = resolve_op.qpn;
            alloc_a_value.way = resolve_way;
            alloc_a_value.victim_tag = resolve_word.tag;
            alloc_a_value.clean_evict = victim_valid && !victim_dirty;
            alloc_a_value.waiters = 5'd1;
            alloc_a_value.awaiting_fill = 1'b1;
            to_wait = 1'b1;
            to_wait_entry = first_free;
            action.tag_write = 1'b1;
            action.tag_way = resolve_way;
            action.tag_word.tag = resolve_op.qpn[23:9];
            action.tag_word.state = STATE_FILL;
            action.tag_word.entry = first_free;
            action.tag_word.dirty = 1'b0;
            if (victim_dirty) begin
              alloc_b = 1'b1;
              alloc_b_value.kind = ENTRY_EVICT;
              alloc_b_value.qpn = victim_qpn;
              alloc_b_value.way = resolve_way;
              alloc_b_value.evict_request = 1'b1;
              alloc_b_value.own_wb = 1'b1;
              push_req_a = 1'b1;
              req_a.op = REQ_DIRTY_EVICT;
              req_a.entry = second_free;
              push_wb = 1'b1;
              wb_new.snoop = 1'b0;
              wb_new.entry = second_free;
              action.proceed = 1'b1;
              action.array_read = 1'b1;
              action.park = 1'b1;
              action.park_row = {1'b1, second_free};
            end else if (victim_valid) begin
              push_req_a = 1'b1;
              req_a.op = REQ_CLEAN_EVICT;
              req_a.entry = first_free;
            end
            push_req_b = 1'b1;
            req_b.op = REQ_READ_OWN;
            req_b.entry = first_free;
          end

          if (resolve_op.source == SOURCE_REPLAY && !to_replay) begin
            pop_replay = 1'b1;
          end
        end

        KIND_SNOOP: begin
          // A clean evict of this line that the agent has not accepted comes first, whatever
          // entry the line has now, because it may have missed again since.
          if (m_clean_victim || !srsp_room) begin
            to_aside = 1'b1;
          end else if (m_found && resolve_hit && resolve_word.state == STATE_V
              && ((matched.kind == ENTRY_MISS && matched.installed && !matched.install_error)
                  || (matched.kind == ENTRY_REFETCH && matched.merged))) begin
            // the line is merged but its entry still drains waiting operations, so the
            // snoop turns that entry into the refetch entry and the line keeps one entry
            if (matched.snoop_wb) begin
              to_aside = 1'b1;
            end else begin
              refetch_convert = 1'b1;
              push_srsp = 1'b1;
              srsp_new.with_data = 1'b1;
              srsp_new.entry = m_index;
              push_wb = 1'b1;
              wb_new.snoop = 1'b1;
              wb_new.entry = m_index;
              push_req_a = 1'b1;
              req_a.op = REQ_READ_OWN;
              req_a.entry = m_index;
              action.proceed = 1'b1;
              action.array_read = 1'b1;
              action.park = 1'b1;
              action.park_row = {1'b1, m_index};
              action.tag_write = 1'b1;
              action.tag_way = resolve_way;
              action.tag_word = resolve_word;
              action.tag_word.state = STATE_REFETCH;
              action.tag_word.entry = m_index;
              action.tag_word.dirty = 1'b0;
            end
          end else if (m_found && (matched.kind == ENTRY_MISS || matched.kind == ENTRY_REFETCH)) begin
            push_srsp = 1'b1;
          end else if (m_found && matched.kind == ENTRY_EVICT) begin
            if (matched.evict_request) begin
              to_aside = 1'b1;
            end else if (matched.snoop_wb) begin
              push_srsp = 1'b1;
            end else begin
              evict_snoop = 1'b1;
              push_srsp = 1'b1;
              srsp_new.with_data = 1'b1;
              srsp_new.entry = m_index;
              push_wb = 1'b1;
              wb_new.snoop = 1'b1;
              wb_new.entry = m_index;
            end
          end else if (resolve_hit && resolve_word.state == STATE_V) begin
            if (!first_found && !slot_found) begin
              to_aside = 1'b1;
            end else if (!first_found) begin
              // A refetch entry could wait for fills queued behind this snoop in the hub, so
              // with no entry free the line is given up and its data drains from a slot.
              slot_take = 1'b1;
              push_srsp = 1'b1;
              srsp_new.with_data = 1'b1;
              srsp_new.entry = slot_entry;
              push_wb = 1'b1;
              wb_new.snoop = 1'b1;
              wb_new.entry = slot_entry;
              action.proceed = 1'b1;
              action.array_read = 1'b1;
              action.park = 1'b1;
              action.park_row = {1'b1, slot_entry};
              action.tag_write = 1'b1;
              action.tag_way = resolve_way;
              action.tag_word = '0;
              action.tag_word.state = STATE_I;
            end else begin
              // refetch: the snoop takes the line, which is fetched again
              alloc_a = 1'b1;
              alloc_a_value.kind = ENTRY_REFETCH;
              alloc_a_value.awaiting_fill = 1'b1;
              alloc_a_value.qpn = resolve_op.qpn;
              alloc_a_value.way = resolve_way;
              alloc_a_value.snoop_wb = 1'b1;
              alloc_a_value.srsp_pending = 1'b1;
              alloc_a_value.sid = resolve_op.sid;
              push_srsp = 1'b1;
              srsp_new.with_data = 1'b1;
              srsp_new.entry = first_free;
              push_wb = 1'b1;
              wb_new.snoop = 1'b1;
              wb_new.entry = first_free;
              push_req_a = 1'b1;
              req_a.op = REQ_READ_OWN;
              req_a.entry = first_free;
              action.proceed = 1'b1;
              action.array_read = 1'b1;
              action.park = 1'b1;
              action.park_row = {1'b1, first_free};
              action.tag_write = 1'b1;
              action.tag_way = resolve_way;
              action.tag_word = resolve_word;
              action.tag_word.state = STATE_REFETCH;
              action.tag_word.entry = first_free;
              action.tag_word.dirty = 1'b0;
            end
          end else begin
            push_srsp = 1'b1;
          end
          srsp_new.sid = resolve_op.sid;
          if (resolve_op.source == SOURCE_ASIDE && !to_aside) begin
            pop_aside = 1'b1;
          end
        end

        KIND_INSTALL: begin
          if (named.kind == ENTRY_MISS) begin
            install_commit = 1'b1;
            action.tag_write = 1'b1;
            action.tag_way = named.way;
            if (named.fill_error) begin
              action.tag_word = '0;
              action.tag_word.state = STATE_I;
              error_valid = 1'b1;
              error_kind = 2'd2;
            end else begin
              action.tag_word.tag = named.qpn[23:9];
              action.tag_word.state = STATE_V;
              action.tag_word.entry = resolve_op.entry;
              action.tag_word.dirty = 1'b0;
              action.proceed = 1'b1;
              action.lb_read = 1'b1;
              action.lb_row = {1'b0, resolve_op.entry};
              action.lb_words = 16'hffff;
              action.array_write = 1'b1;
            end
          end else if (named.kind == ENTRY_REFETCH) begin
            if (named.fill_error) begin
              error_valid = 1'b1;
              error_kind = 2'd2;
              refetch_again = 1'b1;
              push_req_a = 1'b1;
              req_a.op = REQ_READ_OWN;
              req_a.entry = resolve_op.entry;
            end else begin
              refetch_commit = 1'b1;
              action.tag_write = 1'b1;
              action.tag_way = named.way;
              action.tag_word = resolve_word;
              action.tag_word.state = STATE_V;
              action.proceed = 1'b1;
              action.array_read = 1'b1;
              action.lb_read = 1'b1;
              action.lb_row = {1'b0, resolve_op.entry};
              action.lb_words = 16'hff00;
              action.array_write = 1'b1;
            end
          end
        end

        KIND_SEND: begin
          action.proceed = 1'b1;
          action.lb_read = 1'b1;
          action.lb_row = {1'b1, resolve_op.entry};
          action.lb_words = 16'hffff;
          action.send = 1'b1;
        end

        KIND_FLUSH: begin
          // A way with a fill, a refetch or waiting operations still to come is walked
          // again until its entry is free, so that no line is left cached behind the walk.
          if (m_pending_ways[resolve_way] || (!resolve_way_parity_error
              && (resolve_word.state == STATE_FILL || resolve_word.state == STATE_REFETCH))) begin
            flush_retry = 1'b1;
          end else if (victim_valid) begin
            if (!first_found) begin
              flush_retry = 1'b1;
            end else begin
              alloc_a = 1'b1;
              alloc_a_value.kind = ENTRY_EVICT;
              alloc_a_value.qpn = {resolve_word.tag, resolve_op.qpn[8:3], slice_bits};
              alloc_a_value.way = resolve_way;
              alloc_a_value.evict_request = 1'b1;
              alloc_a_value.own_wb = victim_dirty;
              push_req_a = 1'b1;
              req_a.op = victim_dirty ? REQ_DIRTY_EVICT : REQ_CLEAN_EVICT;
              req_a.entry = first_free;
              action.tag_write = 1'b1;
              action.tag_way = resolve_way;
              action.tag_word = '0;
              action.tag_word.state = STATE_I;
              if (victim_dirty) begin
                push_wb = 1'b1;
                wb_new.snoop = 1'b0;
                wb_new.entry = first_free;
                action.proceed = 1'b1;
                action.array_read = 1'b1;
                action.park = 1'b1;
                action.park_row = {1'b1, first_free};
              end
            end
          end
        end

        default: begin
        end
      endcase

    end
  end

  // ENTRY UPDATES
  logic        commit;
  logic        req_accept;
  logic        srsp_accept;
  request_t    req_current;
  logic        send_finished;
  writeback_t  send_head;

  assign commit = advance && resolve_op.valid;
  assign req_accept = req_valid && req_ready;
  assign srsp_accept = srsp_valid && srsp_ready;
  assign send_finished = send_done;
  assign send_head = wb_item[wb_head];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_next[e] = entry[e];
      entry_touch[e] = 1'b0;

      // fill arrival
      if (fill_valid && fill_entry == e[4:0]) begin
        entry_next[e].awaiting_fill = 1'b0;
        entry_next[e].fill_arrived = 1'b1;
        entry_next[e].fill_error = fill_error;
        entry_touch[e] = 1'b1;
      end

      // install issued
      if (install_taken && install_op.entry == e[4:0]) begin
        entry_next[e].fill_arrived = 1'b0;
        entry_touch[e] = 1'b1;
      end

      // request accepted
      if (req_accept && req_entry == e[4:0]) begin
        if (req_op == REQ_CLEAN_EVICT && entry[e].kind == ENTRY_MISS) begin
          entry_next[e].clean_evict = 1'b0;
        end
        if (req_op != REQ_READ_OWN && entry[e].kind == ENTRY_EVICT) begin
          entry_next[e].evict_request = 1'b0;
        end
        entry_touch[e] = 1'b1;
      end

      // snoop response accepted
      if (srsp_accept && srsp_with_entry && srsp_entry == e[4:0]) begin
        entry_next[e].srsp_pending = 1'b0;
        entry_touch[e] = 1'b1;
      end

      // writeback left
      // Evict data can still wait in the hub after the grant, and the entry must
      // answer a snoop to its line with data until the agent has taken it.
      if (send_finished && send_head.snoop && send_head.entry == e[4:0]) begin
        entry_next[e].snoop_wb = 1'b0;
        entry_touch[e] = 1'b1;
      end

      // evict data accepted on agt_wb
      if (taken_pop && taken_item[taken_head] == e[4:0]) begin
        entry_next[e].own_wb = 1'b0;
        entry_touch[e] = 1'b1;
      end

      // resolve
      if (commit) begin
        if (alloc_a && alloc_a_index == e[4:0]) begin
          entry_next[e] = alloc_a_value;
          entry_touch[e] = 1'b1;
        end
        if (alloc_b && alloc_b_index == e[4:0]) begin
          entry_next[e] = alloc_b_value;
          entry_touch[e] = 1'b1;
        end
        if (to_wait && !alloc_a && to_wait_entry == e[4:0]) begin
          entry_next[e].waiters = entry[e].waiters + 5'd1;
          entry_touch[e] = 1'b1;
        end
        if (release_waiter && resolve_op.entry == e[4:0]) begin
          entry_next[e].waiters = entry[e].waiters - 5'd1;
          entry_touch[e] = 1'b1;
        end
        if (install_commit && resolve_op.entry == e[4:0]) begin
          entry_next[e].installed = 1'b1;
          entry_next[e].install_error = entry[e].fill_error;
          entry_touch[e] = 1'b1;
        end
        if (refetch_again && resolve_op.entry == e[4:0]) begin
          entry_next[e].awaiting_fill = 1'b1;
          entry_touch[e] = 1'b1;
        end
        if (refetch_commit && resolve_op.entry == e[4:0]) begin
          entry_next[e].merged = 1'b1;
          entry_touch[e] = 1'b1;
        end
        if (refetch_convert && m_index == e[4:0]) begin
          entry_next[e].kind = ENTRY_REFETCH;
          entry_next[e].awaiting_fill = 1'b1;
          entry_next[e].fill_arrived = 1'b0;
          entry_next[e].fill_error = 1'b0;
          entry_next[e].merged = 1'b0;
          entry_next[e].snoop_wb = 1'b1;
          entry_next[e].srsp_pending = 1'b1;
          entry_next[e].sid = resolve_op.sid;
          entry_touch[e] = 1'b1;
        end
        if (evict_snoop && m_index == e[4:0]) begin
          entry_next[e].snoop_wb = 1'b1;
          entry_next[e].srsp_pending = 1'b1;
          entry_next[e].sid = resolve_op.sid;
          entry_touch[e] = 1'b1;
        end
      end

      // an entry is freed once nothing is left for it to do
      case (entry_next[e].kind)
        ENTRY_MISS: begin
          if (entry_next[e].installed && entry_next[e].waiters == 5'd0) begin
            entry_next[e].kind = ENTRY_FREE;
          end
        end
        ENTRY_REFETCH: begin
          if (entry_next[e].merged && entry_next[e].waiters == 5'd0 && !entry_next[e].snoop_wb) begin
            entry_next[e].kind = ENTRY_FREE;
          end
        end
        ENTRY_EVICT: begin
          if (!entry_next[e].evict_request && !entry_next[e].own_wb && !entry_next[e].snoop_wb) begin
            entry_next[e].kind = ENTRY_FREE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_touch[e]),
      .reset   (reset),
      .scan_en (scan_en),
      .gclk    (entry_clock[e])
    );

    entry_t value;

    always_ff @(posedge entry_clock[e]) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= entry_next[e];
      end
    end

    assign entry[e] = value;
  end

  for (genvar e = ENTRIES; e < 32; e++) begin : g_unused
    assign entry[e] = '0;
  end

  assign fill_expected = entry[fill_entry].awaiting_fill;

  // SNOOP SLOTS
  logic srsp_slot;
  logic send_slot;

  assign srsp_slot = srsp_with_entry && srsp_entry >= 5'(SLOT_BASE);
  assign send_slot = send_head.entry >= 5'(SLOT_BASE);

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < SLOTS; k++) begin
        snoop_slot[k] <= '0;
      end
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (commit && slot_take && first_slot == 3'(k)) begin
          snoop_slot[k].busy <= 1'b1;
          snoop_slot[k].srsp_pending <= 1'b1;
          snoop_slot[k].sid <= resolve_op.sid;
        end else begin
          if (srsp_accept && srsp_slot && srsp_entry[2:0] == 3'(k)) begin
            snoop_slot[k].srsp_pending <= 1'b0;
          end
          if (send_finished && send_slot && send_head.entry[2:0] == 3'(k)) begin
            snoop_slot[k].busy <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    evict_live = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry[e].kind == ENTRY_EVICT) begin
        evict_live = 1'b1;
      end
    end
  end

  // INSTALL CANDIDATE
  logic [4:0] install_index;

  always_comb begin
    install_pending = 1'b0;
    install_index = 5'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (entry[e].fill_arrived) begin
        install_pending = 1'b1;
        install_index = e[4:0];
      end
    end
    install_op = '0;
    install_op.valid = install_pending;
    install_op.kind = KIND_INSTALL;
    install_op.qpn = entry[install_index].qpn;
    install_op.entry = install_index;
    install_op.fixed = 1'b1;
    install_op.way = entry[install_index].way;
  end

  // WAITING QUEUE
  // The oldest operation whose entry is merged replays, so a line whose fill is late holds
  // back only its own operations. The slots above the one that leaves move down a place,
  // and a new operation goes in above the last one that stays.
  logic [WAIT_DEPTH-1:0] wait_clock;
  logic [WAIT_DEPTH-1:0] wait_ready;
  logic [WAIT_DEPTH-1:0] wait_first;
  logic [WAIT_BITS-1:0]  wait_first_index;
  logic [WAIT_BITS:0]    wait_write_index;
  waiting_t              wait_new;
  waiting_t              wait_pick;
  logic                  wait_push;
  logic                  wait_pop;

  assign wait_push = commit && to_wait;
  assign wait_pop = commit && pop_wait;
  assign wait_empty = wait_count == '0;
  assign wait_write_index = wait_count - (WAIT_BITS+1)'(wait_pop);

  always_comb begin
    wait_new.update = is_update;
    wait_new.op = resolve_op.op;
    wait_new.arg = resolve_op.arg;
    wait_new.tag = resolve_op.tag;
    wait_new.entry = to_wait_entry;
    wait_new.missed = missed;
  end

  for (genvar slot = 0; slot < WAIT_DEPTH; slot++) begin : g_wait
    logic     write;
    logic     shift;
    waiting_t next_value;
    waiting_t value;

    assign write = wait_push && wait_write_index == (WAIT_BITS+1)'(slot);

    if (slot < WAIT_DEPTH - 1) begin : g_shift
      logic above;

      assign above = wait_count > (WAIT_BITS+1)'(slot + 1);
      assign shift = wait_pop && above && wait_issued <= WAIT_BITS'(slot);
      assign next_value = above ? wait_item[slot + 1] : wait_new;
    end else begin : g_last
      assign shift = 1'b0;
      assign next_value = wait_new;
    end

    clock_gate u_gate (
      .clk     (clk),
      .enable  (write || shift),
      .reset   (reset),
      .scan_en (scan_en),
      .gclk    (wait_clock[slot])
    );

    always_ff @(posedge wait_clock[slot]) begin
      value <= next_value;
    end

    assign wait_item[slot] = value;
    assign wait_ready[slot] = wait_count > (WAIT_BITS+1)'(slot) && entry[value.entry].installed;
  end

  // oldest ready slot
  always_comb begin
    wait_first = '0;
    wait_first_index = '0;
    wait_pick = '0;
    for (int slot = WAIT_DEPTH - 1; slot >= 0; slot--) begin
      if (wait_ready[slot]) begin
        wait_first = WAIT_DEPTH'(1) << slot;
        wait_first_index = WAIT_BITS'(slot);
      end
    end
    for (int slot = 0; slot < WAIT_DEPTH; slot++) begin
      if (wait_first[slot]) begin
        wait_pick = wait_pick | wait_item[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_count <= '0;
      wait_busy <= 1'b0;
      wait_issued <= '0;
    end else begin
      wait_count <= wait_count + (WAIT_BITS+1)'(wait_push) - (WAIT_BITS+1)'(wait_pop);
      if (wait_taken) begin
        wait_busy <= 1'b1;
        wait_issued <= wait_first_index;
      end else if (wait_pop) begin
        wait_busy <= 1'b0;
      end
    end
  end

  always_comb begin
    wait_op = '0;
    wait_op.valid = (|wait_ready) && !wait_busy;
    wait_op.kind = wait_pick.update ? KIND_UPDATE : KIND_LOOKUP;
    wait_op.source = SOURCE_WAIT;
    wait_op.qpn = entry[wait_pick.entry].qpn;
    wait_op.op = wait_pick.op;
    wait_op.arg = wait_pick.arg;
    wait_op.tag = wait_pick.tag;
    wait_op.entry = wait_pick.entry;
    wait_op.missed = wait_pick.missed;
    wait_op.fixed = 1'b1;
    wait_op.way = entry[wait_pick.entry].way;
  end

  // REPLAY QUEUE
  // The oldest operation that has not failed since the tracker last changed replays,
  // unless an older operation of its QP is queued, so a lookup that waits for agt_wb
  // keeps its place without holding back other QPs. Push and pop never meet, since
  // one operation resolves at a time.
  logic [REPLAY_DEPTH-1:0] replay_clock;
  logic [REPLAY_DEPTH-1:0] replay_ready;
  logic [1:0]              replay_first;
  queued_t                 replay_new;
  queued_t                 replay_pick;
  logic                    replay_push;
  logic                    replay_pop;
  logic                    replay_fail;
  logic                    tracker_event;

  assign replay_push = commit && to_replay && resolve_op.source != SOURCE_REPLAY;
  assign replay_pop = commit && pop_replay;
  assign replay_fail = commit && to_replay && resolve_op.source == SOURCE_REPLAY;

  always_comb begin
    replay_new.update = is_update;
    replay_new.qpn = resolve_op.qpn;
    replay_new.op = resolve_op.op;
    replay_new.arg = resolve_op.arg;
    replay_new.tag = resolve_op.tag;
    replay_new.missed = missed;
  end

  for (genvar slot = 0; slot < REPLAY_DEPTH; slot++) begin : g_replay
    logic    write;
    logic    shift;
    logic    behind;
    queued_t next_value;
    queued_t value;

    assign write = replay_push && replay_count == 3'(slot);

    if (slot < REPLAY_DEPTH - 1) begin : g_shift
      assign shift = replay_pop && replay_count > 3'(slot + 1) && replay_issued <= 2'(slot);
      assign next_value = shift ? replay_item[slot + 1] : replay_new;
    end else begin : g_last
      assign shift = 1'b0;
      assign next_value = replay_new;
    end

    clock_gate u_gate (
      .clk     (clk),
      .enable  (write || shift),
      .reset   (reset),
      .scan_en (scan_en),
      .gclk    (replay_clock[slot])
    );

    always_ff @(posedge replay_clock[slot]) begin
      value <= next_value;
    end

    assign replay_item[slot] = value;

    // same QP queued ahead
    always_comb begin
      behind = 1'b0;
      for (int older = 0; older < slot; older++) begin
        if (replay_item[older].qpn == value.qpn) begin
          behind = 1'b1;
        end
      end
    end

    assign replay_ready[slot] = replay_count > 3'(slot) && !replay_tried[slot] && !behind;
  end

  // oldest ready slot
  always_comb begin
    replay_first = '0;
    for (int slot = REPLAY_DEPTH - 1; slot >= 0; slot--) begin
      if (replay_ready[slot]) begin
        replay_first = 2'(slot);
      end
    end
    replay_pick = replay_item[replay_first];
  end

  // entries freed, lines installed and requests sent can unblock a waiting operation
  assign tracker_event = req_accept || send_finished || taken_pop || (commit && (install_commit || refetch_commit
                         || release_waiter || pop_replay || pop_wait)) || srsp_accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_count <= '0;
      replay_tried <= '0;
      replay_busy <= 1'b0;
      replay_issued <= '0;
      replay_changed <= 1'b0;
    end else begin
      replay_count <= replay_count + 3'(replay_push) - 3'(replay_pop);
      if (replay_taken) begin
        replay_busy <= 1'b1;
        replay_issued <= replay_first;
      end else if (commit && resolve_op.source == SOURCE_REPLAY
                   && (resolve_op.kind == KIND_LOOKUP || resolve_op.kind == KIND_UPDATE)) begin
        replay_busy <= 1'b0;
      end
      if (tracker_event) begin
        replay_changed <= 1'b1;
      end else if (replay_taken) begin
        replay_changed <= 1'b0;
      end

      // A failure is kept only when nothing changed while the operation was in flight,
      // because the tracker state it resolved against may already be stale. A pop is a
      // change, so no kept failure has to move down with the slots.
      if (tracker_event) begin
        replay_tried <= '0;
      end else if (replay_fail && !replay_changed) begin
        replay_tried[replay_issued] <= 1'b1;
      end
    end
  end

  always_comb begin
    replay_op = '0;
    replay_op.valid = (|replay_ready) && !replay_busy;
    replay_op.kind = replay_pick.update ? KIND_UPDATE : KIND_LOOKUP;
    replay_op.source = SOURCE_REPLAY;
    replay_op.qpn = replay_pick.qpn;
    replay_op.op = replay_pick.op;
    replay_op.arg = replay_pick.arg;
    replay_op.tag = replay_pick.tag;
    replay_op.missed = replay_pick.missed;
  end

  // SET-ASIDE SNOOPS
  logic aside_push;

  assign aside_push = commit && to_aside && resolve_op.source != SOURCE_ASIDE;

  always_ff @(posedge clk) begin
    if (aside_push) begin
      aside_qpn[aside_tail] <= resolve_op.qpn;
      aside_sid[aside_tail] <= resolve_op.sid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      aside_head <= '0;
      aside_tail <= '0;
      aside_count <= '0;
      aside_busy <= 1'b0;
      aside_wake <= 1'b0;
    end else begin
      if (aside_push) begin
        aside_tail <= aside_tail + 1'b1;
      end
      if (commit && pop_aside) begin
        aside_head <= aside_head + 1'b1;
      end
      aside_count <= aside_count + 3'(aside_push) - 3'(commit && pop_aside);
      if (aside_taken) begin
        aside_busy <= 1'b1;
      end else if (commit && resolve_op.source == SOURCE_ASIDE && resolve_op.kind == KIND_SNOOP) begin
        aside_busy <= 1'b0;
      end
      if (tracker_event) begin
        aside_wake <= 1'b1;
      end else if (aside_taken) begin
        aside_wake <= 1'b0;
      end
    end
  end

  always_comb begin
    aside_op = '0;
    aside_op.valid = aside_count != '0 && !aside_busy && aside_wake;
    aside_op.kind = KIND_SNOOP;
    aside_op.source = SOURCE_ASIDE;
    aside_op.qpn = aside_qpn[aside_head];
    aside_op.sid = aside_sid[aside_head];
  end

  // AGENT REQUESTS
  logic            req_load;
  logic [1:0]      req_pushes;
  logic [23:0]     req_qpn_next;
  entry_t          req_owner;

  function automatic logic [REQ_BITS-1:0] req_advance(logic [REQ_BITS-1:0] pointer, logic [1:0] steps);
    logic [REQ_BITS:0] sum;
    sum = {1'b0, pointer} + (REQ_BITS+1)'(steps);
    if (sum >= (REQ_BITS+1)'(REQ_DEPTH)) begin
      sum = sum - (REQ_BITS+1)'(REQ_DEPTH);
    end
    return sum[REQ_BITS-1:0];
  endfunction

  assign req_pushes = 2'(commit && push_req_a) + 2'(commit && push_req_b);
  assign req_load = (!req_valid || req_ready) && req_count != '0;
  assign req_current = req_item[req_head];
  assign req_owner = entry[req_current.entry];
  assign req_qpn_next = req_current.op == REQ_CLEAN_EVICT && req_owner.kind == ENTRY_MISS
                        ? {req_owner.victim_tag, req_owner.qpn[8:0]} : req_owner.qpn;

  always_ff @(posedge clk) begin
    if (commit && push_req_a) begin
      req_item[req_tail] <= req_a;
    end
    if (commit && push_req_b) begin
      req_item[req_advance(req_tail, 2'(push_req_a))] <= req_b;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      req_head <= '0;
      req_tail <= '0;
      req_count <= '0;
      req_valid <= 1'b0;
      req_op <= 2'd0;
      req_qpn <= 24'd0;
      req_entry <= 5'd0;
    end else begin
      req_tail <= req_advance(req_tail, req_pushes);
      if (req_load) begin
        req_head <= (req_head == REQ_BITS'(REQ_DEPTH - 1)) ? '0 : req_head + 1'b1;
      end
      req_count <= req_count + (REQ_BITS+1)'(req_pushes) - (REQ_BITS+1)'(req_load);
      if (req_load) begin
        req_valid <= 1'b1;
        req_op <= req_current.op;
        req_qpn <= req_qpn_next;
        req_entry <= req_current.entry;
      end else if (req_ready) begin
        req_valid <= 1'b0;
      end
    end
  end

  // WRITEBACKS
  entry_t     wb_owner;
  logic       wb_slot_pending;
  logic [7:0] wb_slot_sid;
  logic       wb_ready;

  assign wb_owner = entry[send_head.entry];
  assign wb_slot_pending = snoop_slot[send_head.entry[2:0]].srsp_pending;
  assign wb_slot_sid = snoop_slot[send_head.entry[2:0]].sid;

  always_comb begin
    if (send_slot) begin
      wb_ready = !wb_slot_pending;
    end else if (send_head.snoop) begin
      wb_ready = !wb_owner.srsp_pending;
    end else begin
      wb_ready = !wb_owner.evict_request;
    end
  end

  always_ff @(posedge clk) begin
    if (commit && push_wb) begin
      wb_item[wb_tail] <= wb_new;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_head <= '0;
      wb_tail <= '0;
      wb_count <= '0;
      send_busy <= 1'b0;
      send_wait <= 4'd0;
    end else begin
      if (commit && push_wb) begin
        wb_tail <= (wb_tail == WB_BITS'(WB_DEPTH - 1)) ? '0 : wb_tail + 1'b1;
      end
      if (send_finished) begin
        wb_head <= (wb_head == WB_BITS'(WB_DEPTH - 1)) ? '0 : wb_head + 1'b1;
      end
      wb_count <= wb_count + (WB_BITS+1)'(commit && push_wb) - (WB_BITS+1)'(send_finished);
      if (send_taken) begin
        send_busy <= 1'b1;
      end else if (send_done || send_dropped) begin
        send_busy <= 1'b0;
      end
      if (send_dropped) begin
        send_wait <= 4'(SEND_BACKOFF);
      end else if (send_wait != 4'd0) begin
        send_wait <= send_wait - 4'd1;
      end
    end
  end

  // EVICT DATA AT THE AGENT
  // The hub pulses wb_done once for each evict line of this slice that agt_wb accepts,
  // in the order the lines were granted.
  logic taken_push;

  assign taken_push = send_finished && !send_head.snoop;
  assign taken_pop = wb_done;

  always_ff @(posedge clk) begin
    if (taken_push) begin
      taken_item[taken_tail] <= send_head.entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      taken_head <= '0;
      taken_tail <= '0;
    end else begin
      if (taken_push) begin
        taken_tail <= taken_tail + 1'b1;
      end
      if (taken_pop) begin
        taken_head <= taken_head + 1'b1;
      end
    end
  end

  always_comb begin
    send_op = '0;
    send_op.valid = wb_count != '0 && !send_busy && send_wait == 4'd0 && wb_ready && wb_open;
    send_op.kind = KIND_SEND;
    send_op.qpn = wb_owner.qpn;
    send_op.op = {2'b00, send_head.snoop};
    send_op.sid = send_slot ? wb_slot_sid : wb_owner.sid;
    send_op.entry = send_head.entry;
  end

  // SNOOP RESPONSES
  logic srsp_load;

  assign srsp_load = (!srsp_valid || srsp_ready) && srsp_count != 2'd0;

  always_ff @(posedge clk) begin
    if (commit && push_srsp) begin
      srsp_item[srsp_tail] <= srsp_new;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      srsp_head <= 1'b0;
      srsp_tail <= 1'b0;
      srsp_count <= 2'd0;
      srsp_valid <= 1'b0;
      srsp_sid <= 8'd0;
      srsp_op <= 1'b0;
      srsp_entry <= 5'd0;
      srsp_with_entry <= 1'b0;
    end else begin
      if (commit && push_srsp) begin
        srsp_tail <= ~srsp_tail;
      end
      if (srsp_load) begin
        srsp_head <= ~srsp_head;
      end
      srsp_count <= srsp_count + 2'(commit && push_srsp) - 2'(srsp_load);
      if (srsp_load) begin
        srsp_valid <= 1'b1;
        srsp_sid <= srsp_item[srsp_head].sid;
        srsp_op <= srsp_item[srsp_head].with_data;
        srsp_entry <= srsp_item[srsp_head].entry;
        srsp_with_entry <= srsp_item[srsp_head].with_data;
      end else if (srsp_ready) begin
        srsp_valid <= 1'b0;
      end
    end
  end

endmodule
