module qpc_tb;
  import qpc_ref::*;

  // CLOCKS AND RESETS
  logic clk = 0;
  logic csr_clk = 0;
  logic rst_n = 0;
  logic csr_rst_n = 0;
  real  period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    eps_ns = period_ns / 20.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      csr_clk = ~csr_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  always @(posedge clk)
    cycle++;

  // DESIGN
  logic         scan_en = 0;
  logic         test_mode = 0;

  // The functional constraints leave setup from scan_en untimed, because it never
  // changes in functional operation.
  always @(posedge clk)
    if (scan_en !== 1'b0)
      fail("scan_en left 0 in a functional run");

  logic         sch_lkp_valid;
  logic         sch_lkp_ready;
  logic [23:0]  sch_lkp_qpn;
  logic [2:0]   sch_lkp_op;
  logic [23:0]  sch_lkp_arg;
  logic [7:0]   sch_lkp_tag;
  logic         sch_upd_valid;
  logic         sch_upd_ready;
  logic [23:0]  sch_upd_qpn;
  logic [511:0] sch_upd_data;
  logic         sch_rsp_valid;
  logic [7:0]   sch_rsp_tag;
  logic [1:0]   sch_rsp_status;
  logic [511:0] sch_rsp_data;

  logic         agt_req_valid;
  logic         agt_req_ready;
  logic [1:0]   agt_req_op;
  logic [45:0]  agt_req_addr;
  logic [7:0]   agt_req_id;
  logic         agt_snp_valid;
  logic         agt_snp_ready;
  logic [45:0]  agt_snp_addr;
  logic [7:0]   agt_snp_sid;
  logic         agt_srsp_valid;
  logic         agt_srsp_ready;
  logic [7:0]   agt_srsp_sid;
  logic         agt_srsp_op;
  logic         agt_fill_valid;
  logic         agt_fill_ready;
  logic [7:0]   agt_fill_id;
  logic         agt_fill_status;
  logic [511:0] agt_fill_data;
  logic         agt_wb_valid;
  logic         agt_wb_ready;
  logic [7:0]   agt_wb_id;
  logic         agt_wb_snp;
  logic [511:0] agt_wb_data;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  // Scan ports are tied off by name so that the chain count can change.
  qpc_cache dut (.scan_in('0), .scan_out(), .*);

  // BENCH MODELS
  bit axi_quiet;

  qpc_sched u_sched (
    .clk, .active(rst_n),
    .sch_lkp_valid, .sch_lkp_ready, .sch_lkp_qpn, .sch_lkp_op, .sch_lkp_arg, .sch_lkp_tag,
    .sch_upd_valid, .sch_upd_ready, .sch_upd_qpn, .sch_upd_data,
    .sch_rsp_valid, .sch_rsp_tag, .sch_rsp_status, .sch_rsp_data
  );

  qpc_agent u_agent (
    .clk, .active(rst_n),
    .agt_req_valid, .agt_req_ready, .agt_req_op, .agt_req_addr, .agt_req_id,
    .agt_snp_valid, .agt_snp_ready, .agt_snp_addr, .agt_snp_sid,
    .agt_srsp_valid, .agt_srsp_ready, .agt_srsp_sid, .agt_srsp_op,
    .agt_fill_valid, .agt_fill_ready, .agt_fill_id, .agt_fill_status, .agt_fill_data,
    .agt_wb_valid, .agt_wb_ready, .agt_wb_id, .agt_wb_snp, .agt_wb_data
  );

  qpc_axi u_axi (
    .clk, .csr_clk, .active(rst_n && csr_rst_n), .quiet(axi_quiet),
    .axi_awvalid, .axi_awready, .axi_awaddr, .axi_wvalid, .axi_wready, .axi_wdata, .axi_wstrb,
    .axi_bvalid, .axi_bready, .axi_bresp, .axi_arvalid, .axi_arready, .axi_araddr,
    .axi_rvalid, .axi_rready, .axi_rdata, .axi_rresp
  );

  // PORT CHECKS
  // Reset reaches the port registers through the synchronizer and the
  // distribution register, so the first cycles after assertion are not judged.
  localparam int ASSERT_GRACE = 3;
  localparam int SWEEP_CYCLES = 67;   // synchronizer, distribution register, 64 sets
  localparam int READY_LIMIT = 100;
  localparam int CSR_ACT_CYCLES = 6;  // a write acts within four cycles, ready follows through a register
  localparam int CSR_RELEASE_CYCLES = 4;  // csr_clk cycles: synchronizer, distribution register, ready register

  longint core_assert_at = 0;
  longint core_release_at = -1;
  longint csr_assert_at = 0;
  longint csr_release_at = -1;
  bit     hold_off = 0;
  bit     flush_watch = 0;
  longint flush_start = 0;
  longint flush_ready_at = -1;
  bit     quiet_reported = 0;
  bit     unknown_reported = 0;
  bit     held_req = 0;
  bit     held_srsp = 0;
  bit     held_wb = 0;
  logic [55:0]  last_req = '0;
  logic [8:0]   last_srsp = '0;
  logic [520:0] last_wb = '0;
  bit     hold_reported = 0;

  function automatic bit core_quiet();
    if (!rst_n)
      return cycle - core_assert_at >= ASSERT_GRACE;
    return core_release_at >= 0 && cycle - core_release_at < SWEEP_CYCLES;
  endfunction

  always @(negedge clk) begin
    #(2 * eps_ns);
    axi_quiet = core_quiet() || (!csr_rst_n && cycle - csr_assert_at >= 2 * ASSERT_GRACE) ||
                (csr_rst_n && csr_release_at >= 0 && cycle - csr_release_at < 2 * CSR_RELEASE_CYCLES);
    if (core_quiet() && !quiet_reported &&
        (sch_lkp_ready || sch_upd_ready || agt_snp_ready || agt_fill_ready ||
         sch_rsp_valid || agt_req_valid || agt_srsp_valid || agt_wb_valid)) begin
      fail($sformatf("port active during core reset or sweep (%0d cycles after %0s): ready lkp %0d upd %0d snp %0d fill %0d, valid rsp %0d req %0d srsp %0d wb %0d",
                     rst_n ? cycle - core_release_at : cycle - core_assert_at, rst_n ? "release" : "assertion",
                     sch_lkp_ready, sch_upd_ready, agt_snp_ready, agt_fill_ready,
                     sch_rsp_valid, agt_req_valid, agt_srsp_valid, agt_wb_valid));
      quiet_reported = 1;
    end
    if (flush_watch && flush_ready_at < 0 && (sch_lkp_ready || sch_upd_ready)) begin
      flush_ready_at = cycle;
      foreach (entries[k])
        if (entries[k].held && entries[k].ok_fill_at < flush_start)
          fail($sformatf("lookups accepted again while QP %06h is still owned after the flush", k));
    end
    if (hold_off && !hold_reported && (sch_lkp_ready || sch_upd_ready)) begin
      fail($sformatf("lookup or update ready high while lookups are held off (lkp %0d upd %0d)", sch_lkp_ready, sch_upd_ready));
      hold_reported = 1;
    end

    // unknown values, seen only by a four-state simulator
    if (rst_n && cycle - core_release_at > ASSERT_GRACE && !unknown_reported) begin
      if ($isunknown({sch_lkp_ready, sch_upd_ready, sch_rsp_valid, agt_req_valid, agt_snp_ready,
                      agt_srsp_valid, agt_fill_ready, agt_wb_valid}) ||
          (sch_rsp_valid && $isunknown({sch_rsp_tag, sch_rsp_status, sch_rsp_data})) ||
          (agt_req_valid && $isunknown({agt_req_op, agt_req_addr, agt_req_id})) ||
          (agt_srsp_valid && $isunknown({agt_srsp_sid, agt_srsp_op})) ||
          (agt_wb_valid && $isunknown({agt_wb_id, agt_wb_snp, agt_wb_data}))) begin
        fail("unknown value on a control output, or on the payload of a valid transfer");
        unknown_reported = 1;
      end
    end

    // valid held and payload stable until ready
    if (rst_n) begin
      if (held_req && !(agt_req_valid && {agt_req_op, agt_req_addr, agt_req_id} == last_req))
        fail("agt_req changed or dropped before agt_req_ready");
      if (held_srsp && !(agt_srsp_valid && {agt_srsp_sid, agt_srsp_op} == last_srsp))
        fail("agt_srsp changed or dropped before agt_srsp_ready");
      if (held_wb && !(agt_wb_valid && {agt_wb_id, agt_wb_snp, agt_wb_data} == last_wb))
        fail("agt_wb changed or dropped before agt_wb_ready");
    end
    held_req = rst_n && agt_req_valid && !agt_req_ready;
    held_srsp = rst_n && agt_srsp_valid && !agt_srsp_ready;
    held_wb = rst_n && agt_wb_valid && !agt_wb_ready;
    last_req = {agt_req_op, agt_req_addr, agt_req_id};
    last_srsp = {agt_srsp_sid, agt_srsp_op};
    last_wb = {agt_wb_id, agt_wb_snp, agt_wb_data};
  end

  // RETURN STREAM SHARING
  // Round robin lets each other slice through once per turn. A slice with
  // lookups due may still be passed over up to FAIR_LIMIT times, because it
  // answers waiting lookups with gaps and yields to its own writebacks.
  localparam int FAIR_LIMIT = 40;

  bit fair_watch = 0;
  int ret_passed[8];
  int worst_ret_passed = 0;

  function automatic bit lookups_due(int slice);
    for (int t = 0; t < 256; t++)
      if (tag_busy[t] && slice_of(tag_qpn[t]) == slice)
        return 1;
    return 0;
  endfunction

  always @(negedge clk) begin
    #(3 * eps_ns);
    if (fair_watch && rst_n && sch_rsp_valid) begin
      int from;
      from = slice_of(tag_qpn[sch_rsp_tag]);
      for (int s = 0; s < 8; s++) begin
        if (s == from) begin
          ret_passed[s] = 0;
        end else if (lookups_due(s)) begin
          ret_passed[s]++;
          if (ret_passed[s] > worst_ret_passed)
            worst_ret_passed = ret_passed[s];
          if (ret_passed[s] == FAIR_LIMIT + 1)
            fail($sformatf("return stream: slice %0d passed over by %0d responses of other slices while its lookups wait",
                           s, ret_passed[s]));
        end
      end
    end
  end

  // AGENT TRAFFIC FOR THE REVIEW CASES
  typedef struct {
    int           qpn;
    bit           snp;
    logic [511:0] data;
  } wb_seen_t;

  typedef struct {
    int         qpn;
    logic [1:0] op;
    longint     at;
  } req_seen_t;

  int        evict_requests = 0;
  bit        wb_log = 0;
  wb_seen_t  wb_seen[$];
  bit        req_log = 0;
  req_seen_t req_seen[$];

  always @(negedge clk) begin
    #(3 * eps_ns);
    if (rst_n && agt_req_valid && agt_req_ready && agt_req_op != REQ_READ_OWN)
      evict_requests++;
    if (rst_n && req_log && agt_req_valid && agt_req_ready) begin
      req_seen_t r;
      r.qpn = int'(agt_req_addr[23:0]);
      r.op = agt_req_op;
      r.at = cycle;
      req_seen.push_back(r);
    end
    if (rst_n && wb_log && agt_wb_valid && agt_wb_ready) begin
      wb_seen_t w;
      w.qpn = agt_wb_snp ? sid_qpn[agt_wb_id] : id_qpn[agt_wb_id];
      w.snp = agt_wb_snp;
      w.data = agt_wb_data;
      wb_seen.push_back(w);
    end
  end

  // A snoop response without data must not be presented while a dirty evict of the same
  // line still owes its data on agt_wb.
  bit evict_order_check = 0;

  always @(negedge clk) begin
    #(3 * eps_ns);
    if (rst_n && evict_order_check && agt_srsp_valid && !agt_srsp_op && sid_qpn[agt_srsp_sid] >= 0) begin
      int qpn;
      int slice;
      qpn = sid_qpn[agt_srsp_sid];
      slice = slice_of(qpn);
      for (int i = 0; i < evict_fifo[slice].size(); i++)
        if (evict_fifo[slice][i].qpn == qpn)
          fail($sformatf("snoop %02h to QP %06h answered without data ahead of the evict data", agt_srsp_sid, qpn));
    end
  end

  // An evict of a line accepted in or after the cycle of its snoop response, with no
  // fill of the line in between, returns a line that the host has already taken back.
  bit     evict_snoop_watch = 0;
  longint srsp_taken_at[int];
  longint fill_taken_at[int];

  always @(negedge clk) begin
    #(3 * eps_ns);
    if (rst_n && evict_snoop_watch) begin
      if (agt_fill_valid && agt_fill_ready)
        fill_taken_at[id_qpn[agt_fill_id]] = cycle;
      if (agt_srsp_valid && agt_srsp_ready && sid_qpn[agt_srsp_sid] >= 0)
        srsp_taken_at[sid_qpn[agt_srsp_sid]] = cycle;
      if (agt_req_valid && agt_req_ready && agt_req_op != REQ_READ_OWN) begin
        int qpn;
        qpn = int'(agt_req_addr[23:0]);
        if (srsp_taken_at.exists(qpn) && !(fill_taken_at.exists(qpn) && fill_taken_at[qpn] > srsp_taken_at[qpn]))
          fail($sformatf("%0s evict of QP %06h accepted on agt_req in cycle %0d, but the response to its snoop was accepted on agt_srsp in cycle %0d",
                         agt_req_op == REQ_CLEAN_EVICT ? "clean" : "dirty", qpn, cycle, srsp_taken_at[qpn]));
      end
    end
  end

  // COMMON TASKS
  int unsigned seed_value = 0;

  task automatic tick(int n = 1);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_sweep();
    while (!sch_lkp_ready) begin
      @(negedge clk);
      if (cycle - core_release_at > READY_LIMIT) begin
        fail($sformatf("sch_lkp_ready still low %0d cycles after reset release", READY_LIMIT));
        return;
      end
    end
    if (cycle - core_release_at < SWEEP_CYCLES)
      fail($sformatf("sch_lkp_ready rose %0d cycles after reset release, before the sweep can have ended", cycle - core_release_at));
    quiet_reported = 0;
  endtask

  task automatic power_on();
    rst_n = 0;
    csr_rst_n = 0;
    core_assert_at = cycle;
    csr_assert_at = cycle;
    tick(10);
    core_reset();
    rst_n = 1;
    csr_rst_n = 1;
    core_release_at = cycle;
    csr_release_at = cycle;
    wait_sweep();
  endtask

  longint csr_done_at = 0;

  task automatic csr_access(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int w_offset, int resp_wait,
                            output logic [31:0] rdata);
    axi_cmd_t cmd;
    axi_res_t result;
    cmd.write = write;
    cmd.addr = addr;
    cmd.data = data;
    cmd.strb = strb;
    cmd.w_offset = w_offset;
    cmd.resp_wait = resp_wait;
    axi_queue.push_back(cmd);
    while (axi_results.size() == 0)
      @(negedge clk);
    result = axi_results.pop_front();
    if (trace)
      info($sformatf("csr %0s %03h data %08h%0s", write ? "write" : "read", addr, write ? data : result.data,
                     result.aborted ? " aborted" : ""));
    csr_done_at = result.done_at;
    rdata = result.data;
  endtask

  task automatic csr_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF, int w_offset = 0, int resp_wait = 0);
    logic [31:0] unused;
    csr_access(1, addr, data, strb, w_offset, resp_wait, unused);
  endtask

  task automatic csr_read(logic [11:0] addr, output logic [31:0] data, input int resp_wait = 0);
    csr_access(0, addr, '0, '0, 0, resp_wait, data);
  endtask

  task automatic csr_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] got;
    csr_read(addr, got);
    if (got !== expected)
      fail($sformatf("%0s: register %03h reads %08h, expected %08h", what, addr, got, expected));
  endtask

  task automatic set_base(logic [19:0] high, logic [1:0] low);
    csr_write(CSR_BASE_HI, {12'h0, high});
    csr_write(CSR_BASE_LO, {low, 30'h0});
    ctx_base = {high, low, 30'h0};
  endtask

  task automatic check_counters(string what);
    for (int s = 0; s < 8; s++) begin
      csr_expect(CSR_LKP + 12'(16 * s), lookup_count[s], $sformatf("%0s, LKP_%0d", what, s));
      csr_expect(CSR_HIT + 12'(16 * s), hit_count[s], $sformatf("%0s, HIT_%0d", what, s));
      csr_expect(CSR_MISS + 12'(16 * s), miss_count[s], $sformatf("%0s, MISS_%0d", what, s));
      csr_expect(CSR_SNP + 12'(16 * s), snoop_count[s], $sformatf("%0s, SNP_%0d", what, s));
    end
  endtask

  task automatic clear_error_log();
    csr_write(CSR_ERRLOG, 32'h0000_0001);
    error_qpns.delete();
  endtask

  // Only fills with error status can log an error outside the parity cases,
  // and the log holds one of them.
  task automatic check_error_log(string what);
    logic [31:0] log_value;
    logic [31:0] qpn_value;
    bit          known;
    csr_read(CSR_ERRLOG, log_value);
    if (error_qpns.size() == 0) begin
      if (log_value != 32'h0)
        fail($sformatf("%0s: ERRLOG reads %08h, but no error was caused", what, log_value));
      return;
    end
    csr_read(CSR_ERRQPN, qpn_value);
    known = 0;
    foreach (error_qpns[i])
      if (qpn_value == 32'(error_qpns[i]))
        known = 1;
    if (log_value != {25'h0, qpn_value[2:0], 4'h5} || !known)
      fail($sformatf("%0s: ERRLOG %08h and ERRQPN %08h record no fill that came back with error status", what, log_value, qpn_value));
  endtask

  task automatic check_reset_values(string what);
    csr_expect(CSR_ID, ID_VALUE, what);
    csr_expect(CSR_CTRL, 32'h1, what);
    csr_expect(CSR_BASE_LO, 32'h0, what);
    csr_expect(CSR_BASE_HI, 32'h0, what);
    csr_expect(CSR_STATUS, 32'h1, what);
    csr_expect(CSR_ERRINJ, 32'h0, what);
    csr_expect(CSR_ERRLOG, 32'h0, what);
    csr_expect(CSR_ERRQPN, 32'h0, what);
    check_counters(what);
  endtask

  task automatic drain(int limit = 20000, bit ignore_updates = 0);
    int     quiet_cycles;
    longint start;
    quiet_cycles = 0;
    start = cycle;
    while (quiet_cycles < 8) begin
      @(negedge clk);
      quiet_cycles = idle(ignore_updates) ? quiet_cycles + 1 : 0;
      if (cycle - start > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles", limit));
        report_open();
        info($sformatf("ports: lkp ready %0d, upd ready %0d, req valid %0d, snp ready %0d, srsp valid %0d, fill valid %0d ready %0d, wb valid %0d ready %0d",
                       sch_lkp_ready, sch_upd_ready, agt_req_valid, agt_snp_ready, agt_srsp_valid,
                       agt_fill_valid, agt_fill_ready, agt_wb_valid, agt_wb_ready));
        finish_run();
      end
    end
  endtask

  // Make lines resident, each with one read, and wait for them.
  task automatic warm(int qpns[$], logic [2:0] op = OP_READ);
    foreach (qpns[i])
      lookup(qpns[i], op, 24'd1);
    drain();
  endtask

  task automatic knobs_default();
    fill_delay_min = 20;
    fill_delay_max = 20;
    fill_error_pct = 0;
    fill_shuffle = 0;
    req_ready_pct = 100;
    srsp_ready_pct = 100;
    wb_ready_pct = 100;
    wb_hold = 0;
    srsp_limit = 0;
    chase_fill_qpn = -1;
    lead_snoop_qpn = -1;
    hold_fill_qpn = -1;
    hold_fills = 0;
    fills_wait_snoops = 0;
  endtask

  function automatic dev_t pattern(int qpn, int n);
    dev_t d;
    for (int w = 0; w < 8; w++)
      d[32*w +: 32] = mix32(32'(qpn) ^ 32'(n * 8 + w) ^ 32'hC0DE_0000);
    return d;
  endfunction

  // Background traffic for the reset runs: lookups, updates and snoops over
  // a small set of QPs, some of them misses.
  bit traffic_on = 0;
  int traffic_qpns[$];

  task automatic background_traffic();
    while (traffic_on) begin
      int q;
      @(negedge clk);
      if (!rst_n)
        continue;
      q = traffic_qpns[below(traffic_qpns.size())];
      if (lookup_queue.size() < 2)
        lookup(q, 3'(below(6)), 24'(below(9)));
      if (update_queue.size() < 1 && chance(20))
        update(traffic_qpns[below(traffic_qpns.size())], random_dev());
      if (snoop_queue.size() < 1 && chance(10))
        snoop(qp(below(8), below(64), 40 + below(8)), 0);
    end
  endtask

  // TESTS
  // SMOKE
  task automatic test_smoke();
    int          q;
    int          q1;
    logic [31:0] value;
    power_on();
    check_reset_values("reset value");
    for (int a = 12'h020; a < 12'h100; a += 12'h04C)
      csr_expect(12'(a), 32'h0, "unmapped register");
    csr_expect(12'hFFC, 32'h0, "unmapped register");
    set_base(20'h00ABC, 2'b11);
    csr_expect(CSR_BASE_HI, 32'h0000_0ABC, "table base");
    csr_expect(CSR_BASE_LO, 32'hC000_0000, "table base");

    // miss, then every field operation as a hit
    q = qp(0, 1, 0);
    lookup(q, OP_READ, 0, 1);
    drain();
    lookup(q, OP_SSN_ADD, 24'h000005, 0);
    lookup(q, OP_SSN_ADD, 24'hFFFFFF, 0);
    lookup(q, OP_RSN_ADD, 24'h800001, 0);
    lookup(q, OP_MSN_ADD, 24'h123456, 0);
    lookup(q, OP_CREDIT_ADD, 24'hAB0010, 0);
    lookup(q, OP_CREDIT_ADD, 24'h00FFFF, 0);
    lookup(q, OP_CREDIT_SUB, 24'h000100, 0);
    lookup(q, OP_CREDIT_SUB, 24'h01FFFF, 0);
    lookup(q, OP_CREDIT_SUB, 24'h000001, 0);
    lookup(q, 3'd6, 24'hFFFFFF, 0);
    lookup(q, 3'd7, 24'hFFFFFF, 0);
    lookup(q, OP_READ, 0, 0);
    drain();

    // updates, on a resident line and on one that is not
    update(q, pattern(q, 1));
    lookup(q, OP_SSN_ADD, 24'd1, 0);
    q1 = qp(0, 1, 1);
    update(q1, pattern(q1, 1));
    drain();
    lookup(q1, OP_RSN_ADD, 24'd2, 0);
    drain();

    // snoops: resident, not resident, outside the table
    snoop(q, 1);
    lookup(q, OP_MSN_ADD, 24'd1);
    drain();
    lookup(q, OP_READ, 0, 0);
    snoop(qp(0, 2, 5), 0);
    snoop_outside(q);
    drain();

    // a driver write, then the new driver-owned words
    driver_update(q1);
    drain();
    tick(LAG + 4);
    lookup(q1, OP_READ, 0, 0);
    drain();

    // every other slice
    for (int s = 1; s < 8; s++) begin
      lookup(qp(s, 5 * s, s), OP_SSN_ADD, 24'(s), 1);
      snoop(qp(s, 5 * s, 9), 0);
    end
    drain();
    for (int s = 1; s < 8; s++) begin
      lookup(qp(s, 5 * s, s), OP_CREDIT_SUB, 24'(s), 0);
      snoop(qp(s, 5 * s, s), 1);
    end
    drain();

    check_counters("smoke");
    csr_expect(CSR_ERRLOG, 32'h0, "error log after smoke traffic");
    csr_expect(CSR_STATUS, 32'h1, "status after smoke traffic");
    info("smoke: registers, every field operation, updates, snoops, driver write, counters");
  endtask

  // HIT LATENCY
  bit used_set[8][64];

  // The same line of every set that holds no other line, tags 20 and up.
  function automatic void plru_step(int line, int expect_status);
    for (int set = 0; set < 64; set++)
      for (int s = 0; s < 8; s++)
        if (!used_set[s][set])
          lookup(qp(s, set, 20 + line), OP_READ, 0, expect_status);
  endfunction

  task automatic test_latency();
    int qpns[$];
    power_on();
    set_base(20'h00001, 2'b01);
    for (int w = 0; w < 4; w++)
      qpns.push_back(qp(0, 3, w));
    qpns.push_back(qp(0, 63, 0));
    qpns.push_back(qp(0, 0, 9));
    for (int s = 1; s < 8; s++)
      qpns.push_back(qp(s, (7 * s) % 64, s));
    warm(qpns);
    tick(20);

    worst_hit_latency = 0;
    best_hit_latency = 1_000_000;
    hit_responses = 0;
    for (int round = 0; round < 3; round++)
      foreach (qpns[i]) begin
        lookup(qpns[i], (i + round) % 2 == 0 ? OP_READ : OP_SSN_ADD, 24'd1, 0, 0, 11);
        drain();
        tick(4);
      end
    if (worst_hit_latency != 11 || best_hit_latency != 11 || hit_responses != 3 * qpns.size())
      fail($sformatf("hit latency without contention %0d to %0d cycles over %0d hits, the design gives 11",
                     best_hit_latency, worst_hit_latency, hit_responses));

    // plru_order: in every empty set, fill the four ways, use the lines in ways 0 and 2,
    // then miss. Free ways are taken in way order, so the tree must then give up way 1.
    info("case plru_order");
    for (int s = 0; s < 8; s++)
      for (int set = 0; set < 64; set++)
        used_set[s][set] = 0;
    foreach (qpns[i])
      used_set[slice_of(qpns[i])][(qpns[i] >> 3) & 63] = 1;
    for (int w = 0; w < 4; w++) begin
      plru_step(w, 1);
      drain();
    end
    plru_step(0, 0);
    drain();
    plru_step(2, 0);
    drain();
    plru_step(4, 1);
    drain();
    plru_step(0, 0);
    plru_step(2, 0);
    plru_step(3, 0);
    drain();
    plru_step(1, 1);
    drain();

    check_counters("latency");
    $display("FIGURE hit_latency_cycles %0d", worst_hit_latency);
    info($sformatf("latency: %0d single hits over all slices and all ways of one set", hit_responses));

    // hot_slice_rate: 64 lookups offered back to back to slice 0, then to slice 7, on
    // three resident lines in different sets, because the slice issues no two lookups to
    // one set in consecutive cycles. Once the first 8 are in, every offer must be
    // accepted in its cycle.
    info("case hot_slice_rate");
    warm('{qp(7, 10, 1), qp(7, 20, 1), qp(7, 30, 1)});
    for (int h = 0; h < 2; h++) begin
      int     hot[$];
      int     accepted;
      int     refused;
      longint start;
      hot = h == 0 ? '{qpns[0], qpns[4], qpns[5]} : '{qp(7, 10, 1), qp(7, 20, 1), qp(7, 30, 1)};
      for (int n = 0; n < 64; n++)
        lookup(hot[n % 3], OP_READ, 24'd0, 0);
      accepted = 0;
      refused = 0;
      start = cycle;
      while (accepted < 64 && cycle - start < 1000) begin
        @(posedge clk);
        if (sch_lkp_valid && sch_lkp_ready)
          accepted++;
        else if (accepted >= 8)
          refused++;
      end
      drain();
      info($sformatf("hot_slice_rate: slice %0d, %0d of 64 lookups accepted, %0d cycles without an accept after the first 8",
                     slice_of(hot[0]), accepted, refused));
      if (accepted != 64 || refused != 0)
        fail($sformatf("hot_slice_rate: slice %0d took %0d of 64 back-to-back lookups with %0d refused cycles, one per cycle expected",
                       slice_of(hot[0]), accepted, refused));
    end
    check_counters("hot_slice_rate");
  endtask

  // SUSTAINED WORKLOAD
  task automatic test_workload();
    localparam int WORKING_SET = 1536;
    localparam int MEASURED = 10000;
    int     next_qpn;
    int     snoop_index;
    int     op_index;
    longint start;
    real    lookup_rate;
    real    snoop_rate;

    power_on();
    set_base(20'h00042, 2'b10);

    // warm-up: every line of the working set once
    fill_delay_min = 20;
    fill_delay_max = 20;
    for (int i = 0; i < WORKING_SET; i++)
      lookup(i, OP_READ, 0, 1);
    drain(40000);

    fill_delay_min = 200;
    fill_delay_max = 200;
    next_qpn = 0;
    snoop_index = 0;
    op_index = 0;
    start = cycle;
    while (cycle - start < MEASURED + 600) begin
      int ops_cycle;
      if (cycle - start == 500)
        measuring = 1;
      if (cycle - start == 500 + MEASURED)
        measuring = 0;

      // lookups on consecutive QPs, every second one with a field operation
      while (lookup_queue.size() < 2) begin
        if (next_qpn % 2 == 0) begin
          lookup(next_qpn % WORKING_SET, OP_READ);
        end else begin
          lookup(next_qpn % WORKING_SET, 3'(1 + op_index % 5), 24'(1 + op_index % 3));
          op_index++;
        end
        next_qpn++;
      end

      // a scheduler writeback every fourth cycle, of a context returned earlier
      if ((cycle - start) % 4 == 0) begin
        int u;
        u = (next_qpn + WORKING_SET - 300) % WORKING_SET;
        if (last_response.exists(u)) begin
          line_t c;
          c = last_response[u];
          c[159:128] = c[159:128] + 32'd1;
          c[255:224] = 32'(cycle);
          update_line(u, c);
        end
      end

      // snoops every cycle, one in 32 to a resident line with a driver write
      while (snoop_queue.size() < 2) begin
        if (snoop_index % 32 == 31) begin
          int r;
          r = (next_qpn + 700 + 17 * snoop_index) % WORKING_SET;
          if (entry(r).driver_waiting == 0)
            snoop_and_write(r);
          else
            snoop(r);
        end else begin
          snoop(WORKING_SET + (snoop_index * 13) % 2560, 0);
        end
        snoop_index++;
      end
      tick();
    end
    drain(20000);

    lookup_rate = 100.0 * real'(lookup_taken) / real'(lookup_offered);
    snoop_rate = 100.0 * real'(snoop_taken) / real'(snoop_offered);
    $display("FIGURE lookup_rate_pct %0.2f", lookup_rate);
    $display("FIGURE snoop_rate_pct %0.2f", snoop_rate);
    info($sformatf("workload: %0d of %0d lookup offers and %0d of %0d snoop offers taken in %0d cycles",
                   lookup_taken, lookup_offered, snoop_taken, snoop_offered, MEASURED));
    check_counters("workload");
  endtask

  // SAME-QP ORDER AND MISS BURSTS
  task automatic test_order();
    int     qa;
    int     qb;
    int     qc;
    int     qn;
    int     qu;
    int     burst[$];
    longint t;

    power_on();
    set_base(20'h00003, 2'b00);
    qa = qp(0, 2, 0);
    qb = qp(0, 2, 1);
    qc = qp(0, 2, 2);
    warm('{qa, qb, qc}, OP_SSN_ADD);

    // updates and field operations on one QP, 1 to 6 cycles apart
    for (int d = 1; d <= 6; d++) begin
      t = cycle + 4;
      lookup(qa, OP_SSN_ADD, 24'(d), 0, t);
      lookup(qa, OP_SSN_ADD, 24'd1, 0, t + d);
      drain();
      t = cycle + 4;
      lookup(qa, OP_CREDIT_ADD, 24'd7, 0, t);
      update(qa, pattern(qa, 10 * d), t + d);
      lookup(qa, OP_READ, 0, 0, t + d + 8);
      drain();
      t = cycle + 4;
      update(qa, pattern(qa, 10 * d + 1), t);
      lookup(qa, OP_RSN_ADD, 24'd3, 0, t + d);
      drain();
      t = cycle + 4;
      update(qa, pattern(qa, 10 * d + 2), t);
      update(qa, pattern(qa, 10 * d + 3), t + d);
      lookup(qa, OP_MSN_ADD, 24'd1, 0, t + d);
      lookup(qa, OP_READ, 0, 0, t + d + 1);
      drain();
      t = cycle + 4;
      lookup(qa, OP_MSN_ADD, 24'd1, 0, t);
      lookup(qb, OP_SSN_ADD, 24'd1, 0, t + 1);
      lookup(qa, OP_MSN_ADD, 24'd2, 0, t + d);
      lookup(qc, OP_CREDIT_SUB, 24'd1, 0, t + d + 1);
      update(qb, pattern(qb, d), t + d);
      lookup(qa, OP_READ, 0, 0, t + d + 2);
      lookup(qb, OP_READ, 0, 0, t + d + 2);
      drain();
    end

    // r1_same_qp: lookup, update and lookup on one QP in consecutive cycles
    info("case r1_same_qp");
    for (int d = 1; d <= 3; d++) begin
      t = cycle + 4;
      lookup(qa, OP_SSN_ADD, 24'd1, 0, t);
      update(qa, pattern(qa, 200 + d), t + d);
      lookup(qa, OP_SSN_ADD, 24'd1, 0, t + 2 * d);
      lookup(qa, OP_READ, 0, 0, t + 2 * d + 1);
      drain();
    end

    // one QP every cycle
    for (int i = 0; i < 24; i++)
      lookup(qa, OP_SSN_ADD, 24'd1, 0);
    for (int i = 0; i < 24; i++) begin
      lookup(i % 2 == 0 ? qa : qb, OP_CREDIT_ADD, 24'd1, 0);
      if (i % 3 == 0)
        update(i % 2 == 0 ? qb : qa, pattern(qa, 100 + i));
    end
    drain();

    // r1_two_ways: fills to two ways of one set in consecutive cycles
    info("case r1_two_ways");
    fill_delay_min = 30;
    fill_delay_max = 30;
    t = cycle + 4;
    lookup(qp(0, 4, 0), OP_SSN_ADD, 24'd1, 1, t);
    lookup(qp(0, 4, 1), OP_SSN_ADD, 24'd1, 1, t + 1);
    lookup(qp(0, 4, 0), OP_SSN_ADD, 24'd1, 1, t + 2);
    lookup(qp(0, 4, 1), OP_RSN_ADD, 24'd1, 1, t + 3);
    for (int i = 0; i < 16; i++)
      lookup(qp(0, 4, i % 2), OP_SSN_ADD, 24'd1, -1, t + 28 + i);
    drain();

    // r2_miss_burst: operations on one missing QP in consecutive cycles, one read own
    info("case r2_miss_burst");
    fill_delay_min = 40;
    fill_delay_max = 40;
    t = cycle + 4;
    lookup(qp(0, 5, 6), OP_SSN_ADD, 24'd1, 1, t);
    update(qp(0, 5, 6), pattern(qp(0, 5, 6), 1), t + 1);
    lookup(qp(0, 5, 6), OP_SSN_ADD, 24'd1, 1, t + 2);
    drain();
    qn = qp(0, 5, 7);
    for (int i = 0; i < 8; i++)
      lookup(qn, 3'(i % 6), 24'(i + 1), 1);
    drain();
    lookup(qn, OP_READ, 0, 0);
    drain();

    // r3_victim_fill: miss burst to one set, more lines than ways, operations waiting on each
    info("case r3_victim_fill");
    for (int i = 0; i < 6; i++)
      burst.push_back(qp(0, 6, 10 + i));
    for (int round = 0; round < 2; round++)
      foreach (burst[i])
        lookup(burst[i], OP_SSN_ADD, 24'd1, 1);
    drain();
    foreach (burst[i])
      lookup(burst[i], OP_READ);
    drain();

    // updates to a QP that is not resident, with a lookup in the same cycle
    qu = qp(0, 7, 3);
    t = cycle + 4;
    update(qu, pattern(qu, 1), t);
    update(qu, pattern(qu, 2), t + 1);
    lookup(qu, OP_SSN_ADD, 24'd1, 1, t + 1);
    lookup(qu, OP_READ, 0, -1, t + 2);
    drain();

    // the same bursts on slice 3
    qn = qp(3, 9, 4);
    for (int i = 0; i < 8; i++)
      lookup(qn, OP_SSN_ADD, 24'd1, 1);
    for (int i = 0; i < 5; i++)
      lookup(qp(3, 10, i), OP_CREDIT_ADD, 24'd2, 1);
    drain();

    // stream_share: every slice returns a burst of answers and writes back dirty victims at once
    info("case stream_share");
    for (int s = 0; s < 8; s++)
      for (int w = 0; w < 4; w++)
        lookup(qp(s, 40, w), OP_SSN_ADD, 24'd1, 1);
    drain();
    hold_fills = 1;
    wb_hold = 1;
    for (int i = 0; i < 12; i++)
      for (int s = 0; s < 8; s++)
        lookup(qp(s, 41, 0), OP_SSN_ADD, 24'd1, 1);
    for (int s = 0; s < 8; s++)
      for (int w = 4; w < 6; w++)
        lookup(qp(s, 40, w), OP_MSN_ADD, 24'd1, 1);
    t = cycle;
    while ((lookup_queue.size() != 0 || fills_waiting < 24) && cycle - t < 2000)
      tick();
    tick(20);
    hold_fills = 0;
    t = cycle;
    while ((fills_waiting != 0 || fill_offer) && cycle - t < 2000)
      tick();
    tick(16);
    for (int s = 0; s < 8; s++)
      ret_passed[s] = 0;
    worst_ret_passed = 0;
    fair_watch = 1;
    wb_hold = 0;
    for (int i = 0; i < 32; i++)
      lookup(qp(i % 8, 41, 0), OP_CREDIT_ADD, 24'd1, 0);
    drain();
    fair_watch = 0;
    info($sformatf("stream_share: a slice with lookups due was passed over by at most %0d responses", worst_ret_passed));

    check_counters("order");
    info("order: same-QP updates and field operations 1 to 6 cycles apart, miss bursts to one QP and one set");
  endtask

  // EVICTIONS WITH UPDATES IN FLIGHT
  task automatic test_evict();
    int     used[$];
    int     fresh;
    longint t;

    power_on();
    set_base(20'h00007, 2'b11);
    fill_delay_min = 12;
    fill_delay_max = 12;

    // four dirty lines in set 9 of slice 0
    for (int w = 0; w < 4; w++)
      used.push_back(qp(0, 9, w));
    warm(used, OP_SSN_ADD);

    // r3_victim_forward: new lines into the full set, updates and field operations on the others in flight
    info("case r3_victim_forward");
    for (int k = 0; k < 28; k++) begin
      int d;
      int n;
      d = k % 7;
      n = used.size();
      t = cycle + 4;
      for (int i = 0; i < 4; i++)
        update(used[n - 1 - i], pattern(used[n - 1 - i], k), t + i);
      lookup(used[n - 4], OP_SSN_ADD, 24'd1, -1, t);
      lookup(used[n - 3], OP_CREDIT_ADD, 24'd5, -1, t + 1);
      fresh = qp(0, 9, 4 + k);
      lookup(fresh, OP_MSN_ADD, 24'd1, 1, t + d);
      used.push_back(fresh);
      if (k % 4 == 3)
        drain();
      else
        tick(d + 3);
    end
    drain();
    foreach (used[i])
      lookup(used[i], OP_READ);
    drain();

    // the same with writebacks held back by the agent
    wb_ready_pct = 40;
    for (int k = 0; k < 12; k++) begin
      int n;
      n = used.size();
      t = cycle + 4;
      update(used[n - 1], pattern(used[n - 1], 50 + k), t);
      update(used[n - 2], pattern(used[n - 2], 50 + k), t + 1);
      fresh = qp(0, 9, 40 + k);
      lookup(fresh, OP_SSN_ADD, 24'd2, 1, t + k % 3);
      used.push_back(fresh);
      tick(3);
    end
    drain();
    foreach (used[i])
      lookup(used[i], OP_READ);
    drain();
    wb_ready_pct = 100;

    // the line used last is never the victim, whichever way it is in, and a
    // hit in another set in between leaves the order of this one alone
    for (int s = 0; s < 8; s++)
      lookup(qp(s, 57, 0), OP_READ, 0, 1);
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 8; s++)
        for (int w = 0; w < 4; w++)
          lookup(qp(s, 52 + k, w), OP_READ, 0, 1);
      drain();
      for (int s = 0; s < 8; s++)
        lookup(qp(s, 52 + k, k), OP_READ, 0, 0);
      drain();
      for (int s = 0; s < 8; s++)
        lookup(qp(s, 57, 0), OP_READ, 0, 0);
      drain();
      for (int s = 0; s < 8; s++)
        lookup(qp(s, 52 + k, 4), OP_READ, 0, 1);
      drain();
      for (int s = 0; s < 8; s++)
        lookup(qp(s, 52 + k, k), OP_READ, 0, 0);
      drain();
    end

    // clean victims in set 10
    for (int i = 0; i < 8; i++)
      lookup(qp(0, 10, i), OP_READ, 0, 1);
    drain();
    for (int i = 0; i < 8; i++)
      lookup(qp(0, 10, i), OP_READ);
    drain();

    // dirty and clean victims in every other slice, with updates in flight
    for (int s = 1; s < 8; s++)
      for (int i = 0; i < 7; i++) begin
        lookup(qp(s, 33, i), i % 2 == 0 ? OP_RSN_ADD : OP_READ, 24'd1, i < 3 ? -1 : 1);
        if (i > 3)
          update(qp(s, 33, i - 4), pattern(qp(s, 33, i - 4), 5));
      end
    drain();
    for (int s = 1; s < 8; s++)
      for (int i = 0; i < 7; i++)
        lookup(qp(s, 33, i), OP_READ);
    drain();

    check_counters("evict");
    info("evict: dirty and clean victims in every slice with updates and field operations in flight, writeback data checked");
  endtask

  // TRACKER FULL
  // One slice with full sets of dirty lines takes two misses per set, each
  // with a dirty victim, while fills come back late and in random order.
  task automatic fill_tracker(int slice, int first_set, int sets, int others[$]);
    int resident[$];

    fill_delay_min = 8;
    fill_delay_max = 8;
    fill_shuffle = 0;
    for (int set = first_set; set < first_set + sets; set++)
      for (int w = 0; w < 4; w++)
        resident.push_back(qp(slice, set, w));
    warm(resident, OP_SSN_ADD);

    fill_delay_min = 300;
    fill_delay_max = 360;
    fill_shuffle = 1;
    for (int set = first_set; set < first_set + sets; set++) begin
      lookup(qp(slice, set, 4), OP_SSN_ADD, 24'd1, 1);
      lookup(qp(slice, set, 5), OP_CREDIT_ADD, 24'd1, 1);
    end
    for (int i = 0; i < 10; i++)
      lookup(qp(slice, 40, 0), OP_SSN_ADD, 24'd1, 1);

    // all ways of set 41 pending, two operations on each further line replay
    for (int i = 0; i < 6; i++)
      lookup(qp(slice, 41, i), OP_MSN_ADD, 24'd1, 1);
    for (int i = 4; i < 6; i++)
      lookup(qp(slice, 41, i), OP_SSN_ADD, 24'd2, 1);

    // an update and a younger lookup on one QP, both replayed
    update(qp(slice, 41, 6), pattern(qp(slice, 41, 6), 1));
    lookup(qp(slice, 41, 6), OP_SSN_ADD, 24'd1, 1);
    update(qp(slice, 41, 6), pattern(qp(slice, 41, 6), 2));
    lookup(qp(slice, 41, 6), OP_READ, 0, 1);

    // updates to the full sets, hits elsewhere, and snoops that find no free
    // entry while the writeback stream is slow
    foreach (resident[i])
      if (i % 4 == 3)
        update(resident[i], pattern(resident[i], 1));
    foreach (others[i])
      lookup(others[i], OP_SSN_ADD, 24'd1, 0);
    tick(60);
    wb_ready_pct = 30;
    foreach (resident[i])
      if (i % 4 == 1 || i % 4 == 2)
        snoop(resident[i]);
    tick(150);
    wb_ready_pct = 100;
    drain(40000);

    // everything once more, now from the refilled sets
    foreach (resident[i])
      lookup(resident[i], OP_READ);
    for (int set = first_set; set < first_set + sets; set++)
      lookup(qp(slice, set, 4), OP_READ);
    drain(40000);
  endtask

  // All ways of one set pending, then updates every cycle and lookups to
  // further lines of that set, which all go to the replay queue.
  task automatic replay_pressure(int slice);
    longint start;

    hold_fills = 1;
    for (int w = 0; w < 4; w++)
      lookup(qp(slice, 50, w), OP_SSN_ADD, 24'd1, 1);
    tick(20);
    for (int i = 0; i < 12; i++) begin
      update(qp(slice, 50, 4 + i % 5), pattern(qp(slice, 50, 4 + i % 5), i));
      if (i % 2 == 0)
        lookup(qp(slice, 50, 4 + i % 5), OP_SSN_ADD, 24'd1);
    end
    tick(80);
    hold_fills = 0;
    drain();
    for (int t = 0; t < 9; t++)
      lookup(qp(slice, 50, t), OP_READ);
    drain();

    // updates alone, back to back, so that only updates hold the replay room
    hold_fills = 1;
    for (int w = 0; w < 4; w++)
      lookup(qp(slice, 51, w), OP_SSN_ADD, 24'd1, 1);
    tick(20);
    for (int i = 0; i < 10; i++)
      update(qp(slice, 51, 4 + i % 4), pattern(qp(slice, 51, 4 + i % 4), i));
    tick(60);
    hold_fills = 0;
    drain();
    for (int t = 0; t < 8; t++)
      lookup(qp(slice, 51, t), OP_READ);
    drain();

    // replay_room: tracker full and two lookups already replayed, then an update and
    // two lookups offered together, which all replay without overrunning the queue
    hold_fills = 1;
    for (int set = 52; set < 64; set++)
      lookup(qp(slice, set, 1), OP_READ, 0, 1);
    lookup(qp(slice, 52, 2), OP_READ, 0, 1);
    lookup(qp(slice, 53, 2), OP_READ, 0, 1);
    tick(40);
    start = cycle + 4;
    update(qp(slice, 54, 2), pattern(qp(slice, 54, 2), 1), start);
    lookup(qp(slice, 55, 2), OP_READ, 0, 1, start);
    lookup(qp(slice, 56, 2), OP_READ, 0, 1, start);
    tick(60);
    hold_fills = 0;
    drain();
  endtask

  // Every snoop slot busy behind a held writeback stream, and two more snoops
  // that wait for a slot. A slot freed before its own line has left would take
  // a new snoop over the parked line of an older one.
  task automatic slot_reuse(int slice);
    int resident[$];

    for (int set = 0; set < 3; set++)
      for (int w = 0; w < 4; w++)
        resident.push_back(qp(slice, set, w));
    warm(resident, OP_SSN_ADD);

    hold_fills = 1;
    for (int set = 32; set < 38; set++)
      for (int w = 0; w < 4; w++)
        lookup(qp(slice, set, w), OP_SSN_ADD, 24'd1, 1);
    tick(80);
    wb_hold = 1;
    foreach (resident[i])
      snoop(resident[i], 1);
    tick(200);

    // one line leaves at a time, so a waiting snoop takes its slot before the next leaves
    for (int i = 0; i < resident.size(); i++) begin
      wb_hold = 0;
      tick();
      wb_hold = 1;
      tick(40);
    end
    wb_hold = 0;
    hold_fills = 0;
    drain();

    foreach (resident[i])
      lookup(resident[i], OP_READ);
    drain();
  endtask

  task automatic test_tracker();
    int others[$];

    power_on();
    set_base(20'h00011, 2'b01);
    for (int s = 1; s < 8; s++)
      others.push_back(qp(s, 8 + s, 0));
    warm(others);

    info("case r9_stall_replay");
    info("case r9_replay_fill");
    info("case r9_replay_order");
    fill_tracker(0, 16, 16, others);
    fill_tracker(3, 16, 8, others);
    fill_tracker(7, 24, 8, others);
    fill_delay_min = 20;
    fill_delay_max = 20;
    fill_shuffle = 0;
    for (int s = 0; s < 8; s++)
      replay_pressure(s);

    info("case r17_slot_reuse");
    for (int s = 0; s < 8; s++)
      slot_reuse(s);

    check_counters("tracker");
    info("tracker: tracker full with dirty victims in slices 0, 3 and 7, all ways of a set pending, a full waiting list, snoops with no free entry, replay queue pressure and every snoop slot busy with two snoops waiting in every slice");
  endtask

  // FILL AND SNOOP ORDER, DRIVER WRITES
  bit upd_traffic_on = 0;
  int upd_traffic_qpns[$];

  task automatic update_traffic();
    int n;
    n = 0;
    while (upd_traffic_on) begin
      @(negedge clk);
      if (update_queue.size() < 2) begin
        update(upd_traffic_qpns[n % upd_traffic_qpns.size()], pattern(upd_traffic_qpns[0], n));
        n++;
      end
    end
  endtask

  task automatic test_snoop();
    int   q;
    int   q5;
    line_t copy;

    power_on();
    set_base(20'h00020, 2'b00);
    fill_delay_min = 30;
    fill_delay_max = 30;

    for (int set = 12; set < 16; set++) begin
      upd_traffic_qpns.push_back(qp(0, set, 0));
      upd_traffic_qpns.push_back(qp(0, set, 1));
    end
    q = qp(0, 12, 2);
    q5 = qp(0, 14, 3);
    warm(upd_traffic_qpns);
    warm('{q, q5}, OP_SSN_ADD);
    upd_traffic_on = 1;
    fork
      update_traffic();
    join_none

    // r4_fill_snoop: the refetch fill, then a snoop to the line in the next cycle
    info("case r4_fill_snoop");
    chase_fill_qpn = q;
    snoop(q, 1);
    for (int i = 0; i < 40; i++) begin
      lookup(q, 3'(1 + i % 5), 24'd1, 0);
      tick(3);
    end
    drain(20000, 1);

    // a snoop while the refetch is pending, its fill after the response
    hold_fill_qpn = q;
    snoop(q, 1);
    for (int i = 0; i < 40; i++) begin
      if (i == 10)
        snoop(q, 0);
      if (i == 20)
        hold_fill_qpn = -1;
      lookup(q, OP_SSN_ADD, 24'd1, 0);
      tick(3);
    end
    drain(20000, 1);

    // a snoop queued in the block behind others, the fill of its line in the next cycle
    hold_fill_qpn = q;
    snoop(q, 1);
    tick(40);
    srsp_ready_pct = 0;
    for (int i = 0; i < 4; i++)
      snoop(qp(0, 50 + i, 7), 0);
    tick(10);
    lead_snoop_qpn = q;
    hold_fill_qpn = -1;
    tick(40);
    srsp_ready_pct = 100;
    drain(20000, 1);
    for (int i = 0; i < 4; i++)
      lookup(q, OP_SSN_ADD, 24'd1, 0);
    drain(20000, 1);

    // r5_merge_inflight: field operations every cycle while the refetched line merges
    info("case r5_merge_inflight");
    hold_fill_qpn = q;
    snoop(q, 1);
    for (int i = 0; i < 60; i++) begin
      if (i == 30)
        hold_fill_qpn = -1;
      lookup(q, 3'(1 + i % 5), 24'd1, 0);
      tick();
    end
    drain(20000, 1);

    // two snoops back to back
    snoop(q, 1);
    snoop(q, 0);
    lookup(q, OP_CREDIT_SUB, 24'd1, 0);
    drain(20000, 1);

    // a driver write, and a fill chased by a snoop that carries it back
    chase_fill_qpn = q;
    snoop_and_write(q, 1);
    for (int i = 0; i < 20; i++) begin
      lookup(q, OP_RSN_ADD, 24'd1, 0);
      tick(4);
    end
    drain(20000, 1);

    // r5_update_map: a driver write between a lookup and the scheduler's update
    info("case r5_update_map");
    lookup(q5, OP_READ, 0, 0);
    drain(20000, 1);
    copy = last_response[q5];
    driver_update(q5);
    drain(20000, 1);
    tick(LAG + 4);
    copy[23:0] = copy[23:0] + 24'd5;
    copy[191:160] = ~copy[191:160];
    update_line(q5, copy);
    tick(LAG + 4);
    lookup(q5, OP_READ, 0, 0);
    drain(20000, 1);

    // the same with the update arriving while the refetch is pending
    copy = last_response[q5];
    hold_fill_qpn = q5;
    driver_update(q5);
    tick(60);
    copy[87:64] = copy[87:64] + 24'd9;
    update_line(q5, copy);
    lookup(q5, OP_SSN_ADD, 24'd1, 0);
    tick(40);
    hold_fill_qpn = -1;
    drain(20000, 1);
    tick(LAG + 4);
    lookup(q5, OP_READ, 0, 0);
    drain(20000, 1);

    // driver writes on lines of slice 3
    for (int i = 0; i < 4; i++)
      lookup(qp(3, 20, i), OP_SSN_ADD, 24'd1, 1);
    drain(20000, 1);
    for (int i = 0; i < 4; i++) begin
      driver_update(qp(3, 20, i));
      lookup(qp(3, 20, i), OP_READ);
    end
    drain(20000, 1);
    tick(LAG + 4);
    for (int i = 0; i < 4; i++)
      lookup(qp(3, 20, i), OP_READ, 0, 0);
    drain(20000, 1);

    upd_traffic_on = 0;
    tick(4);
    drain();
    check_counters("snoop");
    info("snoop: fill and snoop back to back both ways under update traffic, double snoop, driver writes between lookup and update");
  endtask

  // WRITEBACK STREAM STALLED
  task automatic test_wbstall();
    int dirty[$];
    int hits[$];

    power_on();
    set_base(20'h00100, 2'b11);
    fill_delay_min = 40;
    fill_delay_max = 40;
    for (int set = 20; set < 26; set++)
      for (int w = 0; w < 4; w++)
        dirty.push_back(qp(0, set, w));
    for (int s = 0; s < 8; s++)
      hits.push_back(qp(s, 50, 1));
    warm(dirty, OP_SSN_ADD);
    warm(hits);

    for (int period = 0; period < 3; period++) begin
      int set;
      longint start;
      set = 20 + 2 * period;
      wb_hold = 1;
      srsp_limit = 100;
      start = cycle;

      // snoops with data and dirty victims, while hits and other snoops go on
      snoop(qp(0, set, 0), 1);
      snoop(qp(0, set + 1, 1), 1);
      lookup(qp(0, set, 4 + period), OP_SSN_ADD, 24'd1, 1);
      lookup(qp(0, set + 1, 4 + period), OP_SSN_ADD, 24'd1, 1);
      tick(30);
      for (int w = 1; w < 4; w++)
        snoop(qp(0, set, w));
      while (cycle - start < 600) begin
        if (lookup_queue.size() < 2)
          lookup(hits[below(hits.size())], OP_CREDIT_ADD, 24'd1, 0, 0, 100);
        if (snoop_queue.size() < 2 && cycle % 4 == 0)
          snoop(qp(below(8), below(64), 60 + below(4)), 0);
        tick();
      end
      while (lookup_queue.size() != 0 || snoop_queue.size() != 0)
        tick();
      tick(50);
      if (agt_wb_valid !== 1'b1)
        fail("no writeback waiting after a long stall of the writeback stream");
      wb_hold = 0;
      srsp_limit = 0;
      tick(40);
    end
    drain();
    foreach (dirty[i])
      lookup(dirty[i], OP_READ);
    drain();

    // r10_snoop_parked: a snoop to an evicted line while its parked data leaves
    info("case r10_snoop_parked");
    for (int d = 0; d < 8; d++) begin
      int set;
      int victim;
      set = 40 + d;
      victim = qp(d, set, 0);
      for (int w = 0; w < 4; w++)
        lookup(qp(d, set, w), OP_SSN_ADD, 24'd1, 1);
      drain();
      for (int w = 1; w < 4; w++)
        lookup(qp(d, set, w), OP_READ, 0, 0);
      drain();
      wb_hold = 1;
      lookup(qp(d, set, 4), OP_READ, 0, 1);
      while (evict_fifo[d].size() == 0)
        tick();
      snoop(victim);
      tick(d);
      wb_hold = 0;
      drain();
    end

    // r10_evict_snoop: evicts held in the request queue while their lines are snooped
    info("case r10_evict_snoop");
    for (int s = 0; s < 8; s++)
      for (int victim_dirty = 0; victim_dirty < 2; victim_dirty++) begin
        int first;
        first = 32 + 3 * victim_dirty;
        for (int set = first; set < first + 3; set++)
          for (int w = 0; w < 4; w++)
            lookup(qp(s, set, w), victim_dirty != 0 ? OP_SSN_ADD : OP_READ, 24'd1, 1);
        drain();
        req_ready_pct = 0;
        for (int set = first; set < first + 3; set++)
          lookup(qp(s, set, 4), OP_READ, 0, 1);
        tick(20);
        for (int set = first; set < first + 3; set++)
          for (int w = 0; w < 4; w++)
            snoop(qp(s, set, w));
        tick(100);
        req_ready_pct = 100;
        drain();
        for (int set = first; set < first + 3; set++)
          for (int w = 0; w < 5; w++)
            lookup(qp(s, set, w), OP_READ);
        drain();
      end

    check_counters("wbstall");
    info("wbstall: agt_wb_ready low 600 cycles at a time while snoops, parked evictions and hits go on, snoops behind held evicts");
  endtask

  // RESETS, EACH ALONE IN MID-TRAFFIC
  task automatic test_reset();
    logic [31:0] value;
    longint      taken;
    longint      sent_at;
    int          dirty_q;
    int          snooped_q;
    axi_cmd_t    c;

    power_on();
    set_base(20'h00055, 2'b10);
    fill_delay_min = 30;
    fill_delay_max = 90;
    for (int i = 0; i < 24; i++)
      traffic_qpns.push_back(qp(i % 8 == 0 || i % 3 == 0 ? 0 : i % 8, i % 5, i / 5));
    warm(traffic_qpns, OP_SSN_ADD);
    for (int s = 0; s < 8; s++)
      for (int t = 0; t < 2; t++)
        lookup(qp(s, 61, t), OP_SSN_ADD, 24'd1, 1);
    drain();

    // CSR reset alone: the slave drops a write whose data never came
    traffic_on = 1;
    fork
      background_traffic();
    join_none
    tick(200);
    c.write = 1;
    c.addr = CSR_BASE_LO;
    c.data = 32'h4000_0000;
    c.strb = 4'hF;
    c.w_offset = 1000;
    c.resp_wait = 0;
    axi_queue.push_back(c);
    tick(20);
    csr_rst_n = 0;
    csr_assert_at = cycle;
    measuring = 1;
    tick(16);
    taken = lookup_taken;
    if (taken == 0)
      fail("no lookup accepted while only the CSR port was in reset");
    measuring = 0;
    while (axi_results.size() != 0)
      void'(axi_results.pop_front());
    c.write = 0;
    c.addr = CSR_LKP;
    c.resp_wait = 0;
    axi_queue.push_back(c);
    while (csr_clk !== 1'b1)
      tick();
    csr_rst_n = 1;
    csr_release_at = cycle;
    while (axi_results.size() == 0)
      tick();
    begin
      axi_res_t r;
      r = axi_results.pop_front();
      if (r.aborted)
        fail("CSR read offered in the first cycle after the CSR reset was dropped");
      else if (r.data > lookup_count[0])
        fail($sformatf("LKP_0 read %0d in mid-traffic, but only %0d lookups were accepted for slice 0", r.data, lookup_count[0]));
    end

    // CSR reset again, with a read response held by rready
    tick(50);
    c.write = 0;
    c.addr = CSR_CTRL;
    c.resp_wait = 1000;
    axi_queue.push_back(c);
    tick(30);
    csr_rst_n = 0;
    csr_assert_at = cycle;
    tick(10);
    while (csr_clk !== 1'b1)
      tick();
    csr_rst_n = 1;
    csr_release_at = cycle;
    while (axi_results.size() == 0)
      tick();
    void'(axi_results.pop_front());
    csr_write(CSR_ERRINJ, 32'h0000_0060);
    tick(200);
    traffic_on = 0;
    tick(4);
    drain();
    csr_expect(CSR_BASE_LO, 32'h8000_0000, "BASE_LO after a CSR reset that cut off a write");
    csr_expect(CSR_BASE_HI, 32'h0000_0055, "BASE_HI after CSR resets");
    csr_expect(CSR_CTRL, 32'h1, "CTRL after CSR resets");
    csr_expect(CSR_ERRINJ, 32'h0000_0060, "ERRINJ written after CSR resets");
    check_counters("after CSR resets");

    // test_mode_csr_reset: in test mode the CSR reset follows its pin, so the port
    // answers soon after csr_rst_n rises
    info("case test_mode_csr_reset");
    test_mode = 1;
    tick(4);
    csr_rst_n = 0;
    csr_assert_at = cycle;
    tick(10);
    while (csr_clk !== 1'b1)
      tick();
    csr_rst_n = 1;
    c.write = 0;
    c.addr = CSR_CTRL;
    c.resp_wait = 0;
    axi_queue.push_back(c);
    sent_at = cycle;
    while (axi_results.size() == 0 && cycle - sent_at < 40)
      tick();
    if (axi_results.size() == 0)
      fail("no CSR response within 40 cycles of csr_rst_n rising in test mode");
    test_mode = 0;
    while (axi_results.size() == 0)
      tick();
    begin
      axi_res_t r;
      r = axi_results.pop_front();
      if (r.aborted || r.data != 32'h1)
        fail($sformatf("CTRL read in test mode returned %08h%0s", r.data, r.aborted ? " (aborted)" : ""));
    end

    // core reset alone with misses outstanding
    dirty_q = traffic_qpns[0];
    snooped_q = traffic_qpns[1];
    lookup(dirty_q, OP_SSN_ADD, 24'd3, 0);
    drain();
    fill_delay_min = 150;
    fill_delay_max = 150;
    traffic_on = 1;
    fork
      background_traffic();
    join_none
    for (int i = 0; i < 6; i++)
      lookup(qp(0, 60, i), OP_SSN_ADD, 24'd1, 1);
    tick(120);
    for (int s = 0; s < 8; s++)
      for (int t = 0; t < 2; t++)
        snoop(qp(s, 61, t));
    while (snoop_queue.size() > 8)
      tick();
    traffic_on = 0;
    rst_n = 0;
    core_assert_at = cycle;
    core_reset();
    tick(12);

    // offers in the first cycle after release
    lookup(dirty_q, OP_SSN_ADD, 24'd1, 1);
    update(qp(0, 60, 0), pattern(qp(0, 60, 0), 7));
    snoop(snooped_q, 0);
    c.write = 0;
    c.addr = CSR_CTRL;
    c.resp_wait = 0;
    axi_queue.push_back(c);
    while (csr_clk !== 1'b1)
      tick();
    rst_n = 1;
    core_release_at = cycle;
    wait_sweep();
    while (axi_results.size() == 0)
      tick();
    begin
      axi_res_t r;
      r = axi_results.pop_front();
      if (r.aborted || r.data != 32'h1)
        fail($sformatf("CTRL read offered at core reset release returned %08h%0s", r.data, r.aborted ? " (aborted)" : ""));
    end
    drain();
    check_reset_values_after_traffic();

    // traffic again, with ids reused after the reset
    fill_delay_min = 10;
    fill_delay_max = 40;
    for (int i = 0; i < 6; i++)
      lookup(qp(0, 60, i), OP_SSN_ADD, 24'd1);
    foreach (traffic_qpns[i])
      lookup(traffic_qpns[i], OP_CREDIT_SUB, 24'd1);
    drain();
    set_base(20'h00077, 2'b01);
    foreach (traffic_qpns[i])
      lookup(traffic_qpns[i], OP_READ);
    drain();
    check_counters("after core reset");

    // more core resets, each in a burst of lookups, updates and fills on every
    // slice and of snoops on one slice
    for (int round = 0; round < 8; round++) begin
      fill_delay_min = 5;
      fill_delay_max = 30;
      for (int i = 0; i < 48; i++) begin
        lookup(qp(i % 8, 62, i / 8 + round), OP_SSN_ADD, 24'd1);
        snoop(qp(round, 62, i % 8));
        if (i % 3 == 0)
          update(qp(i % 8, 63, i / 8), random_dev());
      end
      tick(25 + 3 * round);
      rst_n = 0;
      core_assert_at = cycle;
      core_reset();
      tick(4 + round % 3);
      while (csr_clk !== 1'b1)
        tick();
      rst_n = 1;
      core_release_at = cycle;
      wait_sweep();
      tick(100);
      check_counters("after a core reset in a burst");
      for (int i = 0; i < 8; i++)
        lookup(qp(i, 62, 0), OP_READ, 0, 1);
      drain();
    end

    info("case reset_write");
    reset_write();
    info("reset: CSR reset alone twice in mid-traffic, core reset alone with misses outstanding and in bursts, offers in the first cycle after each, each reset alone after an odd number of writes");
  endtask

  task automatic check_reset_values_after_traffic();
    csr_expect(CSR_BASE_LO, 32'h0, "BASE_LO after core reset");
    csr_expect(CSR_BASE_HI, 32'h0, "BASE_HI after core reset");
    csr_expect(CSR_ERRINJ, 32'h0, "ERRINJ after core reset");
    csr_expect(CSR_STATUS, 32'h1, "STATUS after core reset");
    check_counters("after core reset, first accesses");
  endtask

  // REGISTERS, FLUSH AND ERRORS
  // Flush, offer lookups to the given lines while it runs, and check that
  // lookups stay held off until every line owned before it has been given up.
  localparam int FLUSH_HOLD_CYCLES = 600;

  task automatic flush_and_check(int probes[$]);
    logic [31:0] value;
    longint      start;

    csr_write(CSR_CTRL, 32'h3);
    start = csr_done_at;
    flush_start = start;
    flush_ready_at = -1;
    while (cycle < start + CSR_ACT_CYCLES)
      tick();
    flush_watch = 1;
    foreach (probes[i])
      lookup(probes[i], OP_READ, 0, 1);

    // A read shows the status of at most four cycles before its response. The flush
    // completes lines in fill or refetch pending, so it must still be busy while their
    // fills are held, and they are granted FLUSH_HOLD_CYCLES into the flush.
    value = 32'h2;
    while (value[1]) begin
      csr_read(CSR_STATUS, value);
      if (value[1] && flush_ready_at >= 0 && csr_done_at - 4 > flush_ready_at + 2)
        fail("lookup ready rose while STATUS still shows the flush busy");
      if (!value[1] && hold_fills && fills_waiting != 0)
        fail($sformatf("flush done with %0d fills still held", fills_waiting));
      if (value[1] && hold_fills && cycle - start > FLUSH_HOLD_CYCLES)
        hold_fills = 0;
      if (cycle - start > 5000) begin
        fail("flush still busy after 5000 cycles");
        break;
      end
    end
    while (flush_ready_at < 0 && cycle - start < 5000)
      tick();
    flush_watch = 0;
    hold_fills = 0;
    drain();
    csr_expect(CSR_CTRL, 32'h1, "CTRL after flush");
    foreach (entries[k])
      if (entries[k].held && entries[k].ok_fill_at < start)
        fail($sformatf("QP %06h still owned by the device after the flush", k));
  endtask

  task automatic test_csr();
    logic [31:0] value;
    int          lines[$];
    int          dirty[$];
    int          q;
    int          qe;
    int          qr;
    int          qy;
    int          q0;
    int          hits[$];
    longint      t;

    power_on();
    check_reset_values("reset value");

    // read-write registers, strobes, read-only and unmapped registers
    csr_write(CSR_BASE_LO, 32'hFFFF_FFFF);
    csr_expect(CSR_BASE_LO, 32'hC000_0000, "BASE_LO keeps bits 31:30 only");
    csr_write(CSR_BASE_LO, 32'h0000_0000, 4'h7);
    csr_expect(CSR_BASE_LO, 32'hC000_0000, "BASE_LO write without byte 3");
    csr_write(CSR_BASE_LO, 32'h4000_0000, 4'h8, -2);
    csr_expect(CSR_BASE_LO, 32'h4000_0000, "BASE_LO byte 3 with data ahead of the address");
    csr_write(CSR_BASE_HI, 32'hFFFF_FFFF, 4'hF, 3, 2);
    csr_expect(CSR_BASE_HI, 32'h000F_FFFF, "BASE_HI keeps bits 19:0");
    csr_write(CSR_BASE_HI, 32'h0000_0000, 4'h2);
    csr_expect(CSR_BASE_HI, 32'h000F_00FF, "BASE_HI byte 1");
    csr_write(CSR_BASE_HI, 32'h0000_0000, 4'h4);
    csr_expect(CSR_BASE_HI, 32'h0000_00FF, "BASE_HI byte 2");
    csr_write(CSR_BASE_HI, 32'h0000_0012, 4'h1);
    csr_expect(CSR_BASE_HI, 32'h0000_0012, "BASE_HI byte 0");
    ctx_base = {20'h00012, 2'b01, 30'h0};
    csr_write(CSR_ID, 32'h0);
    csr_write(CSR_STATUS, 32'hFFFF_FFFF);
    csr_write(CSR_ERRQPN, 32'hFFFF_FFFF);
    csr_write(CSR_LKP + 12'h030, 32'hFFFF_FFFF);
    csr_write(CSR_SNP + 12'h070, 32'hFFFF_FFFF);
    csr_write(12'h020, 32'hFFFF_FFFF);
    csr_write(12'hFFC, 32'hFFFF_FFFF);
    csr_write(12'h180, 32'hFFFF_FFFF);
    csr_expect(CSR_ID, ID_VALUE, "ID is read-only");
    csr_expect(CSR_STATUS, 32'h1, "STATUS is read-only");
    csr_expect(CSR_ERRQPN, 32'h0, "ERRQPN is read-only");
    csr_expect(CSR_LKP + 12'h030, 32'h0, "LKP_3 is read-only");
    csr_expect(CSR_SNP + 12'h070, 32'h0, "SNP_7 is read-only");
    csr_expect(12'h020, 32'h0, "unmapped register");
    csr_expect(12'hFFC, 32'h0, "unmapped register");
    csr_expect(12'h180, 32'h0, "unmapped register");
    csr_read(CSR_CTRL, value, 3);
    if (value != 32'h1)
      fail($sformatf("CTRL reads %08h with a late rready", value));

    // enable off: lookups and updates wait, snoops go on
    for (int s = 0; s < 8; s++)
      lines.push_back(qp(s, 11, 0));
    warm(lines, OP_SSN_ADD);
    csr_write(CSR_CTRL, 32'h0);
    while (cycle < csr_done_at + CSR_ACT_CYCLES)
      tick();
    hold_off = 1;
    csr_expect(CSR_CTRL, 32'h0, "CTRL enable off");
    foreach (lines[i]) begin
      lookup(lines[i], OP_SSN_ADD, 24'd1, 0);
      update(lines[i], pattern(lines[i], 3));
      snoop(qp(i, 12, 3), 0);
    end
    tick(100);
    if (snoop_queue.size() != 0 || lookup_queue.size() != lines.size() - 1)
      fail($sformatf("with enable off: %0d snoops and %0d lookups still queued", snoop_queue.size(), lookup_queue.size()));
    hold_off = 0;
    csr_write(CSR_CTRL, 32'h1, 4'h1);
    drain();

    // flush with dirty, clean and pending lines in every slice
    for (int s = 0; s < 8; s++)
      for (int w = 0; w < 3; w++)
        lines.push_back(qp(s, 12 + w, w));
    warm(lines, OP_READ);
    foreach (lines[i])
      if (i % 2 == 0)
        lookup(lines[i], OP_MSN_ADD, 24'd4, 0);
    drain();
    hold_fills = 1;
    for (int s = 0; s < 8; s++)
      lookup(qp(s, 20, 1), OP_SSN_ADD, 24'd1, 1);
    tick(30);
    flush_and_check(lines);

    // flush_last_way: slice 0 finishes last, delayed by the writebacks of its dirty
    // lines, and its last way holds a line that must be given up before lookups resume
    info("case flush_last_way");
    lines.delete();
    for (int w = 0; w < 4; w++)
      lines.push_back(qp(0, 63, w));
    warm(lines, OP_READ);
    for (int set = 0; set < 12; set++)
      dirty.push_back(qp(0, set, 5));
    warm(dirty, OP_SSN_ADD);
    flush_and_check({lines, dirty});
    check_counters("after flush");

    // tag parity error injected in each slice, the first one kept in the log
    for (int s = 0; s < 8; s++) begin
      q = qp(s, 30, 0);
      lookup(q, OP_READ, 0, 1);
      drain();
      csr_write(CSR_ERRINJ, {25'h0, 3'(s), 4'h1});
      csr_read(CSR_ERRINJ, value);
      if (value[31:1] != {25'h0, 3'(s), 3'h0})
        fail($sformatf("ERRINJ armed for slice %0d reads %08h", s, value));
      update(q, pattern(q, 9));
      drain();
      csr_expect(CSR_ERRINJ, {25'h0, 3'(s), 4'h0}, "ERRINJ once used");
      expect_parity_loss(q, 1);
      lookup(q, OP_SSN_ADD, 24'd1, 1);
      drain();
      if (entry(q).parity_loss)
        fail($sformatf("no read own after the tag parity error in slice %0d", s));
      expect_parity_loss(q, 0);
      for (int t = 1; t < 6; t++)
        lookup(qp(s, 30, t), OP_SSN_ADD, 24'd1);
      lookup(q, OP_READ);
      drain();
      if (s == 0) begin
        q0 = q;
        csr_expect(CSR_ERRLOG, 32'h0000_0003, "ERRLOG after a tag parity error in slice 0");
        csr_expect(CSR_ERRQPN, 32'(q), "ERRQPN after a tag parity error");
      end else if (s == 5) begin
        csr_expect(CSR_ERRLOG, 32'h0000_0003, "ERRLOG keeps the first error");
        csr_expect(CSR_ERRQPN, 32'(q0), "ERRQPN keeps the first error");
        csr_write(CSR_ERRLOG, 32'h0000_0000);
        csr_expect(CSR_ERRLOG, 32'h0000_0003, "ERRLOG written with 0");
        clear_error_log();
      end else if (s > 5) begin
        csr_expect(CSR_ERRLOG, {25'h0, 3'(s), 4'h3}, $sformatf("ERRLOG after a tag parity error in slice %0d", s));
        csr_expect(CSR_ERRQPN, 32'(q), "ERRQPN after a tag parity error");
        clear_error_log();
      end
    end
    csr_expect(CSR_ERRLOG, 32'h0000_0000, "ERRLOG cleared");

    // one entry in the log for each parity error, none while the slice is idle after it
    for (int s = 0; s < 8; s++) begin
      q = qp(s, 32, 0);
      lookup(q, OP_READ, 0, 1);
      drain();
      csr_write(CSR_ERRINJ, {25'h0, 3'(s), 4'h1});
      update(q, pattern(q, 11));
      drain();
      expect_parity_loss(q, 1);
      lookup(q, OP_CREDIT_ADD, 24'd1, 1);
      drain();
      expect_parity_loss(q, 0);
      csr_expect(CSR_ERRLOG, {25'h0, 3'(s), 4'h3}, $sformatf("ERRLOG after a tag parity error in slice %0d", s));
      clear_error_log();
      tick(CSR_ACT_CYCLES + 10);
      csr_expect(CSR_ERRLOG, 32'h0000_0000, $sformatf("ERRLOG cleared while slice %0d is idle after its parity error", s));
    end

    // parity_each_way: a parity error on each line of a full set in every slice, so
    // that every way of the tag compare sees one
    info("case parity_each_way");
    for (int s = 0; s < 8; s++) begin
      lines.delete();
      for (int w = 0; w < 4; w++)
        lines.push_back(qp(s, 33, w));
      warm(lines, OP_READ);
      foreach (lines[i]) begin
        csr_write(CSR_ERRINJ, {25'h0, 3'(s), 4'h1});
        update(lines[i], pattern(lines[i], 13));
        drain();
        expect_parity_loss(lines[i], 1);
        lookup(lines[i], OP_CREDIT_ADD, 24'd1, 1);
        drain();
        if (entry(lines[i]).parity_loss)
          fail($sformatf("no read own after the tag parity error on QP %06h", lines[i]));
        expect_parity_loss(lines[i], 0);
        csr_expect(CSR_ERRLOG, {25'h0, 3'(s), 4'h3}, $sformatf("ERRLOG after a tag parity error on QP %06h", lines[i]));
        clear_error_log();
      end
    end

    // fill with error status for a miss with lookups and an update waiting
    qe = qp(0, 31, 0);
    fail_next_fill(qe);
    lookup(qe, OP_SSN_ADD, 24'd1, 3);
    update(qe, pattern(qe, 1));
    lookup(qe, OP_CREDIT_ADD, 24'd1, 3);
    lookup(qe, OP_READ, 0, 3);
    drain();
    csr_expect(CSR_ERRLOG, 32'h0000_0005, "ERRLOG after a fill error in slice 0");
    csr_expect(CSR_ERRQPN, 32'(qe), "ERRQPN after a fill error");
    lookup(qe, OP_READ, 0, 1);
    drain();
    clear_error_log();

    // fill with error status for a refetch: the copy stays and is refetched
    qr = qp(6, 31, 0);
    lookup(qr, OP_SSN_ADD, 24'd1, 1);
    drain();
    snoop(qr, 1);
    fail_next_fill(qr);
    for (int i = 0; i < 20; i++) begin
      lookup(qr, OP_SSN_ADD, 24'd1, 0);
      tick(5);
    end
    drain();
    csr_expect(CSR_ERRLOG, 32'h0000_0065, "ERRLOG after a refetch fill error in slice 6");
    csr_expect(CSR_ERRQPN, 32'(qr), "ERRQPN after a refetch fill error");
    clear_error_log();
    csr_expect(CSR_ERRLOG, 32'h0000_0000, "ERRLOG cleared");

    // refetch_error_entries: a refetch fill with error on each entry a snoop can take
    // in slice 0. The next round's snoop finds the line owned only if it was refetched.
    info("case refetch_error_entries");
    qr = qp(0, 60, 0);
    lookup(qr, OP_SSN_ADD, 24'd1, 1);
    drain();
    for (int k = 0; k < 12; k++) begin
      hold_fills = 1;
      for (int i = 0; i < k; i++)
        lookup(qp(0, 41 + i, k), OP_READ, 0, 1);
      while (lookup_queue.size() != 0)
        tick();
      tick(20);
      snoop(qr, 1);
      fail_next_fill(qr);
      tick(20);
      hold_fills = 0;
      t = cycle;
      while (!entry(qr).held && cycle - t < 2000)
        tick();
      drain();
    end
    snoop(qr, 1);
    drain();
    csr_expect(CSR_ERRLOG, 32'h0000_0005, "ERRLOG after refetch fill errors in slice 0");
    csr_expect(CSR_ERRQPN, 32'(qr), "ERRQPN after refetch fill errors in slice 0");
    clear_error_log();

    // error_release_stall: a fill error drops an update waiting in slice 0 while every
    // slice wants the return stream. The next update to slice 0 comes a cycle later in
    // each round and must still take effect.
    info("case error_release_stall");
    qe = qp(0, 34, 1);
    qy = qp(0, 35, 0);
    for (int set = 36; set < 40; set++)
      hits.push_back(qp(0, set, 0));
    warm({qy, hits}, OP_SSN_ADD);
    for (int round = 0; round < 16; round++) begin
      hold_fills = 1;
      hold_fill_qpn = qe;
      for (int s = 1; s < 8; s++)
        for (int i = 0; i < 10; i++)
          lookup(qp(s, 44 + round % 4, 2 + round), OP_READ, 0, 1);
      fail_next_fill(qe);
      update(qe, pattern(qe, round));
      while (lookup_queue.size() != 0 || update_queue.size() != 0)
        tick();
      tick(30);
      hold_fills = 0;
      for (int i = 0; i < 48; i++)
        lookup(hits[i % 4], OP_READ, 0, 0);
      tick(8);
      hold_fill_qpn = -1;
      update(qy, pattern(qy, 50 + round), cycle + round);
      drain();
      lookup(qy, OP_READ, 0, 0);
      drain();
      if (round == 0) begin
        csr_expect(CSR_ERRLOG, 32'h0000_0005, "ERRLOG after a fill error in slice 0");
        csr_expect(CSR_ERRQPN, 32'(qe), "ERRQPN after a fill error");
      end
    end
    clear_error_log();

    check_counters("csr");
    info("csr: every register, strobes, enable, flushes, parity injection in every slice, fill errors for misses and refetches");
  endtask

  // RANDOM TRAFFIC
  // Every cycle for a while, lookups and updates on a few lines of one slice,
  // half of them misses, so that its queues and tracker fill up.
  task automatic flood(int slice, int cycles);
    for (int i = 0; i < cycles; i++) begin
      int q;
      q = qp(slice, 5 + below(2), below(6));
      if (lookup_queue.size() < 2)
        lookup(q, 3'(below(6)), 24'(below(4)));
      if (update_queue.size() < 2 && i % 2 == 0)
        update(qp(slice, 5 + below(2), below(6)), random_dev());
      if (snoop_queue.size() < 2 && i % 8 == 0)
        snoop(qp(slice, 5 + below(2), below(6)));
      tick();
    end

    // updates every cycle, most of them to lines that are not resident
    for (int i = 0; i < cycles / 2; i++) begin
      if (update_queue.size() < 2)
        update(qp(slice, 7 + below(2), below(12)), random_dev());
      if (lookup_queue.size() < 2 && i % 3 == 0)
        lookup(qp(slice, 7 + below(2), below(12)), OP_SSN_ADD, 24'd1);
      tick();
    end
  endtask

  // Odd seeds spread the QPs over every slice, even seeds crowd slice 0.
  task automatic test_random();
    int          pool[$];
    longint      start;
    int          cycles;
    logic [31:0] value;
    int unsigned last_lkp;
    bit          spread;

    power_on();
    set_base(20'(below(1 << 20)), 2'(below(4)));
    if (!$value$plusargs("length=%d", cycles))
      cycles = 6000;
    spread = seed_value % 2 == 1;

    if (spread) begin
      for (int s = 0; s < 8; s++)
        for (int i = 0; i < 12; i++)
          pool.push_back(qp(s, 2 * s + i % 2, below(6)));
    end else begin
      for (int i = 0; i < 24; i++)
        pool.push_back(qp(0, below(3), below(8)));
      for (int i = 0; i < 16; i++)
        pool.push_back(qp(1 + below(7), below(4), below(6)));
    end
    fill_delay_min = 5;
    fill_delay_max = 150;
    fill_shuffle = 1;
    fill_error_pct = 1;
    req_ready_pct = 70 + below(31);
    srsp_ready_pct = 70 + below(31);
    wb_ready_pct = 50 + below(51);

    start = cycle;
    last_lkp = 0;
    while (cycle - start < cycles) begin
      int q;
      q = pool[below(pool.size())];
      if (lookup_queue.size() < 3 && chance(60))
        lookup(q, 3'(below(8)), chance(10) ? 24'(rand32()) : 24'(below(4)));
      if (update_queue.size() < 2 && chance(12))
        update(pool[below(pool.size())], chance(50) ? random_dev() : pattern(q, below(4)));
      if (snoop_queue.size() < 2 && chance(6)) begin
        if (chance(70))
          snoop(pool[below(pool.size())]);
        else if (chance(50))
          snoop_outside(q);
        else
          snoop(qp(below(8), below(64), 30 + below(8)));
      end
      if (chance(1) && entry(q).driver_waiting == 0)
        driver_update(q);
      if (chance(1) && !wb_hold)
        wb_hold = 1;
      else if (wb_hold && chance(2))
        wb_hold = 0;
      if ((cycle - start) % 1500 == 700) begin
        csr_read(CSR_LKP, value);
        if (value > lookup_count[0] || value < last_lkp)
          fail($sformatf("LKP_0 read %0d in mid-traffic, outside %0d to %0d", value, last_lkp, lookup_count[0]));
        last_lkp = value;
      end
      if (cycle - start == cycles / 3) begin
        csr_write(CSR_CTRL, 32'h0);
        tick(60);
        csr_write(CSR_CTRL, 32'h1);
      end
      if (cycle - start == 2 * cycles / 3)
        csr_write(CSR_CTRL, 32'h3);
      tick();
    end
    wb_hold = 0;
    fill_delay_min = 40;
    fill_delay_max = 200;
    for (int s = 0; s < 8; s++)
      flood(s, 150);
    drain(40000);
    check_counters("random");
    info($sformatf("random: %0d cycles of mixed traffic on %0d QPs, backpressure, error fills, driver writes, then each slice flooded",
                   cycles, pool.size()));
  endtask

  // SECOND REVIEW CASES
  task automatic wait_lookups_taken(int limit = 2000);
    longint start;
    start = cycle;
    while (lookup_queue.size() != 0 || update_queue.size() != 0 || lookup_offer || update_offer) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("lookups and updates not accepted within %0d cycles", limit));
        report_open();
        finish_run();
      end
    end
  endtask

  task automatic wait_fills_queued(int count, int limit = 2000);
    longint start;
    start = cycle;
    while (fills_waiting < count) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("only %0d of %0d read owns sent within %0d cycles", fills_waiting, count, limit));
        report_open();
        finish_run();
      end
    end
  endtask

  task automatic csr_reset_alone();
    csr_rst_n = 0;
    csr_assert_at = cycle;
    tick(10);
    while (csr_clk !== 1'b1)
      tick();
    csr_rst_n = 1;
    csr_release_at = cycle;
    tick(2 * CSR_RELEASE_CYCLES + 4);
  endtask

  task automatic core_reset_alone();
    rst_n = 0;
    core_assert_at = cycle;
    core_reset();
    tick(12);
    while (csr_clk !== 1'b1)
      tick();
    rst_n = 1;
    core_release_at = cycle;
    wait_sweep();
  endtask

  // SNOOPS WHILE THE HOST WITHHOLDS FILLS
  // The host holds back every fill until its snoops are answered, with the
  // tracker of slice 0 full of misses. Refetch entries, then snoop slots,
  // then slots freed by their data must answer every snoop.
  task automatic test_snoop_hold();
    int     resident[$];
    longint start;

    power_on();
    set_base(20'h00031, 2'b10);
    fill_delay_min = 20;
    fill_delay_max = 20;
    for (int set = 16; set < 20; set++)
      for (int w = 0; w < 4; w++)
        resident.push_back(qp(0, set, w));
    warm(resident, OP_SSN_ADD);

    for (int round = 0; round < 3; round++) begin
      hold_fills = 1;
      fills_wait_snoops = 1;
      for (int i = 0; i < 18; i++)
        lookup(qp(0, 24 + i, 8 + round), OP_SSN_ADD, 24'd1, 1);
      wait_fills_queued(12);
      tick(40);

      srsp_limit = 300;
      wb_ready_pct = round == 2 ? 30 : 100;
      foreach (resident[i])
        if (i < 10 + 2 * round)
          snoop(resident[i], 1);
      start = cycle;
      while ((snoop_queue.size() != 0 || snoop_offer || snoop_unanswered()) && cycle - start < 1500)
        tick();
      if (snoop_queue.size() != 0 || snoop_offer || snoop_unanswered())
        fail($sformatf("snoops to lines of slice 0 unanswered after %0d cycles with every fill withheld", cycle - start));
      else
        info($sformatf("snoop_hold: %0d snoops answered in %0d cycles with %0d fills withheld",
                       10 + 2 * round, cycle - start, fills_waiting));

      hold_fills = 0;
      wb_ready_pct = 100;
      drain(6000);
      srsp_limit = 0;
      fills_wait_snoops = 0;
      foreach (resident[i])
        lookup(resident[i], OP_SSN_ADD, 24'd1);
      drain();
    end
    check_counters("snoop_hold");
  endtask

  // EVICT AND SNOOP CROSSING
  // A dirty victim's evict meets a snoop to its line, either accepted by the
  // agent or still in the request queue, while its data is held. The driver
  // writes once the host owns the line, and the next fill carries that write.
  task automatic test_evict_cross();
    power_on();
    set_base(20'h00045, 2'b01);
    fill_delay_min = 16;
    fill_delay_max = 16;
    wb_log = 1;
    evict_order_check = 1;

    for (int k = 0; k < 16; k++) begin
      int       slice;
      int       set;
      int       victim;
      int       version;
      bit       in_queue;
      longint   start;
      wb_seen_t snoop_data[$];
      wb_seen_t evict_data[$];

      slice = k % 8;
      set = 44 + k / 8;
      victim = qp(slice, set, 0);
      in_queue = k >= 8;
      for (int w = 0; w < 4; w++)
        lookup(qp(slice, set, w), OP_SSN_ADD, 24'(k + 1), 1);
      drain();
      for (int w = 1; w < 4; w++)
        lookup(qp(slice, set, w), OP_READ, 0, 0);
      drain();

      wb_seen.delete();
      wb_hold = 1;
      if (in_queue)
        req_ready_pct = 0;
      lookup(qp(slice, set, 4), OP_READ, 0, 1);
      start = cycle;
      if (in_queue)
        tick(30);
      else
        while (evict_fifo[slice].size() == 0 && cycle - start < 200)
          tick();
      if (!in_queue && evict_fifo[slice].size() == 0)
        fail($sformatf("no dirty evict for QP %06h", victim));

      version = entry(victim).version;
      srsp_limit = 200;
      snoop_and_write(victim, 1);
      tick(40);
      req_ready_pct = 100;
      start = cycle;
      while ((snoop_queue.size() != 0 || snoop_offer || snoop_unanswered()) && cycle - start < 200)
        tick();
      if (snoop_unanswered())
        fail($sformatf("snoop to QP %06h in evict pending unanswered while the writeback stream is held", victim));
      if (evict_fifo[slice].size() == 0 || wb_seen.size() != 0)
        fail($sformatf("writeback data of QP %06h left while the writeback stream was held", victim));

      wb_hold = 0;
      drain();
      srsp_limit = 0;
      foreach (wb_seen[i])
        if (wb_seen[i].qpn == victim) begin
          if (wb_seen[i].snp)
            snoop_data.push_back(wb_seen[i]);
          else
            evict_data.push_back(wb_seen[i]);
        end
      if (snoop_data.size() != 1 || evict_data.size() != 1)
        fail($sformatf("QP %06h: %0d snoop and %0d evict writebacks, expected one of each",
                       victim, snoop_data.size(), evict_data.size()));
      else if (snoop_data[0].data != evict_data[0].data)
        fail($sformatf("QP %06h: snoop data and evict data of the parked line differ", victim));
      if (entry(victim).version != version + 1)
        fail($sformatf("QP %06h: the driver write did not happen", victim));

      // the line comes back with the driver's write, and the next snoop takes it again
      tick(2);
      lookup(victim, OP_SSN_ADD, 24'd1, 1);
      drain();
      snoop(victim, 1);
      lookup(victim, OP_READ);
      drain();
    end
    wb_log = 0;
    evict_order_check = 0;
    check_counters("evict_cross");
  endtask

  // RETURN GRANTS REFUSED AROUND SAME-QP WRITES
  // Slices 1 to 7 answer bursts of waiting lookups when their fills are let
  // go, so slice 0 is refused return grants while two writes to one line and
  // another operation pass S4 to S6 back to back.
  task automatic test_s4_stall();
    int qa;
    int qb;
    int qc;
    int iter;

    power_on();
    set_base(20'h00052, 2'b00);
    fill_delay_min = 10;
    fill_delay_max = 10;
    qa = qp(0, 1, 0);
    qb = qp(0, 2, 0);
    qc = qp(0, 1, 1);
    warm('{qa, qb, qc}, OP_SSN_ADD);
    worst_hit_latency = 0;
    best_hit_latency = 1_000_000;

    iter = 0;
    for (int shape = 0; shape < 4; shape++)
      for (int off = 0; off < 40; off += shape == 0 ? 1 : 2) begin
        longint t0;
        hold_fills = 1;
        for (int s = 1; s < 8; s++)
          for (int i = 0; i < 4; i++)
            lookup(qp(s, 8 + iter % 48, 4 + iter / 48), i % 2 == 0 ? OP_CREDIT_ADD : OP_READ, 24'd1, 1);
        wait_lookups_taken();
        wait_fills_queued(7);
        t0 = cycle + 2;
        case (shape)
          0: begin
            lookup(qa, OP_SSN_ADD, 24'd1, 0, t0 + off);
            lookup(qb, OP_READ, 0, 0, t0 + off + 1);
            lookup(qa, OP_SSN_ADD, 24'd1, 0, t0 + off + 2);
          end
          1: begin
            lookup(qa, OP_SSN_ADD, 24'd1, 0, t0 + off);
            lookup(qa, OP_SSN_ADD, 24'd2, 0, t0 + off + 1);
            lookup(qb, OP_MSN_ADD, 24'd1, 0, t0 + off + 2);
          end
          2: begin
            lookup(qa, OP_SSN_ADD, 24'd1, 0, t0 + off);
            update(qb, pattern(qb, iter), t0 + off + 1);
            lookup(qa, OP_SSN_ADD, 24'd1, 0, t0 + off + 2);
          end
          default: begin
            update(qa, pattern(qa, iter), t0 + off);
            lookup(qc, OP_RSN_ADD, 24'd1, 0, t0 + off + 1);
            lookup(qa, OP_SSN_ADD, 24'd1, 0, t0 + off + 2);
          end
        endcase
        lookup(qa, OP_READ, 0, 0, t0 + off + 3);
        while (cycle < t0)
          tick();
        hold_fills = 0;
        drain();
        iter++;
      end
    info($sformatf("s4_stall: %0d rounds, hits in slice 0 answered in %0d to %0d cycles", iter, best_hit_latency, worst_hit_latency));
    if (worst_hit_latency <= 11)
      fail("no hit was held up by the return stream, so the case was not reached");
    check_counters("s4_stall");
  endtask

  // UPDATE, THEN LOOKUP ON ONE QP
  // The later lookup sees the update, with the write stream busy with fills,
  // in the same cycle, and with the update replayed on a full tracker.
  task automatic test_upd_order();
    int q;
    int iter;

    power_on();
    set_base(20'h00061, 2'b11);
    fill_delay_min = 10;
    fill_delay_max = 10;
    q = qp(0, 1, 0);
    warm('{q}, OP_SSN_ADD);

    iter = 0;
    for (int same = 0; same < 2; same++)
      for (int off = 0; off < 16; off++) begin
        longint t0;
        hold_fills = 1;
        for (int i = 0; i < 14; i++)
          lookup(qp(i % 8, 10 + iter % 40, 4 + iter / 40 + (i / 8) * 8), OP_READ, 0, 1);
        wait_lookups_taken();
        wait_fills_queued(14);
        t0 = cycle + 2;
        update(q, pattern(q, iter), t0 + off);
        lookup(q, OP_SSN_ADD, 24'd1, 0, t0 + off + 1 - same);
        lookup(q, OP_SSN_ADD, 24'd1, 0, t0 + off + 2);
        lookup(q, OP_READ, 0, 0, t0 + off + 6);
        while (cycle < t0)
          tick();
        hold_fills = 0;
        drain();
        iter++;
      end

    for (int d = 0; d < 4; d++) begin
      int qn;
      longint t;
      hold_fills = 1;
      for (int i = 0; i < 16; i++)
        lookup(qp(0, 20 + i, 8 + d), OP_READ, 0, 1);
      tick(40);
      qn = qp(0, 50 + d, 9);
      t = cycle + 2;
      update(qn, pattern(qn, d), t);
      lookup(qn, OP_SSN_ADD, 24'd1, -1, t + d);
      lookup(qn, OP_READ, 0, -1, t + d + 1);
      tick(60);
      hold_fills = 0;
      drain();
      lookup(qn, OP_READ, 0, 0);
      drain();
    end
    check_counters("upd_order");
  endtask

  // LOOKUP, THEN UPDATE ON ONE QP
  // The earlier lookup does not see the later update: alone, behind lookups
  // queued for a busy slice, with the write stream busy, and on a full tracker.
  task automatic test_lkp_order();
    int q;
    int iter;
    longint t;

    power_on();
    set_base(20'h00066, 2'b10);
    fill_delay_min = 10;
    fill_delay_max = 10;
    q = qp(0, 1, 0);
    warm('{q}, OP_SSN_ADD);

    info("case lkp_then_upd");
    for (int d = 1; d <= 6; d++) begin
      t = cycle + 4;
      lookup(q, OP_SSN_ADD, 24'(d), 0, t);
      update(q, pattern(q, d), t + d);
      lookup(q, OP_READ, 0, 0, t + d + 6);
      drain();
    end

    info("case lkp_queue");
    for (int d = 0; d < 6; d++) begin
      t = cycle + 4;
      for (int i = 0; i < 10; i++)
        lookup(q, OP_SSN_ADD, 24'd1, 0, t + i);
      update(q, pattern(q, 10 + d), t + 2 + d);
      lookup(q, OP_READ, 0, 0, t + 12);
      drain();
    end

    info("case lkp_stream");
    iter = 0;
    for (int off = 0; off < 12; off++) begin
      longint t0;
      hold_fills = 1;
      for (int i = 0; i < 14; i++)
        lookup(qp(i % 8, 10 + iter % 40, 4 + iter / 40 + (i / 8) * 8), OP_READ, 0, 1);
      wait_lookups_taken();
      wait_fills_queued(14);
      t0 = cycle + 2;
      lookup(q, OP_SSN_ADD, 24'd1, 0, t0 + off);
      update(q, pattern(q, 20 + iter), t0 + off + 1);
      lookup(q, OP_READ, 0, 0, t0 + off + 6);
      while (cycle < t0)
        tick();
      hold_fills = 0;
      drain();
      iter++;
    end

    info("case lkp_replay");
    for (int d = 1; d <= 3; d++) begin
      int qn;
      hold_fills = 1;
      for (int i = 0; i < 16; i++)
        lookup(qp(0, 20 + i, 8 + d), OP_READ, 0, 1);
      tick(40);
      qn = qp(0, 50 + d, 9);
      t = cycle + 2;
      lookup(qn, OP_SSN_ADD, 24'd1, -1, t);
      update(qn, pattern(qn, d), t + d);
      lookup(qn, OP_READ, 0, -1, t + d + 1);
      tick(60);
      hold_fills = 0;
      drain();
      lookup(qn, OP_READ, 0, 0);
      drain();
    end
    check_counters("lkp_order");
  endtask

  // REPLAY AND FILLS
  // With the tracker full, lookups to further absent lines replay and updates
  // to absent lines wait at the write port. Each fill must still be taken.
  task automatic test_replay_fill();
    power_on();
    set_base(20'h00073, 2'b01);
    fill_delay_min = 30;
    fill_delay_max = 30;

    for (int round = 0; round < 6; round++) begin
      int slice;
      slice = round % 3 == 0 ? 0 : 3 * round % 8;
      hold_fills = round % 2 == 0;
      for (int i = 0; i < 14; i++)
        lookup(qp(slice, 2 + i, 10 + round), OP_SSN_ADD, 24'd1, 1);
      for (int i = 0; i < 6; i++)
        lookup(qp(slice, 20 + i, 10 + round), OP_READ, 0, 1);
      for (int i = 0; i < 8; i++)
        update(qp(slice, 30 + i, 10 + round), random_dev());
      for (int i = 0; i < 6; i++)
        lookup(qp(slice, 20 + i, 10 + round), OP_CREDIT_ADD, 24'd1);
      tick(150);
      hold_fills = 0;
      drain(3000);
    end

    // updates to absent lines in every cycle while fills come back
    fill_delay_min = 40;
    fill_delay_max = 60;
    for (int i = 0; i < 400; i++) begin
      if (update_queue.size() < 2)
        update(qp(0, 40 + below(16), 20 + below(12)), random_dev());
      if (lookup_queue.size() < 2 && i % 2 == 0)
        lookup(qp(0, 40 + below(16), 20 + below(12)), OP_SSN_ADD, 24'd1);
      tick();
    end
    drain(4000);
    check_counters("replay_fill");
  endtask

  // RESET OF ONE DOMAIN AFTER AN ODD NUMBER OF CSR WRITES
  // Each reset alone follows a write whose repetition would show: an armed
  // parity error, a flush, and table base writes.
  task automatic reset_write();
    int q0;
    int q1;
    int q2;
    int q7;
    int evicts;
    logic [31:0] value;
    longint start;

    power_on();
    set_base(20'h00088, 2'b10);
    q0 = qp(0, 9, 0);
    q1 = qp(1, 9, 0);
    q2 = qp(1, 9, 1);
    q7 = qp(7, 9, 0);
    warm('{q0, q2, q7}, OP_SSN_ADD);
    warm('{q1}, OP_READ);

    // third write: a parity error armed for slice 1 and used
    csr_write(CSR_ERRINJ, 32'h0000_0011);
    tick(CSR_ACT_CYCLES);
    update(q1, pattern(q1, 1));
    drain();
    expect_parity_loss(q1, 1);
    lookup(q1, OP_SSN_ADD, 24'd1, 1);
    drain();
    expect_parity_loss(q1, 0);
    csr_expect(CSR_ERRINJ, 32'h0000_0010, "ERRINJ once used");

    csr_reset_alone();
    tick(20);
    csr_expect(CSR_ERRINJ, 32'h0000_0010, "ERRINJ after a CSR reset alone, three writes");
    csr_expect(CSR_BASE_LO, 32'h8000_0000, "BASE_LO after a CSR reset alone");
    csr_expect(CSR_BASE_HI, 32'h0000_0088, "BASE_HI after a CSR reset alone");
    csr_expect(CSR_CTRL, 32'h1, "CTRL after a CSR reset alone");
    csr_expect(CSR_ERRLOG, 32'h0000_0013, "ERRLOG after a CSR reset alone");
    csr_expect(CSR_ERRQPN, 32'(q1), "ERRQPN after a CSR reset alone");
    update(q2, pattern(q2, 1));
    lookup(q2, OP_SSN_ADD, 24'd1, 0);
    drain();

    // fifth write: a flush
    clear_error_log();
    csr_write(CSR_CTRL, 32'h3);
    start = cycle;
    value = 32'h2;
    while (value[1] && cycle - start < 5000)
      csr_read(CSR_STATUS, value);
    warm('{q0, q1, q2, q7}, OP_SSN_ADD);
    tick(LAG);
    evicts = evict_requests;
    csr_reset_alone();
    tick(40);
    if (evict_requests != evicts)
      fail($sformatf("%0d evicts after a CSR reset alone that followed a flush", evict_requests - evicts));
    csr_expect(CSR_STATUS, 32'h1, "STATUS after a CSR reset alone that followed a flush");
    lookup(q0, OP_SSN_ADD, 24'd1, 0);
    lookup(q1, OP_SSN_ADD, 24'd1, 0);
    lookup(q2, OP_SSN_ADD, 24'd1, 0);
    lookup(q7, OP_SSN_ADD, 24'd1, 0);
    drain();

    // seventh write: a parity error armed for slice 7, then a core reset alone
    csr_write(CSR_BASE_HI, 32'h000F_EDCB);
    csr_write(CSR_ERRINJ, 32'h0000_0071);
    core_reset_alone();
    tick(20);
    check_reset_values_after_traffic();
    csr_expect(CSR_CTRL, 32'h1, "CTRL after a core reset alone");
    csr_expect(CSR_ERRLOG, 32'h0, "ERRLOG after a core reset alone");

    // ninth write: the table base, then a core reset alone
    set_base(20'h00099, 2'b01);
    lookup(q7, OP_SSN_ADD, 24'd1, 1);
    drain();
    update(q7, pattern(q7, 2));
    lookup(q7, OP_SSN_ADD, 24'd1, 0);
    drain();
    core_reset_alone();
    tick(20);
    check_reset_values_after_traffic();
    csr_expect(CSR_ERRLOG, 32'h0, "ERRLOG after a second core reset alone");
  endtask

  // FLUSH WITH THE TRACKER FULL
  // Every tracker entry of every slice is held by a line in fill or refetch pending, and
  // no other line is valid. Nothing is left to evict, so the flush must end while the
  // fills are still withheld. Then hits while every entry is held, which must start no
  // flush and leave their lines resident.
  task automatic test_flush_pending();
    int lines[$];
    int hits[$];
    int none[$];

    power_on();
    set_base(20'h00052, 2'b10);
    fill_delay_min = 20;
    fill_delay_max = 20;
    for (int s = 0; s < 8; s++)
      for (int set = 48; set < 50; set++)
        lines.push_back(qp(s, set, 0));
    warm(lines, OP_READ);

    hold_fills = 1;
    for (int s = 0; s < 8; s++)
      for (int set = 50; set < 62; set++)
        lookup(qp(s, set, 1), OP_SSN_ADD, 24'd1, 1);
    wait_fills_queued(96);
    tick(20);
    foreach (lines[i])
      snoop(lines[i], 1);
    wait_fills_queued(112);
    while (snoop_unanswered())
      tick();
    flush_and_check(none);

    // the flush waited for the refetches and then gave the lines up
    foreach (lines[i])
      lookup(lines[i], OP_READ, 0, 1);
    drain();

    info("case hit_full_tracker");
    for (int s = 0; s < 8; s++)
      for (int set = 40; set < 42; set++)
        hits.push_back(qp(s, set, 0));
    warm(hits, OP_READ);
    hold_fills = 1;
    for (int s = 0; s < 8; s++)
      for (int set = 20; set < 32; set++)
        lookup(qp(s, set, 1), OP_SSN_ADD, 24'd1, 1);
    wait_fills_queued(96);
    tick(20);
    foreach (lines[i])
      snoop(lines[i], 1);
    wait_fills_queued(112);
    while (snoop_unanswered())
      tick();
    foreach (hits[i])
      lookup(hits[i], OP_SSN_ADD, 24'd1, 0);
    wait_lookups_taken();
    tick(40);
    csr_expect(CSR_STATUS, 32'h1, "STATUS after hits with every tracker entry held");
    hold_fills = 0;
    drain();
    foreach (hits[i])
      lookup(hits[i], OP_READ, 0, 0);
    drain();
    check_counters("flush_pending");
  endtask

  // FLUSH WITH SLOW EVICT REQUESTS
  // Clean lines in every way of 16 sets of slice 0, flushed while the agent takes few
  // requests, so that the flush runs out of tracker entries with later ways in flight.
  task automatic test_flush_evict_stall();
    int lines[$];
    int none[$];

    power_on();
    set_base(20'h00053, 2'b01);
    fill_delay_min = 20;
    fill_delay_max = 20;
    for (int set = 0; set < 16; set++)
      for (int w = 0; w < 4; w++)
        lines.push_back(qp(0, set, w));
    warm(lines, OP_READ);

    req_ready_pct = 10;
    flush_and_check(none);
    req_ready_pct = 100;
    foreach (lines[i])
      lookup(lines[i], OP_READ, 0, 1);
    drain();
    check_counters("flush_evict_stall");
  endtask

  // PORT FAULT CASES
  // Wait until STATUS shows the flush done. The first read waits until the write that
  // started the flush has surely acted.
  task automatic flush_wait(string what);
    logic [31:0] value;
    longint      start;
    start = cycle;
    while (cycle < csr_done_at + 2 * CSR_ACT_CYCLES)
      tick();
    value = 32'h2;
    while (value[1]) begin
      csr_read(CSR_STATUS, value);
      if (cycle - start > 5000) begin
        fail($sformatf("%0s: flush still busy after 5000 cycles", what));
        return;
      end
    end
  endtask

  // A way left with a wrong parity bit is found again by later accesses to its set, so the
  // log may hold that error once more.
  task automatic clear_parity_log(int slice, string what);
    logic [31:0] value;
    csr_read(CSR_ERRLOG, value);
    if (value != 32'h0 && value != {25'h0, 3'(slice), 4'h3})
      fail($sformatf("%0s: ERRLOG reads %08h, expected 0 or a tag parity error in slice %0d", what, value, slice));
    clear_error_log();
  endtask

  function automatic int requests_of(int qpn, logic [1:0] op);
    int n;
    n = 0;
    foreach (req_seen[i])
      if (req_seen[i].qpn == qpn && req_seen[i].op == op)
        n++;
    return n;
  endfunction

  // SNOOP AFTER A CLEAN EVICT WHOSE LINE MISSES AGAIN
  // Four clean lines fill a set of slice 3 and agt_req is held, so that four read owns
  // wait in the slice. A miss into the set queues the clean evict of one line behind
  // them, then each line of the set is snooped and looked up, the victim missing again.
  // The round is repeated with the lookups a few cycles before and after the snoops.
  task automatic test_snoop_evict_order();
    int offsets[3] = '{0, -3, 3};

    power_on();
    set_base(20'h00024, 2'b01);
    fill_delay_min = 10;
    fill_delay_max = 10;
    req_log = 1;

    foreach (offsets[r]) begin
      int     set;
      int     lines[$];
      int     evicted;
      longint t0;

      set = 20 + 8 * r;
      lines.delete();
      for (int w = 0; w < 4; w++)
        lines.push_back(qp(3, set, 'h100 + w));
      warm(lines, OP_READ);
      srsp_taken_at.delete();
      fill_taken_at.delete();
      req_seen.delete();
      evict_snoop_watch = 1;

      req_ready_pct = 0;
      t0 = cycle;
      for (int i = 0; i < 4; i++)
        lookup(qp(3, set + 1 + i, 'h200 + i), OP_READ, 0, 1, t0 + i);
      lookup(qp(3, set, 'h300), OP_READ, 0, 1, t0 + 10);
      foreach (lines[i]) begin
        snoop(lines[i], -1, t0 + 30 + i);
        lookup(lines[i], OP_READ, 0, -1, t0 + 30 + i + offsets[r]);
      end
      while (cycle < t0 + 230)
        tick();
      req_ready_pct = 100;
      drain();
      evict_snoop_watch = 0;

      evicted = 0;
      foreach (lines[i])
        evicted += requests_of(lines[i], REQ_CLEAN_EVICT);
      if (evicted == 0)
        fail($sformatf("snoop_evict_order: no clean evict of a line of set %0d, so the case was not reached", set));
      foreach (lines[i])
        lookup(lines[i], OP_READ);
      drain();
    end
    req_log = 0;
    check_counters("snoop_evict_order");
  endtask

  // TAG PARITY ERROR IN ONE WAY, FLUSH
  // A dirty line shares its set with a line whose dirty-bit tag write stores a wrong
  // parity bit. The flush must still write back and invalidate the dirty line.
  task automatic test_parity_flush();
    int dirty_q;
    int bad_q;

    power_on();
    set_base(20'h00027, 2'b10);
    dirty_q = qp(1, 9, 'h100);
    bad_q = qp(1, 9, 'h101);
    warm('{dirty_q, bad_q}, OP_READ);
    lookup(dirty_q, OP_SSN_ADD, 24'd1, 0);
    drain();
    csr_write(CSR_ERRINJ, 32'h0000_0011);
    tick(CSR_ACT_CYCLES);
    lookup(bad_q, OP_SSN_ADD, 24'd1, 0);
    drain();
    expect_parity_loss(bad_q, 1);
    csr_expect(CSR_ERRINJ, 32'h0000_0010, "ERRINJ once used");

    req_seen.delete();
    req_log = 1;
    csr_write(CSR_CTRL, 32'h3);
    flush_wait("parity_flush");
    drain();
    req_log = 0;
    if (requests_of(dirty_q, REQ_DIRTY_EVICT) != 1)
      fail($sformatf("parity_flush: %0d dirty evicts of QP %06h, a valid dirty line in the set of a way with a tag parity error, expected 1 from the flush",
                     requests_of(dirty_q, REQ_DIRTY_EVICT), dirty_q));
    if (entry(dirty_q).held)
      fail($sformatf("parity_flush: QP %06h still cached after the flush", dirty_q));
    if (requests_of(bad_q, REQ_DIRTY_EVICT) + requests_of(bad_q, REQ_CLEAN_EVICT) != 0)
      fail($sformatf("parity_flush: the flush evicted QP %06h, whose way has a tag parity error and counts as invalid",
                     bad_q));
    csr_expect(CSR_ERRLOG, 32'h0000_0013, "parity_flush: ERRLOG after the flush of a set with a tag parity error");
    clear_error_log();

    lookup(dirty_q, OP_READ, 0, 1);
    lookup(bad_q, OP_READ, 0, 1);
    drain();
    if (entry(bad_q).parity_loss)
      fail($sformatf("parity_flush: no read own of QP %06h after its tag parity error", bad_q));
    expect_parity_loss(bad_q, 0);
    clear_parity_log(1, "parity_flush");
    check_counters("parity_flush");
  endtask

  // TAG PARITY ERROR ON A VICTIM HELD IN S2
  // A miss whose victim way has a wrong parity bit must take the way as invalid, also
  // while a stall holds the miss in S2. Each round corrupts one line of a full set. A
  // miss in the next slice, with a fixed fill delay, returns its line at a fixed time,
  // and two hits of this slice followed by the miss into the corrupted set are sent at
  // a distance from it that moves by a cycle each round, so that in some rounds the
  // first hit's return meets the replay and waits, and the pipeline stalls behind it.
  task automatic test_parity_victim_stall();
    int     background[$];
    int     evicts;
    longint t0;

    power_on();
    set_base(20'h0002a, 2'b00);
    fill_delay_min = 20;
    fill_delay_max = 20;
    for (int s = 0; s < 8; s++)
      for (int w = 0; w < 4; w++)
        background.push_back(qp(s, 60 + w, 'h3c0));
    warm(background, OP_READ);

    for (int round = 0; round < 48; round++) begin
      int slice;
      int other;
      int lines[$];
      int bad_q;
      int miss_q;
      int start;

      slice = round % 8;
      other = (slice + 1) % 8;
      for (int w = 0; w < 4; w++)
        lines.push_back(qp(slice, 16 + round / 2, 'h300 + (round % 2) * 16 + w));
      warm(lines, OP_READ);
      bad_q = lines[round % 4];
      miss_q = qp(slice, 16 + round / 2, 'h380 + round % 2);
      csr_write(CSR_ERRINJ, 32'(slice * 16 + 1));
      tick(CSR_ACT_CYCLES);
      lookup(bad_q, OP_SSN_ADD, 24'd1, 0);
      drain();
      expect_parity_loss(bad_q, 1);

      req_seen.delete();
      req_log = 1;
      t0 = cycle + 2;
      start = t0 + 24 + round % 24;
      lookup(qp(other, 40 + round % 20, 'h500 + round), OP_READ, 0, 1, t0);
      lookup(background[slice * 4], OP_READ, 0, 0, start);
      lookup(background[slice * 4 + 1], OP_READ, 0, 0, start + 1);
      lookup(miss_q, OP_READ, 0, 1, start + 3);
      drain();
      req_log = 0;

      evicts = requests_of(bad_q, REQ_DIRTY_EVICT) + requests_of(bad_q, REQ_CLEAN_EVICT);
      if (evicts != 0)
        fail($sformatf("parity_victim_stall: %0d evicts of QP %06h, whose way has a tag parity error and counts as invalid",
                       evicts, bad_q));
      expect_parity_loss(bad_q, 0);
      clear_parity_log(slice, "parity_victim_stall");
    end
    check_counters("parity_victim_stall");
  endtask

  // TAG PARITY ERROR FROM THE FLUSH'S OWN WRITE
  // Three dirty lines in one set, and the invalidation write of the first one that the
  // flush takes stores a wrong parity bit. The other two must still be written back.
  task automatic test_parity_flush_write();
    int lines[$];

    power_on();
    set_base(20'h00028, 2'b01);
    for (int w = 0; w < 3; w++)
      lines.push_back(qp(4, 0, 'h100 + w));
    warm(lines, OP_SSN_ADD);
    csr_write(CSR_ERRINJ, 32'h0000_0041);
    tick(CSR_ACT_CYCLES);

    req_seen.delete();
    req_log = 1;
    csr_write(CSR_CTRL, 32'h3);
    flush_wait("parity_flush_write");
    drain();
    req_log = 0;
    foreach (lines[i]) begin
      if (requests_of(lines[i], REQ_DIRTY_EVICT) != 1)
        fail($sformatf("parity_flush_write: %0d dirty evicts of QP %06h, a valid dirty line, expected 1 from the flush",
                       requests_of(lines[i], REQ_DIRTY_EVICT), lines[i]));
      if (entry(lines[i]).held)
        fail($sformatf("parity_flush_write: QP %06h still cached after the flush", lines[i]));
    end

    // The corrupted way holds no line, so whether it is logged is left open.
    foreach (lines[i])
      lookup(lines[i], OP_READ, 0, 1);
    drain();
    clear_parity_log(4, "parity_flush_write");
    check_counters("parity_flush_write");
  endtask

  // TAG PARITY ERROR ON A PENDING WAY, VICTIM CHOICE
  // Three dirty lines and a free way in one set. The allocation write of a miss into the
  // free way stores a wrong parity bit while its fill is held, then a second miss into
  // the set must evict one of the dirty lines with its data.
  task automatic test_parity_victim();
    int     lines[$];
    int     pending_q;
    int     miss_q;
    int     evicts;
    longint t0;

    power_on();
    set_base(20'h00029, 2'b11);
    for (int w = 0; w < 3; w++)
      lines.push_back(qp(3, 45, 'h2100 + w));
    pending_q = qp(3, 45, 'h2200);
    miss_q = qp(3, 45, 'h2201);
    warm(lines, OP_SSN_ADD);
    csr_write(CSR_ERRINJ, 32'h0000_0031);
    tick(CSR_ACT_CYCLES);

    req_seen.delete();
    req_log = 1;
    hold_fill_qpn = pending_q;
    t0 = cycle + 2;
    lookup(pending_q, OP_READ, 0, 1, t0);
    lookup(miss_q, OP_READ, 0, 1, t0 + 30);
    while (cycle < t0 + 200)
      tick();
    hold_fill_qpn = -1;
    drain();
    req_log = 0;

    evicts = 0;
    foreach (lines[i])
      evicts += requests_of(lines[i], REQ_DIRTY_EVICT);
    if (evicts != 1)
      fail($sformatf("parity_victim: %0d dirty evicts of the three dirty lines of set 45 for the miss of QP %06h into the full set, expected 1",
                     evicts, miss_q));
    csr_expect(CSR_ERRLOG, 32'h0000_0033, "parity_victim: ERRLOG after the tag parity error in slice 3");
    clear_error_log();

    foreach (lines[i])
      lookup(lines[i], OP_READ);
    lookup(pending_q, OP_READ);
    lookup(miss_q, OP_READ);
    drain();
    clear_parity_log(3, "parity_victim");
    check_counters("parity_victim");
  endtask

  // FLUSH WITH CTRL.ENABLE AT 0 AND FILLS WITHHELD
  // A refetch started by a snoop and a miss wait for fills that the agent withholds
  // while a flush with enable 0 runs. Once the fills are granted and the flush is done,
  // no line may be cached, so that the table base can be changed.
  task automatic test_flush_disable();
    int     snooped_q;
    int     missed_q;
    longint t0;

    power_on();
    set_base(20'h00000, 2'b00);
    snooped_q = qp(2, 17, 'h6a1);
    missed_q = qp(5, 40, 'h6a2);
    warm('{snooped_q}, OP_READ);
    lookup(snooped_q, OP_SSN_ADD, 24'd5, 0);
    drain();

    hold_fills = 1;
    t0 = cycle + 2;
    snoop(snooped_q, 1, t0);
    lookup(missed_q, OP_SSN_ADD, 24'd7, 1, t0 + 20);
    wait_fills_queued(2);
    while (cycle < t0 + 40)
      tick();
    csr_write(CSR_CTRL, 32'h2);
    while (cycle < t0 + 700)
      tick();
    hold_fills = 0;
    flush_wait("flush_disable");
    drain();
    foreach (entries[k])
      if (entries[k].held)
        fail($sformatf("flush_disable: QP %06h still cached after a flush with CTRL.enable at 0 and the fills it waited for", k));

    // the table base changes, then the line must miss at the new base
    set_base(20'h00001, 2'b00);
    csr_write(CSR_CTRL, 32'h1);
    tick(CSR_ACT_CYCLES);
    lookup(missed_q, OP_READ, 0, 1);
    lookup(snooped_q, OP_READ, 0, 1);
    drain();
    check_counters("flush_disable");
  endtask

  // LOOKUPS BEHIND AN UPDATE THAT WAITS FOR ITS FILL
  // An update to a line of slice 2 that is not resident waits for its fill, which the
  // agent withholds, and a second update to it follows. A lookup of that QP, then
  // lookups of resident lines of slice 2 and of slice 5, two cycles apart so that no
  // two meet on the return stream. Only the lookup of the waiting QP may wait for the
  // fill. Each other one is a hit without contention, so it must be answered 11 cycles
  // after it is offered.
  task automatic test_upd_block();
    localparam int HIT_CYCLES = 11;
    int     waiting_q;
    int     hits[$];
    longint offered[$];
    longint t0;

    power_on();
    set_base(20'h0002a, 2'b00);
    fill_delay_min = 10;
    fill_delay_max = 10;
    hits.push_back(qp(2, 11, 'h100));
    for (int set = 12; set < 18; set++)
      hits.push_back(qp(2, set, 'h100));
    hits.push_back(qp(5, 11, 'h100));
    warm(hits, OP_READ);
    tick(20);

    for (int round = 0; round < 2; round++) begin
      int gap;
      gap = round == 0 ? 0 : 20;
      waiting_q = qp(2, 10, 'h100 + round);
      answered_at.delete();
      offered.delete();
      hold_fill_qpn = waiting_q;
      t0 = cycle + 2;
      update(waiting_q, pattern(waiting_q, 2 * round), t0);
      update(waiting_q, pattern(waiting_q, 2 * round + 1), t0 + 12 + gap);
      lookup(waiting_q, OP_READ, 0, -1, t0 + 17 + gap);
      foreach (hits[i]) begin
        offered.push_back(t0 + 18 + gap + 2 * i);
        lookup(hits[i], OP_READ, 0, 0, offered[i]);
      end
      while (cycle < offered[offered.size() - 1] + HIT_CYCLES + 20)
        tick();
      foreach (hits[i])
        if (!answered_at.exists(hits[i]))
          fail($sformatf("upd_block: lookup of QP %06h offered in cycle %0d not answered after %0d cycles while an update of QP %06h waits for its fill",
                         hits[i], offered[i], cycle - offered[i], waiting_q));
        else if (answered_at[hits[i]] - offered[i] != HIT_CYCLES)
          fail($sformatf("upd_block: lookup of QP %06h answered %0d cycles after it was offered, a hit without contention takes %0d",
                         hits[i], answered_at[hits[i]] - offered[i], HIT_CYCLES));
      while (cycle < t0 + 300)
        tick();
      hold_fill_qpn = -1;
      drain();
      lookup(waiting_q, OP_READ, 0, 0);
      drain();
    end
    check_counters("upd_block");
  endtask

  // ISOLATED HITS WHILE WRITEBACKS ARE PARKED
  // Three resident lines in each slice, and four dirty evicts in each of slices 6 and 7
  // parked behind a held agt_wb. Then single READ lookups of the resident lines, every
  // second one in slice 6 or 7, each offered 0 to 6 cycles after the previous response.
  // Every one is a hit without contention and must return in 11 cycles.
  task automatic test_wb_retry_latency();
    localparam int HIT_CYCLES = 11;
    localparam int LOOKUPS = 400;
    int     resident[$];
    int     far[$];
    int     dirty[$];
    int     late;
    int     worst;
    longint start;

    power_on();
    set_base(20'h0002b, 2'b01);
    fill_delay_min = 20;
    fill_delay_max = 20;
    for (int s = 0; s < 8; s++)
      for (int k = 0; k < 3; k++) begin
        resident.push_back(qp(s, 30 + 4 * k, 'h100));
        if (s >= 6)
          far.push_back(qp(s, 30 + 4 * k, 'h100));
      end
    for (int s = 6; s < 8; s++)
      for (int w = 0; w < 4; w++)
        dirty.push_back(qp(s, 20, 'h100 + w));
    warm(resident, OP_READ);
    warm(dirty, OP_SSN_ADD);

    wb_hold = 1;
    for (int s = 6; s < 8; s++)
      for (int w = 4; w < 8; w++)
        lookup(qp(s, 20, 'h100 + w), OP_SSN_ADD, 24'd1, 1);
    start = cycle;
    while (evict_fifo[6].size() != 4 || evict_fifo[7].size() != 4 || lookup_queue.size() != 0 || lookup_offer ||
           fills_waiting != 0 || fill_offer || tag_pending()) begin
      tick();
      if (cycle - start > 2000) begin
        fail("wb_retry_latency: the dirty evicts of slices 6 and 7 were not all requested within 2000 cycles");
        report_open();
        finish_run();
      end
    end
    tick(20);

    // The writeback stream is held for longer than the model lets evict data wait.
    for (int s = 6; s < 8; s++)
      for (int i = 0; i < evict_fifo[s].size(); i++)
        evict_fifo[s][i].late = 1;

    late = 0;
    worst = 0;
    for (int n = 0; n < LOOKUPS; n++) begin
      int q;
      int answered;
      q = n % 2 == 0 ? resident[below(resident.size())] : far[below(far.size())];
      answered = responses;
      lookup(q, OP_READ, 0, 0, cycle + below(7));
      start = cycle;
      while (responses == answered && cycle - start < 200)
        tick();
      if (responses == answered) begin
        fail($sformatf("wb_retry_latency: hit on QP %06h not answered within 200 cycles", q));
        break;
      end
      if (answered_latency[q] != HIT_CYCLES) begin
        late++;
        info($sformatf("wb_retry_latency: hit on QP %06h returned after %0d cycles", q, answered_latency[q]));
        if (answered_latency[q] > worst)
          worst = answered_latency[q];
      end
    end
    if (late != 0)
      fail($sformatf("wb_retry_latency: %0d of %0d isolated hits returned after other than %0d cycles (worst %0d) while writebacks were parked behind a held agt_wb",
                     late, LOOKUPS, HIT_CYCLES, worst));
    wb_hold = 0;
    drain();
    check_counters("wb_retry_latency");
  endtask

  // FLUSH WITH CTRL.ENABLE AT 0 BEHIND ACCEPTED OPERATIONS
  // Lookups and updates accepted before such a flush can still wait in the hub or in
  // the slice's own queues when it starts. Once STATUS shows it done no line may be
  // cached, so no read own may follow until lookups are enabled again.
  bit flush_off_watch = 0;
  bit flush_off_reported = 0;

  always @(negedge clk) begin
    #(3 * eps_ns);
    if (rst_n && flush_off_watch && !flush_off_reported && agt_req_valid && agt_req_ready && agt_req_op == REQ_READ_OWN) begin
      fail($sformatf("read own of QP %06h accepted on agt_req after STATUS showed the flush with CTRL.enable at 0 done, when no line may be cached",
                     int'(agt_req_addr[23:0])));
      flush_off_reported = 1;
    end
  end

  // Wait for the flush to be done and for every lookup accepted before it, then check
  // that no line is cached. The table base moves, as software may do then, and the
  // probes must miss at the new base. A line already reported as cached is probed
  // without an expected status.
  task automatic flush_off_check(string what, int probes[$], logic [19:0] base_high);
    longint start;
    int     quiet_cycles;
    int     cached[$];

    flush_wait(what);
    flush_off_watch = 1;
    flush_off_reported = 0;
    start = cycle;
    quiet_cycles = 0;
    while (quiet_cycles < 50) begin
      tick();
      quiet_cycles = tag_pending() || agent_open() ? 0 : quiet_cycles + 1;
      if (cycle - start > 5000) begin
        fail($sformatf("%0s: traffic accepted before the flush still open after 5000 cycles", what));
        report_open();
        finish_run();
      end
    end
    foreach (entries[k])
      if (entries[k].held)
        cached.push_back(k);
    if (cached.size() != 0)
      fail($sformatf("%0s: %0d line%0s cached after STATUS showed the flush with CTRL.enable at 0 done, the first QP %06h. Every line that an operation accepted before the flush touched must be written back and invalidated by it",
                     what, cached.size(), cached.size() == 1 ? "" : "s", cached[0]));

    set_base(base_high, 2'b00);
    flush_off_watch = 0;
    csr_write(CSR_CTRL, 32'h1);
    foreach (probes[i])
      lookup(probes[i], OP_READ, 0, entry(probes[i]).held ? -1 : 1);
    drain();
  endtask

  task automatic test_flush_inflight();
    int     stream[$];
    int     probes[$];
    int     updated_q;
    int     waiting_q;
    int     resident_q;
    longint t0;

    power_on();
    set_base(20'h00d00, 2'b00);

    // lookups of every set of a slice, some still in the hub when the flush starts,
    // SSN_ADD to slice 6, which takes one in two cycles, then READ to slice 1
    fill_delay_min = 20;
    fill_delay_max = 60;
    for (int round = 0; round < 2; round++) begin
      int slice;
      slice = round == 0 ? 6 : 1;
      stream.delete();
      for (int set = 0; set < 64; set++)
        stream.push_back(qp(slice, set, 'h6c00));
      t0 = cycle + 2;
      foreach (stream[i])
        lookup(stream[i], round == 0 ? OP_SSN_ADD : OP_READ, 24'd1, -1, t0);
      while (cycle < t0 + (round == 0 ? 20 : 33))
        tick();
      csr_write(CSR_CTRL, 32'h2);
      tick(CSR_ACT_CYCLES);
      probes.delete();
      for (int i = 0; i < 64 - lookup_queue.size() - (lookup_offer ? 1 : 0); i++)
        probes.push_back(stream[i]);
      info($sformatf("flush_inflight: %0d lookups of slice %0d accepted before the flush", probes.size(), slice));
      flush_off_check($sformatf("flush_inflight, lookups of slice %0d", slice), probes, 20'h00d01 + 20'(round));
    end

    // an update in the hub behind an update that waits for its fill
    fill_delay_min = 20;
    fill_delay_max = 20;
    resident_q = qp(5, 1, 'h6c01);
    updated_q = qp(5, 50, 'h6c00);
    warm('{resident_q}, OP_READ);
    hold_fill_qpn = updated_q;
    t0 = cycle + 2;
    update(updated_q, pattern(updated_q, 1), t0);
    update(resident_q, pattern(resident_q, 1), t0 + 1);
    while (cycle < t0 + 7)
      tick();
    csr_write(CSR_CTRL, 32'h2);
    t0 = csr_done_at;
    while (cycle < t0 + 200)
      tick();
    hold_fill_qpn = -1;
    flush_off_check("flush_inflight, update", '{resident_q, updated_q}, 20'h00d03);

    // lookups waiting on a line whose fill is withheld, and misses replayed while every
    // entry is taken
    waiting_q = qp(2, 7, 'h6c00);
    probes = '{waiting_q};
    hold_fills = 1;
    for (int i = 0; i < 6; i++)
      lookup(waiting_q, OP_SSN_ADD, 24'd1, 1);
    for (int set = 8; set < 24; set++) begin
      lookup(qp(2, set, 'h6c00), OP_MSN_ADD, 24'd2, 1);
      probes.push_back(qp(2, set, 'h6c00));
    end
    wait_lookups_taken();
    tick(20);
    csr_write(CSR_CTRL, 32'h2);
    t0 = csr_done_at;
    while (cycle < t0 + 100)
      tick();
    hold_fills = 0;
    flush_off_check("flush_inflight, waiting and replayed lookups", probes, 20'h00d04);

    check_counters("flush_inflight");
  endtask

  // Wait until every lookup accepted so far is answered, whatever else is open.
  task automatic wait_responses(string what, int limit = 2000);
    longint start;
    start = cycle;
    while (tag_pending()) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("%0s: lookups unanswered after %0d cycles", what, limit));
        report_open();
        finish_run();
      end
    end
  endtask

  // MISSES WHILE A SNOOP SLOT WAITS FOR AGT_WB
  // Twelve misses of slice 3 hold their entries while agt_wb_ready goes low for good.
  // Snoops to three resident lines then take the last two entries as refetches and a
  // snoop slot, which gives its line up. Once the twelve fills land, a lookup of the
  // given-up line misses, and the host withholds its fill until the slot's data has
  // been taken. Ten later misses of slice 3 must still be answered while agt_wb is
  // stalled, because their fills are granted at once.
  task automatic test_wbstall_slot();
    localparam int ANSWER_LIMIT = 200;
    int     given_up_q;
    int     refetched[$];
    int     held_misses[$];
    int     late_misses[$];
    int     late;
    longint start;

    power_on();
    set_base(20'h0003d, 2'b01);
    fill_delay_min = 20;
    fill_delay_max = 20;
    given_up_q = qp(3, 1, 'h7900);
    refetched = '{qp(3, 2, 'h7901), qp(3, 3, 'h7902)};
    warm({given_up_q, refetched}, OP_READ);

    hold_fills = 1;
    for (int set = 8; set < 20; set++)
      held_misses.push_back(qp(3, set, 'h7900));
    foreach (held_misses[i])
      lookup(held_misses[i], OP_READ, 0, 1);
    wait_lookups_taken();
    wait_fills_queued(12);
    tick(20);

    // refetches take the last two entries, then a slot gives the third line up
    wb_hold = 1;
    foreach (refetched[i])
      snoop(refetched[i], 1);
    snoop(given_up_q, 1);
    while (snoop_queue.size() != 0 || snoop_offer || snoop_unanswered())
      tick();

    hold_fills = 0;
    wait_responses("wbstall_slot");
    lookup(given_up_q, OP_READ, 0, 1);
    wait_lookups_taken();
    tick(20);

    answered_at.delete();
    start = cycle;
    for (int set = 30; set < 40; set++)
      late_misses.push_back(qp(3, set, 'h7900));
    foreach (late_misses[i])
      lookup(late_misses[i], OP_READ, 0, 1);
    while (cycle - start < ANSWER_LIMIT)
      tick();
    late = 0;
    foreach (late_misses[i])
      if (!answered_at.exists(late_misses[i]))
        late++;
    if (late != 0)
      fail($sformatf("wbstall_slot: %0d of %0d misses of slice 3 unanswered %0d cycles after they were offered, although the agent grants their fills at once. While agt_wb_ready is low only lookups of the line given up through a snoop slot may wait, because a stalled writeback must not block returns",
                     late, late_misses.size(), ANSWER_LIMIT));

    wb_hold = 0;
    drain();
    check_counters("wbstall_slot");
  endtask

  // MISSES BEHIND A LOOKUP THAT WAITS FOR AGT_WB
  // A miss evicts a dirty line of the slice while agt_wb_ready is low, and a lookup of
  // the evicted line then waits for agt_wb. A burst of misses of the same slice, each
  // followed by a hit of a line held in one of the slices, overflows the tracker into
  // the replay queue behind it while the fills are withheld. Once the fills are
  // granted, every lookup but those of the evicted line must be taken and answered
  // with agt_wb still stalled. The last miss and the evicted line are looked up twice,
  // so that two lookups of one QP sit in the replay queue and must keep their order.
  // A round runs in slice 0 as well, the slice that the mutation run changes.
  function automatic int busy_tags(int qpn, bit matching);
    int count;
    count = 0;
    for (int t = 0; t < 256; t++)
      if (tag_busy[t] && (tag_qpn[t] == qpn) == matching)
        count++;
    return count;
  endfunction

  task automatic replay_wb_round(int slice, int set, int misses, int hold_cycles, int held[$]);
    localparam int ANSWER_LIMIT = 300;
    int     dirty[$];
    int     missed[$];
    int     victim;
    int     offered;
    int     taken;
    int     taken_at_grant;
    int     unanswered;
    int     waiting;
    int     others_waiting;
    longint victim_answered;
    longint start;
    longint granted;

    for (int w = 0; w < 4; w++)
      dirty.push_back(qp(slice, set, 'h40 + w));
    warm(dirty, OP_SSN_ADD);

    // dirty victim parked behind a stalled agt_wb
    wb_hold = 1;
    lookup(qp(slice, set, 'h44), OP_READ, 0, 1);
    start = cycle;
    while (evict_fifo[slice].size() == 0) begin
      tick();
      if (cycle - start > 200) begin
        fail($sformatf("replay_wb: no dirty evict from set %0d of slice %0d within 200 cycles", set, slice));
        report_open();
        finish_run();
      end
    end
    victim = evict_fifo[slice][0].qpn;
    victim_answered = answered_at[victim];
    lookup(victim, OP_SSN_ADD, 24'd3);
    wait_lookups_taken();
    start = cycle;
    while (busy_tags(victim, 0) != 0) begin
      tick();
      if (cycle - start > 200) begin
        fail($sformatf("replay_wb: miss in set %0d of slice %0d unanswered after 200 cycles", set, slice));
        report_open();
        finish_run();
      end
    end

    // misses and hits interleaved
    hold_fills = hold_cycles > 0;
    for (int i = 0; i < misses; i++)
      missed.push_back(qp(slice, 16 + i, 'h40));
    foreach (missed[i]) begin
      lookup(missed[i], i == misses - 1 ? OP_SSN_ADD : OP_READ, 24'd1, 1);
      lookup(held[i % held.size()], OP_READ, 0, 0);
    end
    lookup(missed[misses - 1], OP_READ);
    lookup(victim, OP_READ);
    offered = 2 * misses + 2;
    tick(hold_cycles);
    taken_at_grant = offered - lookup_queue.size() - int'(lookup_offer);
    hold_fills = 0;
    granted = cycle;

    while (cycle - granted < ANSWER_LIMIT && (busy_tags(victim, 0) != 0 || lookup_queue.size() != 0 || lookup_offer))
      tick();
    waiting = lookup_queue.size() + int'(lookup_offer);
    taken = offered - waiting;
    unanswered = busy_tags(victim, 0);
    others_waiting = 0;
    foreach (lookup_queue[i])
      if (slice_of(lookup_queue[i].qpn) != slice)
        others_waiting++;
    if (lookup_offer && slice_of(u_sched.lookup_now.qpn) != slice)
      others_waiting++;
    info($sformatf("replay_wb: slice %0d, %0d lookups offered, %0d taken when the fills were granted, %0d taken and %0d answered %0d cycles later",
                   slice, offered, taken_at_grant, taken, taken - unanswered - busy_tags(victim, 1), cycle - granted));
    if (waiting != 0 || unanswered != 0)
      fail($sformatf("replay_wb: %0d of %0d lookups not taken (%0d of them hits of other slices) and %0d taken but unanswered %0d cycles after the fills of slice %0d were granted, with agt_wb_ready low. Only lookups of the evicted line %06h may wait for agt_wb, because a stalled writeback must not block returns",
                     waiting, offered, others_waiting, unanswered, ANSWER_LIMIT, slice, victim));
    if (answered_at[victim] != victim_answered)
      fail($sformatf("replay_wb: lookup of QP %06h answered in cycle %0d, before its evict data left on agt_wb",
                     victim, answered_at[victim]));

    wb_hold = 0;
    drain();
  endtask

  task automatic test_replay_wb();
    int held[$];

    power_on();
    set_base(20'h0007c, 2'b10);
    fill_delay_min = 20;
    fill_delay_max = 20;
    for (int s = 0; s < 8; s++)
      held.push_back(qp(s, 50, 'h41));
    warm(held);

    replay_wb_round(5, 5, 24, 60, held);
    replay_wb_round(2, 9, 14, 40, held);
    replay_wb_round(0, 5, 24, 60, held);

    check_counters("replay_wb");
  endtask

  // ERROR FILL AFTER A COUNTED HIT
  // A line of slice 6 misses with a full waiting list behind its withheld fill, so one
  // more lookup of it replays as a miss, queued behind a miss on another line that
  // waits for a free entry. Once the line is filled, an SSN_ADD and a READ lookup of it
  // count as hits and replay. A snoop then gives the line up through a snoop slot, and
  // its next fill comes back with error status.
  //
  // Which fill answers the three replayed lookups depends on the order in which the
  // slice replays operations of different QPs, which is left open. Their bit 0 is fixed
  // by their first tag compare, so only bit 0 is checked for them. A counted hit that
  // still waits when the line is given up takes the error fill and must be answered
  // with status 2, but the slice can answer the hits first, so the case logs whether
  // that answer was reached. The lookup after the drain misses, and takes status 3 when
  // the error fill is still to come. Over the case the responses with bit 0 set must
  // match the rise of MISS_s in every slice.
  task automatic test_hit_error_status();
    localparam int WAITING = 18;   // waiting list of a slice with 14 tracker entries
    int          line_q;
    int          other_q;
    int          resident[$];
    int unsigned miss_before[8];
    int unsigned missed_before[8];
    int          hit_errors_before;
    int          hit_errors;
    logic [31:0] value;

    power_on();
    set_base(20'h0003c, 2'b10);
    fill_delay_min = 20;
    fill_delay_max = 20;
    line_q = 'h729036;
    other_q = qp(6, 11, 'h100);
    for (int i = 0; i < 14; i++)
      resident.push_back(qp(6, 20 + i, 'h100));
    warm(resident, OP_READ);
    for (int s = 0; s < 8; s++) begin
      csr_read(CSR_MISS + 12'(16 * s), value);
      miss_before[s] = value;
      missed_before[s] = miss_count[s];
    end
    hit_errors_before = hit_error_responses;

    // the line's fill withheld with the waiting list full
    hold_fill_qpn = line_q;
    for (int i = 0; i < WAITING; i++)
      lookup(line_q, OP_READ, 0, 1);
    wait_lookups_taken();
    wait_fills_queued(1);
    tick(20);

    // refetches leave one entry free, so the next miss replays, then the line's own
    wb_hold = 1;
    for (int i = 0; i < 12; i++)
      snoop(resident[i], 1);
    while (snoop_queue.size() != 0 || snoop_offer || snoop_unanswered())
      tick();
    tick(10);
    lookup(other_q, OP_READ, 0, 1);
    tick(10);
    lookup(line_q, OP_READ, .expect_missed(1));
    wait_lookups_taken();
    tick(20);

    // the fill lands and the waiting lookups leave, then two hits replay
    hold_fill_qpn = -1;
    while (entry(line_q).inflight.size() != 1)
      tick();
    tick(40);
    lookup(line_q, OP_SSN_ADD, 24'd3, .expect_missed(0));
    lookup(line_q, OP_READ, .expect_missed(0));
    wait_lookups_taken();
    tick(20);

    // two more refetches take the free entries, so a snoop gives the line up
    snoop(resident[12], 1);
    snoop(resident[13], 1);
    while (snoop_queue.size() != 0 || snoop_offer || snoop_unanswered())
      tick();
    tick(10);
    snoop(line_q, 1);
    while (snoop_queue.size() != 0 || snoop_offer || snoop_unanswered())
      tick();
    fail_next_fill(line_q);
    wb_hold = 0;
    drain();
    lookup(line_q, OP_READ, 0, entry(line_q).error_next ? 3 : 1);
    drain();

    // error answers to counted hits
    hit_errors = hit_error_responses - hit_errors_before;
    info($sformatf("hit_error_status: %0d lookups counted as hits were answered with error status", hit_errors));
    if (hit_errors == 0)
      info("hit_error_status: every counted hit was answered before the error fill, so this run did not reach status 2 for a hit");

    for (int s = 0; s < 8; s++) begin
      csr_read(CSR_MISS + 12'(16 * s), value);
      if (value - miss_before[s] != miss_count[s] - missed_before[s])
        fail($sformatf("hit_error_status: %0d responses of slice %0d report a miss, but MISS_%0d rose by %0d. Bit 0 of a response must show whether its lookup counted as a miss at its first tag compare",
                       miss_count[s] - missed_before[s], s, s, value - miss_before[s]));
    end
    clear_error_log();
    check_counters("hit_error_status");
  endtask

  // WAITING LIST DEPTHS
  // A line of slice 4 misses into entry 0 and its fill is withheld, with depth - 1 more
  // lookups of it waiting behind the miss. A miss of a second line then takes entry 1
  // and its fill comes back at once, so that lookup replays from slot depth of the
  // waiting list while every slot below it still waits. Depths 1 to 17 reach every slot
  // of the 18-slot list, and each replay must return the second line's own context.
  task automatic test_wait_slots();
    localparam int WAITING = 18;   // waiting list of a slice with 14 tracker entries
    int     held_q;
    int     replay_q;
    int     slices[2] = '{0, 4};
    longint start;

    power_on();
    set_base(20'h00051, 2'b11);
    fill_delay_min = 12;
    fill_delay_max = 12;

    // slice 0 is the one that the slice-level mutation run changes
    foreach (slices[n])
    for (int depth = 1; depth < WAITING; depth++) begin
      held_q = qp(slices[n], 2 * depth, 'h140 + depth);
      replay_q = qp(slices[n], 2 * depth + 1, 'h160 + depth);

      // held line and its waiting lookups
      hold_fill_qpn = held_q;
      lookup(held_q, OP_SSN_ADD, 24'(depth), 1);
      for (int i = 1; i < depth; i++)
        lookup(held_q, i % 3 == 0 ? OP_READ : (i % 3 == 1 ? OP_RSN_ADD : OP_MSN_ADD), 24'(5 * i + 1), 1);
      wait_lookups_taken();
      wait_fills_queued(1);
      tick(10);

      // second line replays past the held slots
      answered_at.delete();
      lookup(replay_q, depth % 2 ? OP_SSN_ADD : OP_CREDIT_ADD, 24'(3 * depth + 7), 1);
      start = cycle;
      while (!answered_at.exists(replay_q)) begin
        tick();
        if (cycle - start > 500) begin
          fail($sformatf("wait_slots: lookup of QP %06h behind %0d waiting lookups of QP %06h not answered after 500 cycles",
                         replay_q, depth, held_q));
          break;
        end
      end

      hold_fill_qpn = -1;
      drain();
    end
    check_counters("wait_slots");
  endtask

  function automatic bit agent_open();
    if (fill_offer || fills_waiting != 0)
      return 1;
    for (int i = 0; i < 256; i++)
      if (id_open[i] || sid_busy[i] || sid_wb_due[i])
        return 1;
    for (int s = 0; s < 8; s++)
      if (evict_fifo[s].size() != 0)
        return 1;
    return 0;
  endfunction

  function automatic bit tag_pending();
    for (int t = 0; t < 256; t++)
      if (tag_busy[t])
        return 1;
    return 0;
  endfunction

  // RUN CONTROL
  string       test_name;
  string       order_rule;
  int          cycle_limit;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if ($value$plusargs("seed=%d", seed_value))
      seed(seed_value);
    trace = $test$plusargs("trace");
    if ($value$plusargs("order=%s", order_rule))
      accept_order = order_rule != "open";
    if (!$value$plusargs("cycles=%d", cycle_limit))
      cycle_limit = 60000;
    knobs_default();

    // A run may name several tests, separated by commas, which run one after another.
    begin
      string rest;
      rest = test_name;
      while (rest.len() != 0) begin
        string name;
        int    cut;
        cut = rest.len();
        for (int i = 0; i < rest.len(); i++)
          if (rest.getc(i) == ",") begin
            cut = i;
            break;
          end
        name = rest.substr(0, cut - 1);
        rest = cut < rest.len() ? rest.substr(cut + 1, rest.len() - 1) : "";
        run_test(name);
      end
    end

    check_error_log("end of run");
    final_checks();
    finish_run();
  end

  task automatic run_test(string name);
    case (name)
      "smoke":    test_smoke();
      "latency":  test_latency();
      "workload": test_workload();
      "order":    test_order();
      "evict":    test_evict();
      "tracker":  test_tracker();
      "snoop":    test_snoop();
      "wbstall":  test_wbstall();
      "reset":    test_reset();
      "csr":      test_csr();
      "random":   test_random();
      "snoop_hold":  test_snoop_hold();
      "evict_cross": test_evict_cross();
      "s4_stall":    test_s4_stall();
      "upd_order":   test_upd_order();
      "lkp_order":   test_lkp_order();
      "replay_fill": test_replay_fill();
      "flush_pending": test_flush_pending();
      "flush_evict_stall": test_flush_evict_stall();
      "snoop_evict_order": test_snoop_evict_order();
      "parity_flush":      test_parity_flush();
      "parity_flush_write": test_parity_flush_write();
      "parity_victim":     test_parity_victim();
      "parity_victim_stall": test_parity_victim_stall();
      "flush_disable":     test_flush_disable();
      "upd_block":         test_upd_block();
      "wb_retry_latency":  test_wb_retry_latency();
      "flush_inflight":    test_flush_inflight();
      "wbstall_slot":      test_wbstall_slot();
      "replay_wb":         test_replay_wb();
      "hit_error_status":  test_hit_error_status();
      "wait_slots":        test_wait_slots();
      default:    fail($sformatf("unknown test %0s", name));
    endcase
  endtask

  task automatic finish_run();
    info($sformatf("%0s: %0d cycles, %0d lookups answered, hits in %0d to %0d cycles", test_name, cycle, responses,
                   best_hit_latency, worst_hit_latency));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // WATCHDOG
  always @(negedge clk) begin
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      report_open();
      finish_run();
    end
    if (errors >= max_errors) begin
      info("too many errors, run stopped");
      finish_run();
    end
  end

endmodule
