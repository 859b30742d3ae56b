package qpc_ref;

  typedef logic [511:0] line_t;
  typedef logic [255:0] dev_t;   // words 0 to 7, device-owned
  typedef logic [255:0] drv_t;   // words 8 to 15, driver-owned

  // FIELD OPERATIONS
  localparam logic [2:0] OP_READ       = 3'd0;
  localparam logic [2:0] OP_SSN_ADD    = 3'd1;
  localparam logic [2:0] OP_RSN_ADD    = 3'd2;
  localparam logic [2:0] OP_MSN_ADD    = 3'd3;
  localparam logic [2:0] OP_CREDIT_ADD = 3'd4;
  localparam logic [2:0] OP_CREDIT_SUB = 3'd5;

  // AGENT REQUESTS AND SNOOP RESPONSES
  localparam logic [1:0] REQ_READ_OWN    = 2'd0;
  localparam logic [1:0] REQ_DIRTY_EVICT = 2'd1;
  localparam logic [1:0] REQ_CLEAN_EVICT = 2'd2;

  // CSR MAP
  localparam logic [11:0] CSR_ID      = 12'h000;
  localparam logic [11:0] CSR_CTRL    = 12'h004;
  localparam logic [11:0] CSR_BASE_LO = 12'h008;
  localparam logic [11:0] CSR_BASE_HI = 12'h00C;
  localparam logic [11:0] CSR_STATUS  = 12'h010;
  localparam logic [11:0] CSR_ERRINJ  = 12'h014;
  localparam logic [11:0] CSR_ERRLOG  = 12'h018;
  localparam logic [11:0] CSR_ERRQPN  = 12'h01C;
  localparam logic [11:0] CSR_LKP     = 12'h100;
  localparam logic [11:0] CSR_HIT     = 12'h104;
  localparam logic [11:0] CSR_MISS    = 12'h108;
  localparam logic [11:0] CSR_SNP     = 12'h10C;
  localparam logic [31:0] ID_VALUE    = 32'h5150_0100;

  // A fill delivered this many cycles before a lookup is accepted has been merged by then
  localparam int LAG = 64;
  localparam int HISTORY_KEEP = 512;

  // BENCH STATE
  longint cycle = 0;
  real    eps_ns = 0.05;
  int     errors = 0;
  int     max_errors = 20;
  logic [51:0] ctx_base = '0;
  bit     trace = 0;
  bit     accept_order = 1;   // lookups and updates on a QP in acceptance order

  function automatic void fail(string msg);
    errors++;
    if (errors <= max_errors)
      $display("BENCH FAIL cycle %0d: %s", cycle, msg);
  endfunction

  function automatic void info(string msg);
    $display("cycle %0d: %s", cycle, msg);
  endfunction

  // RANDOM NUMBERS
  // Own generator, so that every simulator draws the same sequence for a seed.
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed(int unsigned value);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(value) * 64'hD1B5_4A32_D192_ED03);
    if (rng_state == 0)
      rng_state = 1;
  endfunction

  function automatic int unsigned rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[47:16];
  endfunction

  function automatic int below(int n);
    if (n <= 1)
      return 0;
    return int'(rand32() % n);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // LINE CONTENTS
  function automatic logic [31:0] mix32(logic [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic dev_t initial_dev(int qpn);
    dev_t d;
    for (int w = 0; w < 8; w++)
      d[32*w +: 32] = mix32(32'(qpn) * 32'd16 + 32'(w) + 32'h0001_2345);
    // some contexts start close to the wrap and saturation points
    case (qpn % 5)
      1: d[23:0] = 24'hFF_FFFD;
      2: d[111:96] = 16'hFFF0;
      3: d[111:96] = 16'h0003;
      default: ;
    endcase
    return d;
  endfunction

  // Word 8 carries the driver version, the rest is a function of QP and version.
  function automatic drv_t driver_words(int qpn, int version);
    drv_t d;
    d[31:0] = 32'(version);
    for (int w = 1; w < 8; w++)
      d[32*w +: 32] = mix32(32'(qpn) * 32'd977 + 32'(version) * 32'd131 + 32'(w) + 32'h5A5A_0000);
    return d;
  endfunction

  function automatic dev_t apply_op(dev_t state_in, logic [2:0] op, logic [23:0] arg);
    dev_t state_out;
    logic [16:0] sum;
    state_out = state_in;
    case (op)
      OP_SSN_ADD: state_out[23:0] = state_in[23:0] + arg;
      OP_RSN_ADD: state_out[55:32] = state_in[55:32] + arg;
      OP_MSN_ADD: state_out[87:64] = state_in[87:64] + arg;
      OP_CREDIT_ADD: begin
        sum = {1'b0, state_in[111:96]} + {1'b0, arg[15:0]};
        state_out[111:96] = sum[16] ? 16'hFFFF : sum[15:0];
      end
      OP_CREDIT_SUB: state_out[111:96] = (state_in[111:96] > arg[15:0]) ? state_in[111:96] - arg[15:0] : 16'h0000;
      default: ;
    endcase
    return state_out;
  endfunction

  // ADDRESSING
  function automatic int slice_of(int qpn);
    return qpn & 7;
  endfunction

  function automatic int qp(int slice, int set, int tag_value);
    return (tag_value << 9) | (set << 3) | slice;
  endfunction

  function automatic logic [45:0] line_addr(int qpn);
    return {ctx_base[51:30], 24'(qpn)};
  endfunction

  function automatic bit in_table(logic [45:0] addr);
    return addr[45:24] == ctx_base[51:30];
  endfunction

  // STIMULUS QUEUES
  typedef struct {
    int          qpn;
    logic [2:0]  op;
    logic [23:0] arg;
    int          expect_status;   // -1 when not checked
    int          expect_missed;   // bit 0 alone, -1 when not checked
    int          max_latency;     // 0 when not checked
    longint      at;              // not offered before this cycle
  } lookup_req_t;

  typedef struct {
    int     qpn;
    line_t  data;
    longint at;
  } update_req_t;

  typedef struct {
    logic [45:0] addr;
    int          expect_op;       // -1 when either answer is legal
    longint      at;
  } snoop_req_t;

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          w_offset;        // CSR cycles from AW to W, negative when W leads
    int          resp_wait;       // CSR cycles that bready or rready stays low
  } axi_cmd_t;

  typedef struct {
    logic [31:0] data;
    bit          aborted;
    longint      done_at;         // core cycle of the response handshake
  } axi_res_t;

  axi_cmd_t    axi_queue[$];
  axi_res_t    axi_results[$];
  lookup_req_t lookup_queue[$];
  update_req_t update_queue[$];
  snoop_req_t  snoop_queue[$];
  int          driver_queue[$];

  // AGENT AND PORT KNOBS
  int  fill_delay_min = 20;
  int  fill_delay_max = 20;
  int  fill_error_pct = 0;
  bit  fill_shuffle = 0;
  int  req_ready_pct = 100;
  int  srsp_ready_pct = 100;
  int  wb_ready_pct = 100;
  bit  wb_hold = 0;
  int  srsp_limit = 0;            // longest wait for a snoop response, 0 when unchecked
  int  chase_fill_qpn = -1;       // snoop the line in the cycle after its fill
  int  lead_snoop_qpn = -1;       // snoop the line, then offer its fill in the next cycle
  int  hold_fill_qpn = -1;        // keep the fill of this line back
  bit  hold_fills = 0;            // keep every fill back
  bit  fills_wait_snoops = 0;     // no fill while any snoop is unanswered

  // OFFERS ON THE PORTS
  bit  lookup_offer = 0;
  bit  update_offer = 0;
  bit  snoop_offer = 0;
  bit  fill_offer = 0;
  int  fills_waiting = 0;

  // MEASUREMENTS
  bit     measuring = 0;
  longint lookup_offered = 0;
  longint lookup_taken = 0;
  longint snoop_offered = 0;
  longint snoop_taken = 0;
  int     worst_hit_latency = 0;
  int     best_hit_latency = 1_000_000;
  int     hit_responses = 0;
  int     hit_error_responses = 0;  // error answers to lookups counted as hits
  int     responses = 0;
  line_t  last_response[int];
  longint answered_at[int];       // cycle of the last response on each QP
  int     answered_latency[int];  // its latency from the accept
  int     error_qpns[$];

  // EVENT COUNTS PER SLICE
  int unsigned lookup_count[8];
  int unsigned hit_count[8];
  int unsigned miss_count[8];
  int unsigned snoop_count[8];

  // PER-QP RECORDS
  typedef struct {
    longint      seq;
    logic [2:0]  op;
    logic [23:0] arg;
    logic [7:0]  tag;
    longint      accepted;
    int          expect_status;
    int          expect_missed;
    int          max_latency;
  } lookup_t;

  typedef struct {
    dev_t   data;
    longint deadline;   // sequence number of the first lookup that must see it
    longint accepted;
    bit     drop_ok;
  } update_t;

  typedef struct {
    longint at;
    int     version;
    longint evicted;    // -1 while the device holds the line from this fill
    longint snooped;    // -1 until a snoop takes the data; the copy may stay for the refetch
  } fill_rec_t;

  // Every commit takes the next stamp. A history entry keeps the stamp that
  // replaced it, so a floor is the stamp current when it was taken.
  longint commit_clock = 0;

  typedef struct {
    dev_t   words;
    longint replaced;   // stamp of the commit that replaced it
  } hist_t;

  localparam longint STILL_CURRENT = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int     MAX_VIEWS = 32;

  // One order of the updates and lookups on a QP that the responses so far allow.
  class qp_view;
    dev_t    state;
    hist_t   history[$];
    update_t floating[$];

    function new(dev_t words);
      hist_t h;
      state = words;
      h.words = words;
      h.replaced = STILL_CURRENT;
      history.push_back(h);
    endfunction

    function qp_view copy();
      qp_view other;
      other = new(state);
      other.history = history;
      other.floating = floating;
      return other;
    endfunction

    function void commit(dev_t words);
      hist_t h;
      commit_clock++;
      history[history.size() - 1].replaced = commit_clock;
      state = words;
      h.words = words;
      h.replaced = STILL_CURRENT;
      history.push_back(h);
      if (history.size() > HISTORY_KEEP)
        void'(history.pop_front());
    endfunction

    // Lookup seq saw base after the first found floating updates were applied.
    function void advance(int found, dev_t base, longint seq, logic [2:0] op, logic [23:0] arg);
      for (int j = 0; j < found; j++)
        commit(floating.pop_front().data);
      for (int j = floating.size() - 1; j >= 0; j--)
        if (floating[j].drop_ok && floating[j].deadline <= seq)
          floating.delete(j);
      commit(apply_op(base, op, arg));
    endfunction

    function bit same_future(qp_view other);
      if (state != other.state || floating.size() != other.floating.size())
        return 0;
      foreach (floating[j])
        if (floating[j].data != other.floating[j].data || floating[j].deadline != other.floating[j].deadline ||
            floating[j].drop_ok != other.floating[j].drop_ok)
          return 0;
      return 1;
    endfunction

    // Both histories stay allowed, in the order in which they were replaced.
    function void absorb(qp_view other);
      hist_t joined[$];
      int    i;
      int    k;
      i = 0;
      k = 0;
      while (i < history.size() || k < other.history.size()) begin
        if (k >= other.history.size() || (i < history.size() && history[i].replaced <= other.history[k].replaced)) begin
          if (k < other.history.size() && history[i].replaced == other.history[k].replaced &&
              history[i].words == other.history[k].words)
            k++;
          joined.push_back(history[i++]);
        end else begin
          joined.push_back(other.history[k++]);
        end
      end
      while (joined.size() > HISTORY_KEEP)
        void'(joined.pop_front());
      history = joined;
    endfunction
  endclass

  class qp_entry;
    int qpn;

    // host memory
    dev_t dev_mem;
    int   version;

    // host view of the device
    bit     held;
    int     held_version;
    bit     read_own_open;
    int     wb_due;
    int     snoops_open;
    bit     snooped_data;
    bit     dirty_evicted;
    bit     parity_loss;
    bit     error_next;
    bit     fill_offered;
    int     driver_waiting;
    bit     driver_snooped;
    longint ok_fill_at;
    longint error_fill_at;
    fill_rec_t fills[$];

    // logical device state
    qp_view    views[$];
    lookup_t   inflight[$];
    longint    next_seq;
    int        last_version;

    function new(int number);
      qpn = number;
      dev_mem = initial_dev(number);
      version = 0;
      device_reset();
    endfunction

    function void device_reset();
      qp_view start;
      held = 0;
      held_version = version;
      read_own_open = 0;
      wb_due = 0;
      snoops_open = 0;
      snooped_data = 0;
      dirty_evicted = 0;
      parity_loss = 0;
      error_next = 0;
      fill_offered = 0;
      driver_waiting = 0;
      driver_snooped = 0;
      ok_fill_at = -1_000_000;
      error_fill_at = -1_000_000;
      fills.delete();
      start = new(dev_mem);
      views.delete();
      views.push_back(start);
      inflight.delete();
      next_seq = 0;
      last_version = 0;
    endfunction

    function longint floor_now();
      return commit_clock;
    endfunction

    function void commit(dev_t words);
      foreach (views[v])
        views[v].commit(words);
      merge_views();
    endfunction

    function void drop_pending_updates();
      foreach (views[v])
        foreach (views[v].floating[j])
          views[v].floating[j].drop_ok = 1;
      merge_views();
    endfunction

    function void merge_views();
      for (int a = 0; a < views.size(); a++)
        for (int b = views.size() - 1; b > a; b--)
          if (views[a].same_future(views[b])) begin
            views[a].absorb(views[b]);
            views.delete(b);
          end
    endfunction

    function line_t line();
      return {driver_words(qpn, version), dev_mem};
    endfunction

    // Device words that a writeback may carry: any committed state since the
    // floor, or any state that the updates and lookups still in flight can make.
    function bit may_hold(longint floor_seq, dev_t got);
      foreach (views[v])
        if (view_may_hold(views[v], floor_seq, got))
          return 1;
      return 0;
    endfunction

    function bit view_may_hold(qp_view view, longint floor_seq, dev_t got);
      dev_t candidate;
      foreach (view.history[i])
        if (view.history[i].replaced > floor_seq && view.history[i].words == got)
          return 1;
      candidate = view.state;
      if (candidate == got)
        return 1;
      foreach (inflight[k]) begin
        candidate = apply_op(candidate, inflight[k].op, inflight[k].arg);
        if (candidate == got)
          return 1;
      end
      foreach (view.floating[j])
        for (int p = 0; p <= inflight.size(); p++) begin
          candidate = view.floating[j].data;
          if (candidate == got)
            return 1;
          for (int k = p; k < inflight.size(); k++) begin
            candidate = apply_op(candidate, inflight[k].op, inflight[k].arg);
            if (candidate == got)
              return 1;
          end
        end
      return 0;
    endfunction
  endclass

  qp_entry entries[int];

  function automatic qp_entry entry(int qpn);
    if (!entries.exists(qpn))
      entries[qpn] = new(qpn);
    return entries[qpn];
  endfunction

  // TAGS, IDS AND SNOOPS
  localparam int OVERDUE = 4000;

  bit     tag_busy[256];
  int     tag_qpn[256];
  longint tag_at[256];
  bit     tag_late[256];

  typedef struct {
    int     qpn;
    longint floor_seq;
    int     version;
    logic [7:0] id;
    longint at;
    bit     late;
  } wb_rec_t;

  bit      id_open[256];
  int      id_qpn[256];
  wb_rec_t evict_fifo[8][$];

  bit      sid_busy[256];
  int      sid_qpn[256];
  bit      sid_held[256];
  longint  sid_floor[256];
  longint  sid_sent[256];
  int      sid_expect[256];
  bit      sid_wb_due[256];
  wb_rec_t sid_wb[256];

  // RESETS
  function automatic void core_reset();
    foreach (entries[qpn])
      entries[qpn].device_reset();
    for (int i = 0; i < 256; i++) begin
      tag_busy[i] = 0;
      id_open[i] = 0;
      sid_busy[i] = 0;
      sid_wb_due[i] = 0;
    end
    for (int s = 0; s < 8; s++) begin
      evict_fifo[s].delete();
      lookup_count[s] = 0;
      hit_count[s] = 0;
      miss_count[s] = 0;
      snoop_count[s] = 0;
    end
    lookup_queue.delete();
    update_queue.delete();
    snoop_queue.delete();
    driver_queue.delete();
    ctx_base = '0;
    error_qpns.delete();
  endfunction

  // SCHEDULER SIDE
  function automatic void lookup_accepted(lookup_req_t req, logic [7:0] tag);
    qp_entry ctx;
    lookup_t lkp;
    ctx = entry(req.qpn);
    if (trace)
      info($sformatf("lookup QP %06h op %0d arg %06h tag %02h", req.qpn, req.op, req.arg, tag));
    if (tag_busy[tag])
      fail($sformatf("bench reused tag %0d", tag));
    tag_busy[tag] = 1;
    tag_qpn[tag] = req.qpn;
    tag_at[tag] = cycle;
    tag_late[tag] = 0;
    lkp.seq = ctx.next_seq++;
    lkp.op = req.op;
    lkp.arg = req.arg;
    lkp.tag = tag;
    lkp.accepted = cycle;
    lkp.expect_status = req.expect_status;
    lkp.expect_missed = req.expect_missed;
    lkp.max_latency = req.max_latency;
    ctx.inflight.push_back(lkp);
    lookup_count[slice_of(req.qpn)]++;
  endfunction

  // An update is ordered before every lookup on its QP accepted in the same
  // cycle or later, so call this before lookup_accepted for the same cycle.
  function automatic void update_accepted(int qpn, dev_t data);
    qp_entry ctx;
    update_t upd;
    if (trace)
      info($sformatf("update QP %06h", qpn));
    ctx = entry(qpn);
    upd.data = data;
    upd.deadline = ctx.next_seq;
    upd.accepted = cycle;
    upd.drop_ok = 0;
    foreach (ctx.views[v])
      ctx.views[v].floating.push_back(upd);
  endfunction

  function automatic void check_driver_words(qp_entry ctx, lookup_t lkp, drv_t got);
    int  v;
    int  base;
    bit  ok;
    v = int'(got[31:0]);
    if (got != driver_words(ctx.qpn, v)) begin
      fail($sformatf("QP %06h tag %02h: driver-owned words match no version written by the driver", ctx.qpn, lkp.tag));
      return;
    end
    ok = 0;
    base = -1;
    foreach (ctx.fills[i]) begin
      if (ctx.fills[i].at <= lkp.accepted - LAG) begin
        if (ctx.fills[i].evicted < 0 || ctx.fills[i].evicted > lkp.accepted - LAG)
          base = ctx.fills[i].version;
        else
          base = -1;
      end else if (ctx.fills[i].version == v) begin
        ok = 1;
      end
    end
    if (base == v)
      ok = 1;
    if (!ok)
      fail($sformatf("QP %06h tag %02h: driver-owned words of version %0d, expected %0s", ctx.qpn, lkp.tag, v,
                     base >= 0 ? $sformatf("version %0d or a later fill", base) : "those of a fill delivered for this lookup"));
    else if (v < ctx.last_version)
      fail($sformatf("QP %06h tag %02h: driver-owned words of version %0d after version %0d was returned", ctx.qpn, lkp.tag, v, ctx.last_version));
    if (v > ctx.last_version)
      ctx.last_version = v;
  endfunction

  function automatic void response(logic [7:0] tag, logic [1:0] status, line_t data);
    qp_entry ctx;
    lookup_t lkp;
    int      found;
    int      first;
    int      due;
    int      last;
    int      idx;
    int      latency;
    int      slice;
    dev_t    base;
    dev_t    got;
    qp_view  view;
    qp_view  kept[$];
    int      fits[$];
    int      fit_found[$];

    if (trace)
      info($sformatf("response tag %02h status %0d", tag, status));
    if (!tag_busy[tag]) begin
      fail($sformatf("response with tag %02h, which has no lookup outstanding", tag));
      return;
    end
    tag_busy[tag] = 0;
    responses++;
    ctx = entry(tag_qpn[tag]);
    slice = slice_of(ctx.qpn);
    last_response[ctx.qpn] = data;

    idx = -1;
    foreach (ctx.inflight[i])
      if (idx < 0 && ctx.inflight[i].tag == tag)
        idx = i;
    if (idx < 0) begin
      fail($sformatf("QP %06h: response to tag %02h, which the model has no lookup for", ctx.qpn, tag));
      return;
    end
    if (idx != 0)
      fail($sformatf("QP %06h: response to tag %02h overtakes an earlier lookup on the same QP", ctx.qpn, tag));
    lkp = ctx.inflight[idx];
    ctx.inflight.delete(idx);

    latency = int'(cycle - lkp.accepted);
    answered_at[ctx.qpn] = cycle;
    answered_latency[ctx.qpn] = latency;
    if (status[0])
      miss_count[slice]++;
    else
      hit_count[slice]++;
    if (lkp.expect_status >= 0 && status != lkp.expect_status[1:0])
      fail($sformatf("QP %06h tag %02h: status %0d, expected %0d", ctx.qpn, tag, status, lkp.expect_status));
    if (lkp.expect_missed >= 0 && status[0] != lkp.expect_missed[0])
      fail($sformatf("QP %06h tag %02h: status %0d, but the lookup %0s at its first tag compare. Bit 0 must show whether the lookup missed there, where it counts as a hit or a miss once (Interface of the QP context cache, Scheduler ports and CSR port)",
                     ctx.qpn, tag, status, lkp.expect_missed ? "missed" : "hit"));
    if (status[1] && !(lkp.expect_missed >= 0 ? lkp.expect_missed[0] : status[0]))
      hit_error_responses++;
    if (lkp.max_latency > 0 && latency > lkp.max_latency)
      fail($sformatf("QP %06h tag %02h: response after %0d cycles, limit %0d", ctx.qpn, tag, latency, lkp.max_latency));
    if (status[0] && !ctx.parity_loss)
      foreach (ctx.fills[i])
        if (ctx.fills[i].at <= lkp.accepted - LAG && ctx.fills[i].evicted < 0 && ctx.fills[i].snooped < 0)
          fail($sformatf("QP %06h tag %02h: miss reported for a line owned since cycle %0d", ctx.qpn, tag, ctx.fills[i].at));
    if (status == 2'b00) begin
      hit_responses++;
      if (latency > worst_hit_latency)
        worst_hit_latency = latency;
      if (latency < best_hit_latency)
        best_hit_latency = latency;
    end

    // error responses
    // Bit 0 still shows the lookup's first tag compare, so a lookup that hit there and
    // then waited on a fill that failed is answered with status 2. The counters check it.
    if (status[1]) begin
      if (data != '0)
        fail($sformatf("QP %06h tag %02h: error response with nonzero data", ctx.qpn, tag));
      if (!(ctx.error_fill_at >= lkp.accepted - LAG && ctx.error_fill_at > ctx.ok_fill_at))
        fail($sformatf("QP %06h tag %02h: error response, but no fill with error status was delivered for it", ctx.qpn, tag));
      return;
    end

    // device-owned words
    // Every update accepted before the lookup, or in its cycle, is applied
    // unless an error fill dropped it, and none accepted later. With the order
    // left open, a response equal to the state and to an update still in
    // flight cannot tell whether the update came first, so every order that
    // fits stays open until a later response rules it out.
    got = data[255:0];
    foreach (ctx.views[v]) begin
      view = ctx.views[v];
      first = 0;
      due = 0;
      foreach (view.floating[j]) begin
        if (view.floating[j].deadline <= lkp.seq && !view.floating[j].drop_ok)
          first = j + 1;
        if (view.floating[j].deadline <= lkp.seq)
          due = j + 1;
      end
      last = accept_order ? due : view.floating.size();
      for (int j = first; j <= last; j++) begin
        base = j == 0 ? view.state : view.floating[j-1].data;
        if (base == got) begin
          fits.push_back(v);
          fit_found.push_back(j);
        end
      end
    end

    if (fits.size() == 0) begin
      view = ctx.views[0];
      first = 0;
      foreach (view.floating[j])
        if (view.floating[j].deadline <= lkp.seq && !view.floating[j].drop_ok)
          first = j + 1;
      base = first == 0 ? view.state : view.floating[first-1].data;
      fail($sformatf("QP %06h tag %02h op %0d: device-owned words differ from the model\n  got      %064h\n  expected %064h",
                     ctx.qpn, tag, lkp.op, got, base));
      found = view.floating.size();
      for (int j = 0; j < view.floating.size(); j++)
        if (view.floating[j].deadline > lkp.seq) begin
          found = j;
          break;
        end
      view.advance(found, got, lkp.seq, lkp.op, lkp.arg);
      ctx.views.delete();
      ctx.views.push_back(view);
    end else if (fits.size() == 1) begin
      view = ctx.views[fits[0]];
      view.advance(fit_found[0], got, lkp.seq, lkp.op, lkp.arg);
      ctx.views.delete();
      ctx.views.push_back(view);
    end else begin
      foreach (fits[i]) begin
        view = ctx.views[fits[i]].copy();
        view.advance(fit_found[i], got, lkp.seq, lkp.op, lkp.arg);
        kept.push_back(view);
      end
      ctx.views = kept;
      ctx.merge_views();
      if (ctx.views.size() > MAX_VIEWS)
        fail($sformatf("QP %06h: the model holds %0d orders open", ctx.qpn, ctx.views.size()));
    end

    check_driver_words(ctx, lkp, data[511:256]);
  endfunction

  // AGENT SIDE
  // Returns the QP of a read own, or -1.
  function automatic int agent_request(logic [1:0] op, logic [45:0] addr, logic [7:0] id);
    qp_entry ctx;
    wb_rec_t wb;
    int      qpn;
    int      slice;

    if (trace)
      info($sformatf("request op %0d addr %012h id %02h", op, addr, id));
    if (!in_table(addr)) begin
      fail($sformatf("request op %0d to address %012h outside the context table", op, addr));
      return -1;
    end
    qpn = int'(addr[23:0]);
    slice = slice_of(qpn);
    ctx = entry(qpn);
    if (id[7:5] != 3'(slice))
      fail($sformatf("request for QP %06h carries id %02h of slice %0d", qpn, id, id[7:5]));

    case (op)
      REQ_READ_OWN: begin
        if (ctx.read_own_open)
          fail($sformatf("second read own for QP %06h while one is open", qpn));
        if (ctx.held && ctx.parity_loss) begin
          // tag parity error: the device dropped its copy and its updates
          ctx.held = 0;
          ctx.parity_loss = 0;
          ctx.commit(ctx.dev_mem);
          ctx.drop_pending_updates();
          foreach (ctx.fills[i])
            if (ctx.fills[i].evicted < 0)
              ctx.fills[i].evicted = cycle;
        end else if (ctx.held && ctx.snoops_open == 0) begin
          fail($sformatf("read own for QP %06h, which the device already owns", qpn));
        end
        if (id_open[id])
          fail($sformatf("read own for QP %06h reuses id %02h, still open for QP %06h", qpn, id, id_qpn[id]));
        id_open[id] = 1;
        id_qpn[id] = qpn;
        ctx.read_own_open = 1;
        return qpn;
      end

      REQ_DIRTY_EVICT: begin
        if (id_open[id])
          fail($sformatf("dirty evict for QP %06h reuses id %02h, still open for QP %06h", qpn, id, id_qpn[id]));
        id_open[id] = 1;
        id_qpn[id] = qpn;
        wb.qpn = qpn;
        wb.id = id;
        wb.version = ctx.held_version;
        wb.floor_seq = ctx.floor_now();
        wb.at = cycle;
        wb.late = 0;
        if (ctx.held) begin
          ctx.held = 0;
          ctx.dirty_evicted = 1;
          foreach (ctx.fills[i])
            if (ctx.fills[i].evicted < 0)
              ctx.fills[i].evicted = cycle;
        end else begin
          fail($sformatf("dirty evict for QP %06h, which the device does not own%0s", qpn,
                         ctx.snooped_data ? " (a snoop response for the line overtook it)" : ""));
          wb.floor_seq = 0;
          foreach (ctx.fills[i])
            if (ctx.fills[i].evicted < 0)
              ctx.fills[i].evicted = cycle;
        end
        ctx.wb_due++;
        evict_fifo[slice].push_back(wb);
      end

      REQ_CLEAN_EVICT: begin
        if (ctx.held) begin
          if (!ctx.may_hold(ctx.floor_now(), ctx.dev_mem))
            fail($sformatf("clean evict for QP %06h, whose device-owned words were changed", qpn));
          ctx.held = 0;
          foreach (ctx.fills[i])
            if (ctx.fills[i].evicted < 0)
              ctx.fills[i].evicted = cycle;
        end else begin
          fail($sformatf("clean evict for QP %06h, which the device does not own%0s", qpn,
                         ctx.snooped_data ? " (a snoop response for the line overtook it)" : ""));
          foreach (ctx.fills[i])
            if (ctx.fills[i].evicted < 0)
              ctx.fills[i].evicted = cycle;
        end
      end

      default: fail($sformatf("request with reserved op %0d for QP %06h", op, qpn));
    endcase
    return -1;
  endfunction

  // A fill waits for every writeback and snoop still open on its line.
  function automatic bit fill_allowed(int qpn);
    qp_entry ctx;
    ctx = entry(qpn);
    return ctx.wb_due == 0 && ctx.snoops_open == 0 && ctx.driver_waiting == 0 && qpn != hold_fill_qpn && !hold_fills
           && !(fills_wait_snoops && snoop_unanswered());
  endfunction

  function automatic bit snoop_unanswered();
    for (int sid = 0; sid < 256; sid++)
      if (sid_busy[sid])
        return 1;
    return 0;
  endfunction

  function automatic void fill_delivered(int qpn, logic [7:0] id, bit status);
    qp_entry   ctx;
    fill_rec_t rec;
    if (trace)
      info($sformatf("fill QP %06h id %02h status %0d", qpn, id, status));
    ctx = entry(qpn);
    ctx.fill_offered = 0;
    ctx.read_own_open = 0;
    id_open[id] = 0;
    if (status) begin
      ctx.error_fill_at = cycle;
      error_qpns.push_back(qpn);
      ctx.drop_pending_updates();
    end else begin
      ctx.held = 1;
      ctx.held_version = ctx.version;
      ctx.ok_fill_at = cycle;
      ctx.snooped_data = 0;
      ctx.dirty_evicted = 0;
      rec.at = cycle;
      rec.version = ctx.version;
      rec.evicted = -1;
      rec.snooped = -1;
      ctx.fills.push_back(rec);
      if (ctx.fills.size() > 8)
        void'(ctx.fills.pop_front());
    end
  endfunction

  function automatic void snoop_sent(logic [45:0] addr, logic [7:0] sid, int expect_op);
    qp_entry ctx;
    if (trace)
      info($sformatf("snoop addr %012h sid %02h", addr, sid));
    if (sid_busy[sid])
      fail($sformatf("bench reused snoop id %02h", sid));
    sid_busy[sid] = 1;
    sid_sent[sid] = cycle;
    sid_expect[sid] = expect_op;
    if (!in_table(addr)) begin
      sid_qpn[sid] = -1;
      return;
    end
    ctx = entry(int'(addr[23:0]));
    sid_qpn[sid] = ctx.qpn;
    sid_held[sid] = ctx.held;
    sid_floor[sid] = ctx.floor_now();
    ctx.snoops_open++;
    snoop_count[slice_of(ctx.qpn)]++;
  endfunction

  function automatic void snoop_response(logic [7:0] sid, bit op);
    qp_entry ctx;
    wb_rec_t wb;
    if (trace)
      info($sformatf("snoop response sid %02h op %0d", sid, op));
    if (!sid_busy[sid]) begin
      fail($sformatf("snoop response with id %02h, which has no snoop open", sid));
      return;
    end
    sid_busy[sid] = 0;
    if (sid_expect[sid] >= 0 && op != sid_expect[sid][0])
      fail($sformatf("snoop %02h answered with op %0d, expected %0d", sid, op, sid_expect[sid]));
    if (sid_qpn[sid] < 0) begin
      if (op)
        fail($sformatf("snoop %02h outside the table answered with data", sid));
      return;
    end
    ctx = entry(sid_qpn[sid]);
    ctx.snoops_open--;
    wb.qpn = ctx.qpn;
    wb.id = sid;
    wb.version = ctx.held_version;
    wb.floor_seq = sid_floor[sid];

    if (sid_held[sid] && ctx.held) begin
      if (op) begin
        ctx.snooped_data = 1;
      end else if (ctx.parity_loss) begin
        ctx.parity_loss = 0;
        ctx.commit(ctx.dev_mem);
      end else begin
        fail($sformatf("snoop %02h to owned QP %06h answered without data before any evict of the line", sid, ctx.qpn));
      end
      ctx.held = 0;
      foreach (ctx.fills[i]) begin
        if (ctx.fills[i].evicted < 0 && !op)
          ctx.fills[i].evicted = cycle;
        if (ctx.fills[i].snooped < 0 && op)
          ctx.fills[i].snooped = cycle;
      end
    end else if (op && !ctx.dirty_evicted) begin
      fail($sformatf("snoop %02h to QP %06h answered with data, but the device does not own the line", sid, ctx.qpn));
    end else if (op) begin
      ctx.snooped_data = 1;
    end
    if (op) begin
      ctx.wb_due++;
      sid_wb_due[sid] = 1;
      sid_wb[sid] = wb;
    end
  endfunction

  function automatic void writeback(logic [7:0] id, bit snp, line_t data);
    qp_entry ctx;
    wb_rec_t wb;
    int      slice;
    if (trace)
      info($sformatf("writeback id %02h snp %0d", id, snp));
    if (snp) begin
      if (!sid_wb_due[id]) begin
        fail($sformatf("snoop writeback with id %02h, which has no snoop response with data", id));
        return;
      end
      sid_wb_due[id] = 0;
      wb = sid_wb[id];
    end else begin
      slice = id[7:5];
      if (evict_fifo[slice].size() == 0) begin
        fail($sformatf("evict writeback with id %02h, which has no dirty evict open", id));
        return;
      end
      wb = evict_fifo[slice].pop_front();
      if (wb.id != id)
        fail($sformatf("evict writeback with id %02h, expected id %02h (request order of slice %0d)", id, wb.id, slice));
      id_open[wb.id] = 0;
    end
    ctx = entry(wb.qpn);
    ctx.wb_due--;
    if (data[511:256] != driver_words(wb.qpn, wb.version))
      fail($sformatf("%0s writeback of QP %06h: driver-owned words are not those last fetched (version %0d, got %0d)",
                     snp ? "snoop" : "evict", wb.qpn, wb.version, data[287:256]));
    if (!ctx.may_hold(wb.floor_seq, data[255:0]))
      fail($sformatf("%0s writeback of QP %06h: device-owned words are no state the model allows\n  got    %064h\n  latest %064h",
                     snp ? "snoop" : "evict", wb.qpn, data[255:0], ctx.views[0].state));
    ctx.dev_mem = data[255:0];
  endfunction

  // DRIVER (HOST SOFTWARE)
  // The driver changes its words only while the host owns the line outright.
  function automatic bit driver_may_write(int qpn);
    qp_entry ctx;
    ctx = entry(qpn);
    return !ctx.held && ctx.snoops_open == 0 && ctx.wb_due == 0 && !ctx.fill_offered;
  endfunction

  function automatic void driver_write(int qpn);
    qp_entry ctx;
    ctx = entry(qpn);
    ctx.version++;
  endfunction

  // STIMULUS
  function automatic void lookup(int qpn, logic [2:0] op = OP_READ, logic [23:0] arg = '0, int expect_status = -1,
                                 longint at = 0, int max_latency = 0, int expect_missed = -1);
    lookup_req_t req;
    req.qpn = qpn;
    req.op = op;
    req.arg = arg;
    req.expect_status = expect_status;
    req.expect_missed = expect_missed;
    req.max_latency = max_latency;
    req.at = at;
    lookup_queue.push_back(req);
  endfunction

  // The scheduler's copy of the driver-owned words is stale on purpose.
  function automatic void update(int qpn, dev_t data, longint at = 0);
    update_req_t req;
    req.qpn = qpn;
    req.data = {driver_words(qpn, 0) ^ {8{rand32()}}, data};
    req.at = at;
    update_queue.push_back(req);
  endfunction

  function automatic void update_line(int qpn, line_t data, longint at = 0);
    update_req_t req;
    req.qpn = qpn;
    req.data = data;
    req.at = at;
    update_queue.push_back(req);
  endfunction

  function automatic dev_t random_dev();
    dev_t d;
    for (int w = 0; w < 8; w++)
      d[32*w +: 32] = rand32();
    return d;
  endfunction

  function automatic void snoop(int qpn, int expect_op = -1, longint at = 0);
    snoop_req_t req;
    req.addr = line_addr(qpn);
    req.expect_op = expect_op;
    req.at = at;
    snoop_queue.push_back(req);
  endfunction

  // A snoop to a line of another table answers at once without data.
  function automatic void snoop_outside(int qpn, longint at = 0);
    snoop_req_t req;
    req.addr = {~ctx_base[51:30], 24'(qpn)};
    req.expect_op = 0;
    req.at = at;
    snoop_queue.push_back(req);
  endfunction

  function automatic void driver_update(int qpn);
    qp_entry ctx;
    ctx = entry(qpn);
    ctx.driver_waiting++;
    driver_queue.push_back(qpn);
  endfunction

  // A driver write that rides on a snoop already queued for the line.
  function automatic void snoop_and_write(int qpn, int expect_op = -1);
    qp_entry ctx;
    snoop(qpn, expect_op);
    ctx = entry(qpn);
    ctx.driver_snooped = 1;
    ctx.driver_waiting++;
    driver_queue.push_back(qpn);
  endfunction

  function automatic void expect_parity_loss(int qpn, bit on);
    qp_entry ctx;
    ctx = entry(qpn);
    ctx.parity_loss = on;
  endfunction

  function automatic void fail_next_fill(int qpn);
    qp_entry ctx;
    ctx = entry(qpn);
    ctx.error_next = 1;
  endfunction

  // Responses and evict data that never come show up here well before a drain times out.
  function automatic void check_overdue();
    for (int t = 0; t < 256; t++)
      if (tag_busy[t] && !tag_late[t] && cycle - tag_at[t] > OVERDUE) begin
        fail($sformatf("lookup tag %02h on QP %06h unanswered after %0d cycles", t, tag_qpn[t], OVERDUE));
        tag_late[t] = 1;
      end
    for (int s = 0; s < 8; s++)
      if (evict_fifo[s].size() != 0 && !evict_fifo[s][0].late && cycle - evict_fifo[s][0].at > OVERDUE) begin
        fail($sformatf("data of dirty evict %02h (QP %06h) missing %0d cycles after its request",
                       evict_fifo[s][0].id, evict_fifo[s][0].qpn, OVERDUE));
        evict_fifo[s][0].late = 1;
      end
  endfunction

  // QUIESCENCE AND FINAL CHECKS
  // Background update traffic can be left out of the test for quiescence.
  function automatic bit idle(bit ignore_updates = 0);
    if (lookup_queue.size() != 0 || snoop_queue.size() != 0 || driver_queue.size() != 0)
      return 0;
    if (!ignore_updates && (update_queue.size() != 0 || update_offer))
      return 0;
    if (lookup_offer || snoop_offer || fill_offer || fills_waiting != 0)
      return 0;
    for (int i = 0; i < 256; i++)
      if (tag_busy[i] || id_open[i] || sid_busy[i] || sid_wb_due[i])
        return 0;
    for (int s = 0; s < 8; s++)
      if (evict_fifo[s].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic void report_open();
    int n;
    n = 0;
    for (int i = 0; i < 256 && n < 12; i++) begin
      if (tag_busy[i]) begin
        info($sformatf("open: lookup tag %02h on QP %06h", i, tag_qpn[i]));
        n++;
      end
      if (id_open[i]) begin
        info($sformatf("open: agent id %02h for QP %06h", i, id_qpn[i]));
        n++;
      end
      if (sid_busy[i]) begin
        info($sformatf("open: snoop %02h", i));
        n++;
      end
      if (sid_wb_due[i]) begin
        info($sformatf("open: data of snoop %02h", i));
        n++;
      end
    end
    info($sformatf("queued: %0d lookups, %0d updates, %0d snoops, %0d driver writes, %0d fills",
                   lookup_queue.size(), update_queue.size(), snoop_queue.size(), driver_queue.size(), fills_waiting));
  endfunction

  function automatic void final_checks();
    foreach (entries[qpn]) begin
      if (entries[qpn].inflight.size() != 0)
        fail($sformatf("QP %06h: %0d lookups without a response", qpn, entries[qpn].inflight.size()));
    end
  endfunction

endpackage
