module qpc_agent (
  input  logic         clk,
  input  logic         active,
  input  logic         agt_req_valid,
  output logic         agt_req_ready,
  input  logic [1:0]   agt_req_op,
  input  logic [45:0]  agt_req_addr,
  input  logic [7:0]   agt_req_id,
  output logic         agt_snp_valid,
  input  logic         agt_snp_ready,
  output logic [45:0]  agt_snp_addr,
  output logic [7:0]   agt_snp_sid,
  input  logic         agt_srsp_valid,
  output logic         agt_srsp_ready,
  input  logic [7:0]   agt_srsp_sid,
  input  logic         agt_srsp_op,
  output logic         agt_fill_valid,
  input  logic         agt_fill_ready,
  output logic [7:0]   agt_fill_id,
  output logic         agt_fill_status,
  output logic [511:0] agt_fill_data,
  input  logic         agt_wb_valid,
  output logic         agt_wb_ready,
  input  logic [7:0]   agt_wb_id,
  input  logic         agt_wb_snp,
  input  logic [511:0] agt_wb_data
);
  import qpc_ref::*;

  typedef struct {
    int         qpn;
    logic [7:0] id;
    longint     due;
  } fill_t;

  fill_t      fills[$];
  fill_t      fill_now;
  bit         fill_on = 0;
  bit         fill_error = 0;
  snoop_req_t snoop_now;
  bit         snoop_on = 0;
  logic [7:0] sid_now = '0;
  logic [7:0] sid_next = '0;
  bit         srsp_late[256];
  int         lead_state = 0;

  initial begin
    agt_req_ready = 0;
    agt_snp_valid = 0;
    agt_snp_addr = '0;
    agt_snp_sid = '0;
    agt_srsp_ready = 0;
    agt_fill_valid = 0;
    agt_fill_id = '0;
    agt_fill_status = 0;
    agt_fill_data = '0;
    agt_wb_ready = 0;
    for (int i = 0; i < 256; i++)
      srsp_late[i] = 0;
  end

  function automatic bit take_sid();
    for (int i = 0; i < 256; i++) begin
      logic [7:0] sid;
      sid = sid_next + 8'(i);
      if (!sid_busy[sid]) begin
        sid_now = sid;
        sid_next = sid + 8'd1;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void push_snoop_front(int qpn, int expect_op);
    snoop_req_t req;
    req.addr = line_addr(qpn);
    req.expect_op = expect_op;
    req.at = 0;
    snoop_queue.push_front(req);
  endfunction

  // DRIVER WRITES
  // The driver snoops a line back when the device owns it, then writes once
  // the host owns it outright. Fills of the line wait meanwhile.
  function automatic void serve_driver();
    for (int i = driver_queue.size() - 1; i >= 0; i--) begin
      int      qpn;
      qp_entry ctx;
      qpn = driver_queue[i];
      ctx = entry(qpn);
      if (driver_may_write(qpn)) begin
        driver_write(qpn);
        ctx.driver_waiting--;
        ctx.driver_snooped = 0;
        driver_queue.delete(i);
      end else if (ctx.held && ctx.snoops_open == 0 && !ctx.driver_snooped) begin
        snoop(qpn);
        ctx.driver_snooped = 1;
      end
    end
  endfunction

  // The fill of lead_snoop_qpn follows its snoop in the next cycle, while the
  // snoop is still open. The block must answer the snoop from its state ahead
  // of the fill.
  function automatic int pick_fill();
    int pick;
    int seen;
    pick = -1;
    seen = 0;
    foreach (fills[i]) begin
      bit lead;
      lead = fills[i].qpn == lead_snoop_qpn;
      if (fills[i].due > cycle)
        continue;
      if (lead && lead_state == 2)
        return i;
      if (lead || !fill_allowed(fills[i].qpn))
        continue;
      if (snoop_on && in_table(snoop_now.addr) && int'(snoop_now.addr[23:0]) == fills[i].qpn)
        continue;
      seen++;
      if (pick < 0 || (fill_shuffle && below(seen) == 0))
        pick = i;
    end
    return pick;
  endfunction

  function automatic void lead_snoop();
    if (lead_snoop_qpn < 0 || lead_state != 0)
      return;
    foreach (fills[i])
      if (fills[i].qpn == lead_snoop_qpn && fills[i].due <= cycle && fill_allowed(fills[i].qpn)) begin
        push_snoop_front(lead_snoop_qpn, 0);
        lead_state = 1;
        return;
      end
  endfunction

  always @(negedge clk) begin
    #(eps_ns);

    // OFFER
    if (!active) begin
      fills.delete();
      fill_on = 0;
      snoop_on = 0;
      lead_state = 0;
      agt_req_ready = 0;
      agt_srsp_ready = 0;
      agt_wb_ready = 0;
    end else begin
      serve_driver();
      lead_snoop();
      if (!snoop_on && snoop_queue.size() != 0 && snoop_queue[0].at <= cycle) begin
        bit blocked;
        blocked = fill_on && in_table(snoop_queue[0].addr) && int'(snoop_queue[0].addr[23:0]) == fill_now.qpn;
        if (!blocked && take_sid()) begin
          snoop_now = snoop_queue.pop_front();
          snoop_on = 1;
        end
      end
      if (!fill_on) begin
        int pick;
        pick = pick_fill();
        if (pick >= 0) begin
          qp_entry ctx;
          fill_now = fills[pick];
          fills.delete(pick);
          ctx = entry(fill_now.qpn);
          fill_error = ctx.error_next || (fill_error_pct > 0 && chance(fill_error_pct));
          ctx.error_next = 0;
          ctx.fill_offered = 1;
          agt_fill_data = ctx.line();
          fill_on = 1;
        end
      end
      agt_req_ready = chance(req_ready_pct);
      agt_srsp_ready = chance(srsp_ready_pct);
      agt_wb_ready = !wb_hold && chance(wb_ready_pct);
    end

    snoop_offer = snoop_on;
    fill_offer = fill_on;
    fills_waiting = fills.size();
    agt_snp_valid = snoop_on;
    agt_snp_addr = snoop_on ? snoop_now.addr : 46'({rand32(), rand32()});
    agt_snp_sid = snoop_on ? sid_now : 8'(rand32());
    agt_fill_valid = fill_on;
    agt_fill_id = fill_on ? fill_now.id : 8'(rand32());
    agt_fill_status = fill_on ? fill_error : 1'(rand32());
    if (!fill_on)
      for (int w = 0; w < 16; w++)
        agt_fill_data[32*w +: 32] = rand32();

    #(eps_ns);

    // SAMPLE
    if (active) begin
      if (agt_req_valid && agt_req_ready) begin
        int qpn;
        qpn = agent_request(agt_req_op, agt_req_addr, agt_req_id);
        if (qpn >= 0) begin
          fill_t fill;
          fill.qpn = qpn;
          fill.id = agt_req_id;
          fill.due = cycle + fill_delay_min + below(fill_delay_max - fill_delay_min + 1);
          fills.push_back(fill);
        end
      end

      if (agt_fill_valid && agt_fill_ready) begin
        fill_delivered(fill_now.qpn, fill_now.id, fill_error);
        if (fill_now.qpn == chase_fill_qpn) begin
          push_snoop_front(chase_fill_qpn, 1);
          chase_fill_qpn = -1;
        end
        if (fill_now.qpn == lead_snoop_qpn) begin
          lead_snoop_qpn = -1;
          lead_state = 0;
        end
        fill_on = 0;
      end

      if (measuring && agt_snp_valid) begin
        snoop_offered++;
        if (agt_snp_ready)
          snoop_taken++;
      end
      if (agt_snp_valid && agt_snp_ready) begin
        snoop_sent(snoop_now.addr, sid_now, snoop_now.expect_op);
        srsp_late[sid_now] = 0;
        if (lead_state == 1 && in_table(snoop_now.addr) && int'(snoop_now.addr[23:0]) == lead_snoop_qpn)
          lead_state = 2;
        snoop_on = 0;
      end

      if (agt_srsp_valid && agt_srsp_ready)
        snoop_response(agt_srsp_sid, agt_srsp_op);

      if (agt_wb_valid && agt_wb_ready)
        writeback(agt_wb_id, agt_wb_snp, agt_wb_data);

      snoop_offer = snoop_on;
      fill_offer = fill_on;
      fills_waiting = fills.size();

      check_overdue();

      if (srsp_limit > 0)
        for (int sid = 0; sid < 256; sid++)
          if (sid_busy[sid] && !srsp_late[sid] && cycle - sid_sent[sid] > srsp_limit) begin
            fail($sformatf("snoop %02h unanswered after %0d cycles", sid, srsp_limit));
            srsp_late[sid] = 1;
          end
    end
  end

endmodule
