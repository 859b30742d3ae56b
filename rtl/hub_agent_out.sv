// Requests, snoop responses and the writeback stream from the slices to the agent.
module hub_agent_out (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              port_enable,
  input  logic [51:30]      ctx_base,

  // SLICE REQUESTS
  input  logic [7:0]        req_valid,
  output logic [7:0]        req_ready,
  input  logic [7:0][1:0]   req_op,
  input  logic [7:0][23:0]  req_qpn,
  input  logic [7:0][4:0]   req_entry,
  output logic [7:0]        req_pending,      // a request of the slice still in the hub

  // AGENT REQUESTS
  output logic              agt_req_valid,
  input  logic              agt_req_ready,
  output logic [1:0]        agt_req_op,
  output logic [51:6]       agt_req_addr,
  output logic [7:0]        agt_req_id,

  // SLICE SNOOP RESPONSES
  input  logic [7:0]        srsp_valid,
  output logic [7:0]        srsp_ready,
  input  logic [7:0][7:0]   srsp_sid,
  input  logic [7:0]        srsp_op,

  // SNOOPS OUTSIDE THE TABLE
  input  logic              outside_valid,
  input  logic [7:0]        outside_sid,
  output logic              outside_take,

  // AGENT SNOOP RESPONSES
  output logic              agt_srsp_valid,
  input  logic              agt_srsp_ready,
  output logic [7:0]        agt_srsp_sid,
  output logic              agt_srsp_op,

  // WRITEBACK STREAM REQUESTS AND GRANTS
  input  logic [7:0]        wb_req,
  input  logic [7:0]        ret_req,
  input  logic [7:0]        ret_select,
  output logic [7:0]        wb_claim,
  output logic [7:0]        wb_grant,
  output logic [7:0]        wb_done,
  output logic [7:0]        wb_open,          // the stream has room for the slice's line

  // SLICE OUTPUTS
  input  logic [7:0]        out_valid,
  input  logic [7:0]        out_wb,
  input  logic [7:0][7:0]   out_id,
  input  logic [7:0]        out_snp,
  input  logic [7:0][511:0] out_data,

  // AGENT WRITEBACK DATA
  output logic              agt_wb_valid,
  input  logic              agt_wb_ready,
  output logic [7:0]        agt_wb_id,
  output logic              agt_wb_snp,
  output logic [511:0]      agt_wb_data
);

  localparam logic [1:0] OP_DIRTY_EVICT = 2'd1;

  // REQUEST CAPTURE
  logic [7:0]        request_held;
  logic [7:0]        request_held_next;
  logic [7:0][1:0]   request_op;
  logic [7:0][20:0]  request_qpn;
  logic [7:0][4:0]   request_entry;
  logic [7:0]        request_win;
  logic [7:0]        request_id_busy;   // entry still named by a writeback line in the hub
  logic [7:0]        request_eligible;
  logic              request_out_valid;
  logic              request_out_load;
  logic [2:0]        request_out_slice;

  assign request_eligible = request_held & ~request_id_busy;
  assign request_out_load = (|request_eligible) & (~request_out_valid | agt_req_ready);

  for (genvar s = 0; s < 8; s++) begin : g_request
    logic accept;
    logic held_next;
    logic ready;          // the ready that the slice sees
    logic capture_gclk;

    assign accept = req_valid[s] & ready;
    assign held_next = (request_held[s] & ~(request_out_load & request_win[s])) | accept;
    assign request_held_next[s] = held_next;

    clock_gate u_gate_capture (
      .clk     (clk),
      .enable  (accept),
      .reset   (reset),
      .scan_en (scan_en),
      .gclk    (capture_gclk)
    );

    logic [1:0]  op;
    logic [20:0] qpn;
    logic [4:0]  entry;

    always_ff @(posedge capture_gclk) begin
      op <= req_op[s];
      qpn <= req_qpn[s][23:3];
      entry <= req_entry[s];
    end

    assign request_op[s] = op;
    assign request_qpn[s] = qpn;
    assign request_entry[s] = entry;

    always_ff @(posedge clk) begin
      if (reset)
        request_held[s] <= 1'b0;
      else
        request_held[s] <= held_next;
    end

    // Far pair ready
    // The pin flop repeats a hub register one cycle later, so that it can stand in the
    // band below the pair. The hub register rises only when the capture register will
    // be free a cycle later whatever the slice offers, so it skips every other cycle.
    if (s >= 6) begin : g_far
      logic ahead;

      always_ff @(posedge clk) begin
        if (reset) begin
          ahead <= 1'b0;
          ready <= 1'b0;
          req_ready[s] <= 1'b0;
        end else begin
          ahead <= ~held_next & ~ahead;
          ready <= ahead;
          req_ready[s] <= ahead;
        end
      end
    end else begin : g_near
      always_ff @(posedge clk) begin
        if (reset)
          req_ready[s] <= 1'b0;
        else
          req_ready[s] <= ~held_next;
      end

      assign ready = req_ready[s];
    end
  end

  hub_arbiter #(
    .WIDTH (8)
  ) u_request_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (request_eligible),
    .advance (request_out_load),
    .grant   (request_win)
  );

  // REQUEST OUTPUT REGISTER
  logic [1:0]  request_pick_op;
  logic [20:0] request_pick_qpn;
  logic [4:0]  request_pick_entry;
  logic [2:0]  request_pick_slice;
  logic        request_gclk;

  always_comb begin
    request_pick_op = 2'd0;
    request_pick_qpn = 21'd0;
    request_pick_entry = 5'd0;
    request_pick_slice = 3'd0;
    for (int s = 0; s < 8; s++) begin
      request_pick_op = request_pick_op | (request_op[s] & {2{request_win[s]}});
      request_pick_qpn = request_pick_qpn | (request_qpn[s] & {21{request_win[s]}});
      request_pick_entry = request_pick_entry | (request_entry[s] & {5{request_win[s]}});
      request_pick_slice = request_pick_slice | (3'(s) & {3{request_win[s]}});
    end
  end

  clock_gate u_gate_request (
    .clk     (clk),
    .enable  (request_out_load),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (request_gclk)
  );

  always_ff @(posedge request_gclk) begin
    agt_req_op <= request_pick_op;
    agt_req_addr <= {ctx_base, request_pick_qpn, request_pick_slice};
    agt_req_id <= {request_pick_slice, request_pick_entry};
    request_out_slice <= request_pick_slice;
  end

  always_ff @(posedge clk) begin
    if (reset)
      request_out_valid <= 1'b0;
    else
      request_out_valid <= request_out_load | (request_out_valid & ~agt_req_ready);
  end

  assign agt_req_valid = request_out_valid & port_enable;

  for (genvar s = 0; s < 8; s++) begin : g_pending
    assign req_pending[s] = request_held[s] | (request_out_valid & (request_out_slice == 3'(s)));
  end

  // SNOOP RESPONSE CAPTURE
  // Source 8 is the queue of snoops answered outside the table.
  logic [7:0]       response_held;
  logic [7:0]       response_clear;   // no older request of the slice left in the hub
  logic [7:0][7:0]  response_sid;
  logic [7:0]       response_op;
  logic [8:0]       response_win;
  logic             response_out_valid;
  logic             response_out_load;
  logic [8:0]       response_source;
  logic [3:0]       response_out_source;

  assign response_source = {outside_valid, response_held & response_clear};
  assign response_out_load = (|response_source) & (~response_out_valid | agt_srsp_ready);
  assign outside_take = response_out_load & response_win[8];

  for (genvar s = 0; s < 8; s++) begin : g_response
    logic accept;
    logic held_next;
    logic ready;          // the ready that the slice sees
    logic capture_gclk;

    assign accept = srsp_valid[s] & ready;
    assign held_next = (response_held[s] & ~(response_out_load & response_win[s])) | accept;

    clock_gate u_gate_capture (
      .clk     (clk),
      .enable  (accept),
      .reset   (reset),
      .scan_en (scan_en),
      .gclk    (capture_gclk)
    );

    logic [7:0] sid;
    logic       op;

    always_ff @(posedge capture_gclk) begin
      sid <= srsp_sid[s];
      op <= srsp_op[s];
    end

    assign response_sid[s] = sid;
    assign response_op[s] = op;

    always_ff @(posedge clk) begin
      if (reset)
        response_held[s] <= 1'b0;
      else
        response_held[s] <= held_next;
    end

    // Far pair ready, as for requests
    if (s >= 6) begin : g_far
      logic ahead;

      always_ff @(posedge clk) begin
        if (reset) begin
          ahead <= 1'b0;
          ready <= 1'b0;
          srsp_ready[s] <= 1'b0;
        end else begin
          ahead <= ~held_next & ~ahead;
          ready <= ahead;
          srsp_ready[s] <= ahead;
        end
      end
    end else begin : g_near
      always_ff @(posedge clk) begin
        if (reset)
          srsp_ready[s] <= 1'b0;
        else
          srsp_ready[s] <= ~held_next;
      end

      assign ready = srsp_ready[s];
    end

    // Order against the slice's requests
    // A slice answers a snoop to a clean victim once the hub has taken the evict, so the
    // response must not overtake that evict at the agent. It waits until the requests of
    // its slice that were already here have left, which is counted by their departures.
    logic [1:0] older;
    logic [1:0] older_next;
    logic       request_leaves;
    logic       request_out_stays;

    assign request_leaves = request_out_valid & agt_req_ready & (request_out_slice == 3'(s));
    assign request_out_stays = (request_out_load & request_win[s])
                             | (request_out_valid & ~agt_req_ready & (request_out_slice == 3'(s)));

    always_comb begin
      if (accept)
        older_next = 2'(request_held_next[s]) + 2'(request_out_stays);
      else if (older != 2'd0 && request_leaves)
        older_next = older - 2'd1;
      else
        older_next = older;
    end

    always_ff @(posedge clk) begin
      if (reset)
        older <= 2'd0;
      else
        older <= older_next;
    end

    assign response_clear[s] = older == 2'd0;
  end

  hub_arbiter #(
    .WIDTH (9)
  ) u_response_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (response_source),
    .advance (response_out_load),
    .grant   (response_win)
  );

  // SNOOP RESPONSE OUTPUT REGISTER
  logic [7:0] response_pick_sid;
  logic       response_pick_op;
  logic [3:0] response_pick_source;
  logic       response_gclk;

  always_comb begin
    response_pick_sid = outside_sid & {8{response_win[8]}};
    response_pick_op = 1'b0;
    response_pick_source = {response_win[8], 3'd0};
    for (int s = 0; s < 8; s++) begin
      response_pick_sid = response_pick_sid | (response_sid[s] & {8{response_win[s]}});
      response_pick_op = response_pick_op | (response_op[s] & response_win[s]);
      response_pick_source = response_pick_source | (4'(s) & {4{response_win[s]}});
    end
  end

  clock_gate u_gate_response (
    .clk     (clk),
    .enable  (response_out_load),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (response_gclk)
  );

  always_ff @(posedge response_gclk) begin
    agt_srsp_sid <= response_pick_sid;
    agt_srsp_op <= response_pick_op;
    response_out_source <= response_pick_source;
  end

  always_ff @(posedge clk) begin
    if (reset)
      response_out_valid <= 1'b0;
    else
      response_out_valid <= response_out_load | (response_out_valid & ~agt_srsp_ready);
  end

  assign agt_srsp_valid = response_out_valid & port_enable;

  // WRITEBACK ORDER
  // A slice gets no writeback grant while it has a dirty evict or a snoop response with
  // data between its outputs and the agent ports, so the data never passes its request.
  // The slice's request outputs are also used directly, because it may offer the request
  // in the same cycle as wb_req.
  logic [7:0] data_offered;
  logic [7:0] data_pending;
  logic [7:0] wb_blocked;

  for (genvar s = 0; s < 8; s++) begin : g_order
    assign data_offered[s] = (req_valid[s] & (req_op[s] == OP_DIRTY_EVICT))
                           | (srsp_valid[s] & srsp_op[s]);
    assign data_pending[s] = data_offered[s]
                           | (request_held[s] & (request_op[s] == OP_DIRTY_EVICT))
                           | (response_held[s] & response_op[s])
                           | (request_out_valid & (agt_req_op == OP_DIRTY_EVICT) & (request_out_slice == 3'(s)))
                           | (response_out_valid & agt_srsp_op & (response_out_source == 4'(s)));
  end

  always_ff @(posedge clk) begin
    if (reset)
      wb_blocked <= 8'd0;
    else
      wb_blocked <= data_pending;
  end

  // WRITEBACK GRANT
  // The band and output registers hold two lines. A grant is given only while the
  // lines already granted leave room, so the band register never has to hold a line
  // with another arriving. A slice that asks for both streams is offered them in
  // alternate cycles.
  logic       wb_phase;
  logic       wb_band_valid;
  logic       wb_out_valid;
  logic [1:0] wb_lines;
  logic       wb_room;
  logic [7:0] wb_can;
  logic [7:0] return_stays;
  logic [7:0] wb_first;
  logic [7:0] wb_winner;
  logic [7:0] wb_select;

  assign wb_lines = 2'(wb_band_valid) + 2'(wb_out_valid) + 2'(|wb_select);
  assign wb_room = wb_lines <= 2'd1;
  assign wb_can = wb_req & ~wb_blocked & ~data_offered & {8{wb_room}};

  // A return line that stays in S6 leaves only on ret_grant, so a writeback grant would be
  // lost on it. Such a slice gets the return stream first, or a slice that requests every
  // other cycle can meet the writeback phase every time.
  assign return_stays = out_valid & ~out_wb & ~ret_select;
  assign wb_first = {8{wb_phase}} & ~return_stays;
  assign wb_claim = wb_can & wb_first;

  hub_arbiter #(
    .WIDTH (8)
  ) u_wb_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (wb_can & (wb_first | ~ret_req)),
    .advance (1'b1),
    .grant   (wb_winner)
  );

  always_ff @(posedge clk) begin
    if (reset)
      wb_phase <= 1'b0;
    else
      wb_phase <= ~wb_phase;
  end

  // As for the return stream, the slice pin and the merge select have a flop each.
  // The room flop tells the slice when a line it offers can be granted, so that it
  // does not offer parked lines again while agt_wb stalls.
  for (genvar s = 0; s < 8; s++) begin : g_grant
    logic pin;
    logic select;
    logic open;

    always_ff @(posedge clk) begin
      if (reset) begin
        pin <= 1'b0;
        select <= 1'b0;
        open <= 1'b0;
      end else begin
        pin <= wb_winner[s];
        select <= wb_winner[s];
        open <= wb_room & ~data_pending[s];
      end
    end

    assign wb_grant[s] = pin;
    assign wb_select[s] = select;
    assign wb_open[s] = open;
  end

  // COLUMN MERGES
  // Merged in band order toward the band register in the middle, as for the return
  // stream. An evict line carries only its entry, so the id takes the slice bits here.
  localparam int LINE_BITS = 522;   // valid, id, snoop flag, data

  logic [7:0][LINE_BITS-1:0] line;
  logic [LINE_BITS-1:0]      column0;
  logic [LINE_BITS-1:0]      column1;
  logic [LINE_BITS-1:0]      column2;
  logic [LINE_BITS-1:0]      column3;
  logic [LINE_BITS-1:0]      merged;

  for (genvar s = 0; s < 8; s++) begin : g_line
    logic [7:0] id;

    assign id = out_snp[s] ? out_id[s] : {3'(s), out_id[s][4:0]};
    assign line[s] = {out_valid[s] & out_wb[s], id, out_snp[s], out_data[s]};
  end

  hub_column_merge #(
    .COUNT (3),
    .WIDTH (LINE_BITS)
  ) u_column0 (
    .select   ({wb_select[6], wb_select[4], wb_select[0]}),
    .line     ({line[6], line[4], line[0]}),
    .upstream ('0),
    .merged   (column0)
  );

  hub_column_merge #(
    .COUNT (3),
    .WIDTH (LINE_BITS)
  ) u_column1 (
    .select   ({wb_select[7], wb_select[5], wb_select[1]}),
    .line     ({line[7], line[5], line[1]}),
    .upstream (column0),
    .merged   (column1)
  );

  hub_column_merge #(
    .COUNT (1),
    .WIDTH (LINE_BITS)
  ) u_column3 (
    .select   (wb_select[3]),
    .line     (line[3]),
    .upstream ('0),
    .merged   (column3)
  );

  hub_column_merge #(
    .COUNT (1),
    .WIDTH (LINE_BITS)
  ) u_column2 (
    .select   (wb_select[2]),
    .line     (line[2]),
    .upstream (column3),
    .merged   (column2)
  );

  assign merged = column1 | column2;

  // WRITEBACK BAND REGISTER
  logic [7:0]   wb_band_id;
  logic         wb_band_snp;
  logic [511:0] wb_band_data;
  logic         wb_band_gclk;
  logic         wb_out_load;

  assign wb_out_load = wb_band_valid & (~wb_out_valid | agt_wb_ready);

  clock_gate u_gate_wb_band (
    .clk     (clk),
    .enable  (|wb_select),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (wb_band_gclk)
  );

  always_ff @(posedge wb_band_gclk) begin
    wb_band_id <= merged[520:513];
    wb_band_snp <= merged[512];
    wb_band_data <= merged[511:0];
  end

  // WRITEBACK OUTPUT REGISTER
  logic wb_out_gclk;

  clock_gate u_gate_wb_out (
    .clk     (clk),
    .enable  (wb_out_load),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (wb_out_gclk)
  );

  always_ff @(posedge wb_out_gclk) begin
    agt_wb_id <= wb_band_id;
    agt_wb_snp <= wb_band_snp;
    agt_wb_data <= wb_band_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_band_valid <= 1'b0;
      wb_out_valid <= 1'b0;
    end else begin
      wb_band_valid <= merged[521] | (wb_band_valid & ~wb_out_load);
      wb_out_valid <= wb_out_load | (wb_out_valid & ~agt_wb_ready);
    end
  end

  assign agt_wb_valid = wb_out_valid & port_enable;

  // WRITEBACK ACCEPTED
  // A slice keeps a dirty evict's entry until its data is taken here. An evict line
  // carries the slice in its id, and the pulse to the slice leaves a flop. The pulse
  // follows the ungated valid register, as the output register does, so that the
  // reset pin reaches no flop here.
  logic evict_taken;

  assign evict_taken = wb_out_valid & agt_wb_ready & ~agt_wb_snp;

  for (genvar s = 0; s < 8; s++) begin : g_done
    always_ff @(posedge clk) begin
      if (reset)
        wb_done[s] <= 1'b0;
      else
        wb_done[s] <= evict_taken & (agt_wb_id[7:5] == 3'(s));
    end
  end

  // ENTRY REUSE
  // A slice frees an evict entry at the writeback grant, while the line can still wait
  // here for agt_wb_ready. A request that reuses the entry waits until the line has left,
  // so that no id is open twice at the agent. A reuse comes a cycle or more after the
  // grant, so the band and output registers are the only places to look.
  for (genvar s = 0; s < 8; s++) begin : g_reuse
    logic [7:0] id;

    assign id = {3'(s), request_entry[s]};
    assign request_id_busy[s] = (wb_band_valid & ~wb_band_snp & (wb_band_id == id))
                              | (wb_out_valid & ~agt_wb_snp & (agt_wb_id == id));
  end

endmodule
