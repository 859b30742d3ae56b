// Read-modify-write pipeline of a slice: arbitration, tag and data arrays, forwarding and output.
module slice_rmw
  import slice_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         running,            // sweep after reset done
  input  logic [5:0]   sweep_set,
  input  logic         hold_lookups,       // flush in progress
  output logic         lookups_idle,       // no lookup or update from the ports left before S3

  // LOOKUP PORT
  input  logic         lkp_valid,
  output logic         lkp_ready,
  input  logic [23:0]  lkp_qpn,
  input  logic [2:0]   lkp_op,
  input  logic [23:0]  lkp_arg,
  input  logic [7:0]   lkp_tag,
  output logic         lookup_accepted,

  // SNOOP PORT
  input  logic         snp_valid,
  output logic         snp_ready,
  input  logic [23:0]  snp_qpn,
  input  logic [7:0]   snp_sid,
  output logic         snoop_accepted,

  // UPDATE HOLDING REGISTER
  input  logic         update_ready,       // holds an update not yet issued
  input  logic         update_arrive,      // update taken from the write stream this cycle
  input  logic [23:0]  update_qpn,
  output logic         update_taken,
  output logic         update_release,

  // FLUSH WALK
  input  logic         flush_ready,
  input  logic [5:0]   flush_set,
  input  logic [1:0]   flush_way,
  output logic         flush_taken,
  output logic         flush_in_flight,

  // TRACKER
  input  op_t          install_op,
  output logic         install_taken,
  input  op_t          wait_op,
  output logic         wait_taken,
  input  op_t          replay_op,
  output logic         replay_taken,
  input  op_t          aside_op,
  output logic         aside_taken,
  input  op_t          send_op,
  output logic         send_taken,
  input  logic         install_pending,
  input  logic [2:0]   replay_count,
  input  logic [2:0]   aside_count,
  output op_t          match_op,
  input  logic [3:0]   match_pending_ways,
  output op_t          resolve_op,
  output logic         resolve_hit,
  output logic [1:0]   resolve_way,
  output tag_word_t    resolve_word,
  output logic         resolve_victim_found,
  output logic         resolve_parity_error,
  output logic         resolve_way_parity_error,
  input  action_t      action,
  output logic         advance,
  output logic         send_done,
  output logic         send_dropped,
  input  logic         inject_armed,
  output logic         inject_used,

  // LINE BUFFER AND MERGE
  input  logic         fill_write,         // a fill takes the line buffer port this cycle
  output logic         lb_read,
  output logic [5:0]   lb_read_row,
  output logic         lb_reread,
  output logic [5:0]   lb_reread_row,
  output logic         lb_park,
  output logic [5:0]   lb_park_row,
  output logic [511:0] lb_park_data,
  input  logic         lb_valid,
  output logic [15:0]  assemble_lb_words,
  output logic [511:0] array_data,
  input  logic [511:0] assembled_line,
  output logic [7:0]   update_select,
  output logic [511:0] s4_line,
  input  logic [511:0] merged_line,

  // RETURN AND WRITEBACK STREAMS
  output logic         ret_req,
  input  logic         ret_grant,
  output logic         wb_req,
  input  logic         wb_grant,
  output logic         out_valid,
  output logic         out_wb,
  output logic [7:0]   out_tag,
  output logic [1:0]   out_status,
  output logic [7:0]   out_id,
  output logic         out_snp,
  output logic [511:0] out_data
);

  localparam int REPLAY_DEPTH = 4;
  localparam int ASIDE_DEPTH  = 4;

  // PIPELINE STATE
  op_t         c0;
  op_t         c1;
  op_t         c2;
  op_t         c3;
  op_t         c4;
  action_t     a3;
  action_t     a4;
  logic [1:0]  way3;
  logic [1:0]  way4;
  logic [1:0]  way5;
  logic [5:0]  set5;
  logic        write5;
  logic        park5;
  logic [5:0]  park_row5;
  logic [15:0] forward_s5;
  logic [15:0] forward_buffer;

  logic [511:0] s4_data;
  logic [511:0] buffer_data;
  logic [511:0] new_line;
  logic [511:0] forwarded_line;

  logic        stall;
  logic        pipe_clock;

  function automatic logic [5:0] set_of(op_t op);
    return op.qpn[8:3];
  endfunction

  function automatic logic has_set(op_t op);
    return op.valid && op.kind != KIND_SEND;
  endfunction

  // INPUT REGISTERS
  logic        lookup_skid;
  op_t         lookup_held;
  op_t         lookup_port;
  op_t         lookup_candidate;
  logic        lookup_issued;

  logic        lookup_first;      // the held lookup was taken before the held update
  logic        skid_next;

  logic        snoop_skid;
  op_t         snoop_held;
  op_t         snoop_port;
  op_t         snoop_candidate;
  logic        snoop_issued;

  assign lookup_accepted = lkp_valid && lkp_ready;
  assign snoop_accepted = snp_valid && snp_ready;

  always_comb begin
    lookup_port = '0;
    lookup_port.valid = lookup_accepted;
    lookup_port.kind = KIND_LOOKUP;
    lookup_port.source = SOURCE_PORT;
    lookup_port.qpn = lkp_qpn;
    lookup_port.op = lkp_op;
    lookup_port.arg = lkp_arg;
    lookup_port.tag = lkp_tag;
    lookup_candidate = lookup_skid ? lookup_held : lookup_port;

    snoop_port = '0;
    snoop_port.valid = snoop_accepted;
    snoop_port.kind = KIND_SNOOP;
    snoop_port.source = SOURCE_PORT;
    snoop_port.qpn = snp_qpn;
    snoop_port.sid = snp_sid;
    snoop_candidate = snoop_held;
    snoop_candidate.valid = snoop_skid;
  end

  assign skid_next = lookup_candidate.valid && !lookup_issued;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_skid <= 1'b0;
      lookup_held <= '0;
      lookup_first <= 1'b0;
      lkp_ready <= 1'b0;
      snoop_skid <= 1'b0;
      snoop_held <= '0;
      snp_ready <= 1'b0;
    end else begin
      if (skid_next) begin
        lookup_skid <= 1'b1;
        lookup_held <= lookup_candidate;
      end else begin
        lookup_skid <= 1'b0;
      end
      lkp_ready <= running && !hold_lookups && !skid_next;

      // A lookup still held when the update arrives issues first. The hub sends a lookup
      // ahead of an update only if it is older or on another QP.
      lookup_first <= skid_next && (update_arrive || lookup_first);

      // A snoop waits one cycle in its register, so a fill taken in the same cycle is
      // seen as pending and goes first.
      if (snoop_accepted) begin
        snoop_skid <= 1'b1;
        snoop_held <= snoop_port;
      end else if (snoop_issued) begin
        snoop_skid <= 1'b0;
      end
      snp_ready <= running && !snoop_accepted && !(snoop_skid && !snoop_issued);
    end
  end

  // S0 ARBITRATION
  op_t         update_candidate;
  op_t         flush_candidate;
  op_t         chosen;
  logic [8:0]  eligible;
  logic [8:0]  pick;
  op_t         candidate [9];
  logic        writes_tag2;
  logic        writes_array2;
  logic        writes_lb2;
  logic [2:0]  port_ops_in_flight;
  logic [2:0]  snoops_in_flight;
  logic        c2_read_class;

  always_comb begin
    update_candidate = '0;
    update_candidate.valid = update_ready;
    update_candidate.kind = KIND_UPDATE;
    update_candidate.source = SOURCE_PORT;
    update_candidate.qpn = update_qpn;

    flush_candidate = '0;
    flush_candidate.valid = flush_ready;
    flush_candidate.kind = KIND_FLUSH;
    flush_candidate.qpn = {15'd0, flush_set, 3'd0};
    flush_candidate.fixed = 1'b1;
    flush_candidate.way = flush_way;
  end

  // lookups and updates that may still enter the replay queue, and snoops that may be set aside
  always_comb begin
    port_ops_in_flight = 3'd0;
    snoops_in_flight = 3'd0;
    for (int stage = 0; stage < 3; stage++) begin
      op_t op;
      op = stage == 0 ? c0 : (stage == 1 ? c1 : c2);
      if (op.valid && (op.kind == KIND_LOOKUP || op.kind == KIND_UPDATE) && op.source != SOURCE_WAIT) begin
        port_ops_in_flight = port_ops_in_flight + 3'd1;
      end
      if (op.valid && op.kind == KIND_SNOOP && op.source == SOURCE_PORT) begin
        snoops_in_flight = snoops_in_flight + 3'd1;
      end
    end
  end

  assign lookups_idle = !lookup_candidate.valid && port_ops_in_flight == 3'd0;

  // What the operation in S3 may write, from its tag result. An operation issued now
  // reads tags and arrays at the same edges, so it waits when it would read one of them.
  assign c2_read_class = c2.kind == KIND_LOOKUP && (c2.op == OP_READ || c2.op >= 3'd6);

  always_comb begin
    writes_tag2 = 1'b0;
    writes_array2 = 1'b0;
    writes_lb2 = 1'b0;
    if (c2.valid) begin
      case (c2.kind)
        KIND_LOOKUP, KIND_UPDATE: begin
          writes_tag2 = !(c2_read_class && resolve_hit);
          writes_array2 = !c2_read_class;
          writes_lb2 = !resolve_hit;
        end
        KIND_SNOOP: begin
          writes_tag2 = resolve_hit;
          writes_lb2 = resolve_hit;
        end
        KIND_INSTALL: begin
          writes_tag2 = 1'b1;
          writes_array2 = 1'b1;
        end
        KIND_FLUSH: begin
          writes_tag2 = 1'b1;
          writes_lb2 = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    candidate[0] = install_op;
    candidate[1] = wait_op;
    candidate[2] = replay_op;
    candidate[3] = send_op;
    candidate[4] = aside_op;
    candidate[5] = snoop_candidate;
    candidate[6] = update_candidate;
    candidate[7] = lookup_candidate;
    candidate[8] = flush_candidate;

    for (int source = 0; source < 9; source++) begin
      logic reads_arrays;
      logic reads_lb;
      logic same_set;
      reads_arrays = candidate[source].kind != KIND_SEND;
      reads_lb = candidate[source].kind == KIND_SEND || candidate[source].kind == KIND_INSTALL;
      same_set = has_set(candidate[source]) && has_set(c0) && set_of(candidate[source]) == set_of(c0);
      eligible[source] = candidate[source].valid && !same_set
                         && !(reads_arrays && (writes_tag2 || writes_array2))
                         && !(reads_lb && writes_lb2);
    end

    eligible[5] = eligible[5] && !install_pending && snoops_in_flight < 3'(ASIDE_DEPTH) - aside_count;
    eligible[6] = eligible[6] && !lookup_first && port_ops_in_flight < 3'(REPLAY_DEPTH) - replay_count;
    eligible[7] = eligible[7] && !hold_lookups && port_ops_in_flight < 3'(REPLAY_DEPTH) - replay_count;

    pick = 9'd0;
    chosen = '0;
    for (int source = 8; source >= 0; source--) begin
      if (eligible[source]) begin
        pick = 9'd1 << source;
        chosen = candidate[source];
      end
    end
    if (!advance || !running) begin
      pick = 9'd0;
      chosen = '0;
    end
  end

  assign install_taken = pick[0];
  assign wait_taken = pick[1];
  assign replay_taken = pick[2];
  assign send_taken = pick[3];
  assign aside_taken = pick[4];
  assign snoop_issued = pick[5];
  assign update_taken = pick[6];
  assign lookup_issued = pick[7];
  assign flush_taken = pick[8];

  // CONTROL PIPELINE
  clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (advance),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (pipe_clock)
  );

  logic [1:0]  data_way2;
  logic        match_s5;
  logic        match_buffer;
  logic [15:0] lb_words2;

  assign data_way2 = resolve_way;
  assign lb_words2 = action.lb_words;
  assign match_s5 = a3.array_write && c3.valid && set_of(c3) == set_of(c2) && way3 == data_way2;
  assign match_buffer = a4.array_write && c4.valid && set_of(c4) == set_of(c2) && way4 == data_way2;

  always_ff @(posedge pipe_clock) begin
    if (reset) begin
      c0 <= '0;
      c1 <= '0;
      c2 <= '0;
      c3 <= '0;
      c4 <= '0;
      a3 <= '0;
      a4 <= '0;
      way3 <= 2'd0;
      way4 <= 2'd0;
      way5 <= 2'd0;
      set5 <= 6'd0;
      write5 <= 1'b0;
      park5 <= 1'b0;
      park_row5 <= 6'd0;
      forward_s5 <= 16'd0;
      forward_buffer <= 16'd0;
      update_select <= 8'd0;
    end else begin
      c0 <= chosen;
      c1 <= c0;
      c2 <= c1;

      c3 <= c2;
      c3.valid <= c2.valid && action.proceed;
      a3 <= action;
      way3 <= data_way2;
      for (int word = 0; word < 16; word++) begin
        forward_s5[word] <= match_s5 && !lb_words2[word];
        forward_buffer[word] <= match_buffer && !match_s5 && !lb_words2[word];
      end

      c4 <= c3;
      a4 <= a3;
      way4 <= way3;
      update_select <= {8{c3.valid && a3.update}};

      way5 <= way4;
      set5 <= set_of(c4);
      write5 <= c4.valid && a4.array_write;
      park5 <= c4.valid && a4.park;
      park_row5 <= a4.park_row;
    end
  end

  assign match_op = c1;
  assign resolve_op = c2;
  assign flush_in_flight = (c0.valid && c0.kind == KIND_FLUSH) || (c1.valid && c1.kind == KIND_FLUSH)
                           || (c2.valid && c2.kind == KIND_FLUSH);

  // TAG ARRAY
  logic [3:0]  blocked_ways;
  logic        tag_bypass;
  logic        tag_read;
  logic        tag_write;

  assign tag_read = advance && c0.valid && c0.kind != KIND_SEND;
  assign tag_write = advance && a3.tag_write;
  assign tag_bypass = a3.tag_write && set_of(c3) == set_of(c1);
  assign inject_used = tag_write && inject_armed;

  always_comb begin
    blocked_ways = match_pending_ways;
    if (c3.valid && a3.array_write && set_of(c3) == set_of(c1)) begin
      blocked_ways[way3] = 1'b1;
    end
    if (c4.valid && a4.array_write && set_of(c4) == set_of(c1)) begin
      blocked_ways[way4] = 1'b1;
    end
    if (write5 && set5 == set_of(c1)) begin
      blocked_ways[way5] = 1'b1;
    end
  end

  slice_tag u_tag (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .hold                 (!advance),
    .read                 (tag_read),
    .read_set             (set_of(c0)),
    .compare_tag          (c1.qpn[23:9]),
    .compare_set          (set_of(c1)),
    .compare_bypass       (tag_bypass),
    .bypass_way           (a3.tag_way),
    .bypass_word          (a3.tag_word),
    .compare_blocked_ways (blocked_ways),
    .compare_fixed        (c1.fixed),
    .compare_fixed_way    (c1.way),
    .s2_hit               (resolve_hit),
    .s2_way               (resolve_way),
    .s2_word              (resolve_word),
    .s2_victim_found      (resolve_victim_found),
    .s2_parity_error      (resolve_parity_error),
    .s2_way_parity_error  (resolve_way_parity_error),
    .write                (tag_write),
    .write_set            (set_of(c3)),
    .write_way            (a3.tag_way),
    .write_word           (a3.tag_word),
    .inject               (inject_used),
    .sweep                (!running),
    .sweep_set            (sweep_set),
    .touch                (advance && c2.valid && (c2.kind == KIND_LOOKUP || c2.kind == KIND_UPDATE)
                           && (action.proceed || action.tag_write)),
    .touch_set            (set_of(c2)),
    .touch_way            (resolve_way)
  );

  // DATA ARRAY
  logic        array_read;
  logic        array_write;
  logic [7:0]  array_address;

  assign array_read = advance && c2.valid && c2.kind != KIND_SEND;
  assign array_write = advance && write5;
  assign array_address = array_write ? {set5, way5} : {set_of(c2), data_way2};

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_array
    sram_256x128 u_ram (
      .clk        (clk),
      .read       (array_read && !array_write),
      .write      (array_write),
      .address    (array_address),
      .write_data (buffer_data[quarter*128 +: 128]),
      .read_data  (array_data[quarter*128 +: 128])
    );
  end

  // S4: FORWARDING
  logic s4_clock;

  assign assemble_lb_words = a3.lb_words;

  always_comb begin
    for (int word = 0; word < 16; word++) begin
      if (forward_s5[word]) begin
        forwarded_line[word*32 +: 32] = new_line[word*32 +: 32];
      end else if (forward_buffer[word]) begin
        forwarded_line[word*32 +: 32] = buffer_data[word*32 +: 32];
      end else begin
        forwarded_line[word*32 +: 32] = assembled_line[word*32 +: 32];
      end
    end
  end

  clock_gate u_s4_gate (
    .clk     (clk),
    .enable  (advance && c3.valid),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (s4_clock)
  );

  always_ff @(posedge s4_clock) begin
    s4_data <= forwarded_line;
  end

  // S5: FIELD UPDATE, SCHEDULER UPDATE OR MERGE
  logic [127:0] field_line;
  logic         buffer_clock;

  assign s4_line = s4_data;

  slice_field u_field (
    .op       (c4.op),
    .arg      (c4.arg),
    .line_in  (merged_line[127:0]),
    .line_out (field_line)
  );

  assign new_line = {merged_line[511:128], a4.field ? field_line : merged_line[127:0]};

  clock_gate u_buffer_gate (
    .clk     (clk),
    .enable  (advance && c4.valid && (a4.array_write || a4.park)),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    buffer_data <= new_line;
  end

  assign update_release = advance && c4.valid && a4.release_update
                          || advance && c2.valid && action.release_update && !action.proceed;

  // LINE BUFFER PORT REQUESTS
  logic c3_needs_lb;

  assign lb_read = advance && c2.valid && (c2.kind == KIND_INSTALL || c2.kind == KIND_SEND) && !fill_write;
  assign lb_read_row = c2.kind == KIND_SEND ? {1'b1, c2.entry} : {1'b0, c2.entry};
  assign c3_needs_lb = c3.valid && a3.lb_words != 16'd0;
  assign lb_reread = !advance && c3_needs_lb && !lb_valid && !fill_write;
  assign lb_reread_row = a3.lb_row;
  assign lb_park = advance && park5;
  assign lb_park_row = park_row5;
  assign lb_park_data = buffer_data;

  // S6: OUTPUT REGISTER AND STREAM REQUESTS
  logic         s6_valid;
  logic         s6_send;
  logic [511:0] s6_data;
  logic         s6_clock;
  logic         s6_leaves;
  logic         c4_needs_s6;
  logic         s6_load;
  logic         ret_block;
  logic [1:0]   return_lines;
  logic [1:0]   send_lines;
  logic         s6_return_next;
  logic         s6_send_next;
  logic         c4_return_next;
  logic         c4_send_next;

  assign c4_needs_s6 = c4.valid && (a4.respond || a4.send);
  assign s6_leaves = s6_valid && (s6_send || ret_grant);
  assign ret_block = c4_needs_s6 && s6_valid && !s6_leaves;
  assign s6_load = advance && c4_needs_s6;

  // the line buffer data of the operation in S4 was lost to a fill and is read again
  assign stall = ret_block || (park5 && fill_write) || (c3_needs_lb && !lb_valid);
  assign advance = running && !stall;

  assign send_done = s6_valid && s6_send && wb_grant;
  assign send_dropped = s6_valid && s6_send && !wb_grant;

  // The data register clears as its line leaves, so the port is driven
  // straight from it and no valid gate stands between register and pin.
  logic s6_clear;

  assign s6_clear = s6_leaves && !s6_load;

  clock_gate u_s6_gate (
    .clk     (clk),
    .enable  (s6_load || s6_clear),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (s6_clock)
  );

  always_ff @(posedge s6_clock) begin
    if (reset || !s6_load) begin
      s6_data <= 512'd0;
    end else begin
      s6_data <= a4.zero ? 512'd0 : s4_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s6_valid <= 1'b0;
      s6_send <= 1'b0;
      out_tag <= 8'd0;
      out_status <= 2'd0;
      out_id <= 8'd0;
      out_snp <= 1'b0;
    end else if (s6_load) begin
      s6_valid <= 1'b1;
      s6_send <= a4.send;
      out_tag <= c4.tag;
      out_status <= a4.status;
      out_id <= c4.op[0] ? c4.sid : {3'd0, c4.entry};
      out_snp <= a4.send && c4.op[0];
    end else if (s6_leaves) begin
      s6_valid <= 1'b0;
    end
  end

  assign out_valid = s6_valid;
  assign out_wb = s6_send;
  assign out_data = s6_data;

  // Requests run one cycle ahead of the line: a request raised now is answered by the
  // grant seen next cycle, which takes whatever line S6 then holds.
  assign s6_return_next = s6_load ? (c4_needs_s6 && !a4.send) : (s6_valid && !s6_send && !s6_leaves);
  assign s6_send_next = s6_load ? (c4_needs_s6 && a4.send) : 1'b0;
  assign c4_return_next = advance ? (c3.valid && a3.respond) : (c4.valid && a4.respond);
  assign c4_send_next = advance ? (c3.valid && a3.send) : (c4.valid && a4.send);
  assign return_lines = 2'(s6_return_next) + 2'(c4_return_next);
  assign send_lines = 2'(s6_send_next) + 2'(c4_send_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      ret_req <= 1'b0;
      wb_req <= 1'b0;
    end else begin
      ret_req <= return_lines > 2'(ret_req);
      wb_req <= send_lines > 2'(wb_req);
    end
  end

endmodule
