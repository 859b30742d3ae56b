module qpc_sched (
  input  logic         clk,
  input  logic         active,
  output logic         sch_lkp_valid,
  input  logic         sch_lkp_ready,
  output logic [23:0]  sch_lkp_qpn,
  output logic [2:0]   sch_lkp_op,
  output logic [23:0]  sch_lkp_arg,
  output logic [7:0]   sch_lkp_tag,
  output logic         sch_upd_valid,
  input  logic         sch_upd_ready,
  output logic [23:0]  sch_upd_qpn,
  output logic [511:0] sch_upd_data,
  input  logic         sch_rsp_valid,
  input  logic [7:0]   sch_rsp_tag,
  input  logic [1:0]   sch_rsp_status,
  input  logic [511:0] sch_rsp_data
);
  import qpc_ref::*;

  lookup_req_t lookup_now;
  update_req_t update_now;
  bit          lookup_on = 0;
  bit          update_on = 0;
  logic [7:0]  tag_now = '0;
  logic [7:0]  tag_next = '0;

  function automatic bit take_tag();
    for (int i = 0; i < 256; i++) begin
      logic [7:0] t;
      t = tag_next + 8'(i);
      if (!tag_busy[t]) begin
        tag_now = t;
        tag_next = t + 8'd1;
        return 1;
      end
    end
    return 0;
  endfunction

  initial begin
    sch_lkp_valid = 0;
    sch_upd_valid = 0;
    sch_lkp_qpn = '0;
    sch_lkp_op = '0;
    sch_lkp_arg = '0;
    sch_lkp_tag = '0;
    sch_upd_qpn = '0;
    sch_upd_data = '0;
  end

  always @(negedge clk) begin
    #(eps_ns);

    // OFFER
    if (!active) begin
      lookup_on = 0;
      update_on = 0;
    end else begin
      if (!lookup_on && lookup_queue.size() != 0 && lookup_queue[0].at <= cycle && take_tag()) begin
        lookup_now = lookup_queue.pop_front();
        lookup_on = 1;
      end
      if (!update_on && update_queue.size() != 0 && update_queue[0].at <= cycle) begin
        update_now = update_queue.pop_front();
        update_on = 1;
      end
    end

    // Idle payloads carry noise, so that a port that samples without valid is seen.
    lookup_offer = lookup_on;
    update_offer = update_on;
    sch_lkp_valid = lookup_on;
    sch_lkp_qpn = lookup_on ? 24'(lookup_now.qpn) : 24'(rand32());
    sch_lkp_op = lookup_on ? lookup_now.op : 3'(rand32());
    sch_lkp_arg = lookup_on ? lookup_now.arg : 24'(rand32());
    sch_lkp_tag = lookup_on ? tag_now : 8'(rand32());
    sch_upd_valid = update_on;
    sch_upd_qpn = update_on ? 24'(update_now.qpn) : 24'(rand32());
    if (update_on)
      sch_upd_data = update_now.data;
    else
      for (int w = 0; w < 16; w++)
        sch_upd_data[32*w +: 32] = rand32();

    #(eps_ns);

    // SAMPLE
    if (active) begin
      if (measuring && sch_lkp_valid) begin
        lookup_offered++;
        if (sch_lkp_ready)
          lookup_taken++;
      end
      if (sch_upd_valid && sch_upd_ready) begin
        update_accepted(update_now.qpn, update_now.data[255:0]);
        update_on = 0;
        update_offer = 0;
      end
      if (sch_lkp_valid && sch_lkp_ready) begin
        lookup_accepted(lookup_now, tag_now);
        lookup_on = 0;
        lookup_offer = 0;
      end
      if (sch_rsp_valid)
        response(sch_rsp_tag, sch_rsp_status, sch_rsp_data);
    end
  end

endmodule
