// One slice of the queue-pair context cache, hardened once and placed eight times.
module qpc_slice
  import slice_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 14
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // LOOKUPS
  input  logic         lkp_valid,
  output logic         lkp_ready,
  input  logic [23:0]  lkp_qpn,
  input  logic [2:0]   lkp_op,
  input  logic [23:0]  lkp_arg,
  input  logic [7:0]   lkp_tag,

  // WRITE STREAM
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic         wr_fill,
  input  logic [4:0]   wr_entry,
  input  logic         wr_status,
  input  logic [23:0]  wr_qpn,
  input  logic [511:0] wr_data,

  // SNOOPS
  input  logic         snp_valid,
  output logic         snp_ready,
  input  logic [23:0]  snp_qpn,
  input  logic [7:0]   snp_sid,

  // AGENT REQUESTS AND SNOOP RESPONSES
  output logic         req_valid,
  input  logic         req_ready,
  output logic [1:0]   req_op,
  output logic [23:0]  req_qpn,
  output logic [4:0]   req_entry,
  output logic         srsp_valid,
  input  logic         srsp_ready,
  output logic [7:0]   srsp_sid,
  output logic         srsp_op,

  // RETURN AND WRITEBACK STREAMS
  output logic         ret_req,
  input  logic         ret_grant,
  output logic         wb_req,
  input  logic         wb_grant,
  input  logic         wb_done,
  input  logic         wb_open,
  output logic         out_valid,
  output logic         out_wb,
  output logic [7:0]   out_tag,
  output logic [1:0]   out_status,
  output logic [7:0]   out_id,
  output logic         out_snp,
  output logic [511:0] out_data,

  // CONTROL AND STATUS
  input  logic         cfg_flush,
  input  logic         cfg_err_inject,
  output logic         sts_ready,
  output logic         sts_flush_busy,
  output logic         evt_lookup,
  output logic         evt_hit,
  output logic         evt_miss,
  output logic         evt_snoop,
  output logic         err_valid,
  output logic [1:0]   err_kind,
  output logic [23:0]  err_qpn
);

  // chains are stitched in the layout
  assign scan_out = 16'd0;

  // RESET AND SWEEP
  logic       reset;
  logic       running;
  logic [5:0] sweep_set;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_set <= 6'd0;
      running <= 1'b0;
    end else if (!running) begin
      sweep_set <= sweep_set + 6'd1;
      running <= sweep_set == 6'd63;
    end
  end

  assign sts_ready = running;

  // WRITE STREAM: FILLS TO THE LINE BUFFER, UPDATES TO THE HOLDING REGISTER
  logic         fill_accept;
  logic         fill_offered;
  logic         fill_expected;
  logic         update_accept;
  logic         holding_valid;
  logic         holding_issued;
  logic [23:0]  holding_qpn;
  logic [511:0] holding_data;
  logic         holding_clock;
  logic         update_taken;
  logic         update_release;

  // A fill is taken whenever it is offered, so a held update never blocks the fill it
  // waits for. A fill that no entry awaits (offered again) is dropped.
  assign fill_offered = wr_valid && wr_fill && running;
  assign fill_accept = fill_offered && fill_expected;
  assign update_accept = wr_valid && !wr_fill && wr_ready;

  clock_gate u_holding_gate (
    .clk     (clk),
    .enable  (update_accept),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (holding_clock)
  );

  always_ff @(posedge holding_clock) begin
    holding_data <= wr_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      holding_valid <= 1'b0;
      holding_issued <= 1'b0;
      holding_qpn <= 24'd0;
      wr_ready <= 1'b0;
    end else begin
      if (update_accept) begin
        holding_valid <= 1'b1;
        holding_issued <= 1'b0;
        holding_qpn <= wr_qpn;
      end else if (update_release) begin
        holding_valid <= 1'b0;
      end else if (update_taken) begin
        holding_issued <= 1'b1;
      end
      wr_ready <= running && !update_accept && !(holding_valid && !update_release);
    end
  end

  // WRITEBACK STREAM ROOM
  // A parked line is offered only while the hub's writeback stream has room, so that a
  // stalled agt_wb costs lookups no S0 slots.
  logic wb_room;

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_room <= 1'b0;
    end else begin
      wb_room <= wb_open;
    end
  end

  // SLICE NUMBER
  // Every operation carries the slice number in qpn[2:0]. Evictions by a flush
  // take it from here, and no line is valid before the first operation.
  logic [2:0] slice_bits;
  logic       lookup_accepted;
  logic       snoop_accepted;

  always_ff @(posedge clk) begin
    if (lookup_accepted) begin
      slice_bits <= lkp_qpn[2:0];
    end else if (snoop_accepted) begin
      slice_bits <= snp_qpn[2:0];
    end else if (update_accept) begin
      slice_bits <= wr_qpn[2:0];
    end
  end

  // FLUSH WALK AND ERROR INJECTION
  logic       flush_request;
  logic       flush_start;
  logic       drained;
  logic       lookups_idle;
  logic       wait_empty;
  logic [2:0] replay_count;
  logic       flush_walking;
  logic [7:0] flush_index;
  logic       flush_taken;
  logic       flush_retry;
  logic       flush_in_flight;
  logic [7:0] retry_index;
  logic       rewind;
  logic       evict_live;
  logic       inject_armed;
  logic       inject_used;
  logic       advance;
  op_t        resolve_op;

  // A flush that finds no free entry rewinds the walk to its own line, unless the walk
  // already stands at or before that line. Flushes issued behind it must not move the
  // walk forward again, past a line that is still valid.
  assign retry_index = {resolve_op.way, resolve_op.qpn[8:3]};
  assign rewind = flush_retry && advance && (!flush_walking || retry_index < flush_index);

  // The walk starts once every lookup and update that reached the slice before the flush
  // has resolved and left the waiting and replay queues. One that missed behind the walk
  // would cache its line again after the flush.
  assign drained = lookups_idle && wait_empty && replay_count == 3'd0 && !holding_valid;
  assign flush_start = flush_request && drained;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_walking <= 1'b0;
      flush_index <= 8'd0;
      sts_flush_busy <= 1'b0;
      flush_request <= 1'b0;
      inject_armed <= 1'b0;
    end else begin
      if (cfg_flush && running) begin
        flush_request <= 1'b1;
      end else if (flush_start) begin
        flush_request <= 1'b0;
      end

      if (flush_start) begin
        flush_walking <= 1'b1;
        flush_index <= 8'd0;
      end else if (rewind) begin
        flush_walking <= 1'b1;
        flush_index <= retry_index;
      end else if (flush_taken) begin
        flush_index <= flush_index + 8'd1;
        flush_walking <= flush_index != 8'd255;
      end
      sts_flush_busy <= (cfg_flush && running) || flush_request || flush_walking || flush_in_flight
                        || (sts_flush_busy && evict_live);

      if (cfg_err_inject) begin
        inject_armed <= 1'b1;
      end else if (inject_used) begin
        inject_armed <= 1'b0;
      end
    end
  end

  // UNITS
  op_t         install_op;
  op_t         wait_op;
  op_t         replay_op;
  op_t         aside_op;
  op_t         send_op;
  logic        install_taken;
  logic        wait_taken;
  logic        replay_taken;
  logic        aside_taken;
  logic        send_taken;
  logic        install_pending;
  logic [2:0]  aside_count;
  op_t         match_op;
  logic [3:0]  match_pending_ways;
  logic        resolve_hit;
  logic [1:0]  resolve_way;
  tag_word_t   resolve_word;
  logic        resolve_victim_found;
  logic        resolve_parity_error;
  logic        resolve_way_parity_error;
  action_t     action;
  logic        send_done;
  logic        send_dropped;
  logic        count_hit;
  logic        count_miss;
  logic        error_valid;
  logic [1:0]  error_kind;
  logic [23:0] error_qpn;

  logic         lb_read;
  logic [5:0]   lb_read_row;
  logic         lb_reread;
  logic [5:0]   lb_reread_row;
  logic         lb_park;
  logic [5:0]   lb_park_row;
  logic [511:0] lb_park_data;
  logic         lb_valid;
  logic [15:0]  assemble_lb_words;
  logic [511:0] array_data;
  logic [511:0] assembled_line;
  logic [7:0]   update_select;
  logic [511:0] s4_line;
  logic [511:0] merged_line;

  slice_rmw u_rmw (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .running              (running),
    .sweep_set            (sweep_set),
    .hold_lookups         (sts_flush_busy && !flush_request),
    .lookups_idle         (lookups_idle),
    .lkp_valid            (lkp_valid),
    .lkp_ready            (lkp_ready),
    .lkp_qpn              (lkp_qpn),
    .lkp_op               (lkp_op),
    .lkp_arg              (lkp_arg),
    .lkp_tag              (lkp_tag),
    .lookup_accepted      (lookup_accepted),
    .snp_valid            (snp_valid),
    .snp_ready            (snp_ready),
    .snp_qpn              (snp_qpn),
    .snp_sid              (snp_sid),
    .snoop_accepted       (snoop_accepted),
    .update_ready         (holding_valid && !holding_issued),
    .update_arrive        (update_accept),
    .update_qpn           (holding_qpn),
    .update_taken         (update_taken),
    .update_release       (update_release),
    .flush_ready          (flush_walking),
    .flush_set            (flush_index[5:0]),
    .flush_way            (flush_index[7:6]),
    .flush_taken          (flush_taken),
    .flush_in_flight      (flush_in_flight),
    .install_op           (install_op),
    .install_taken        (install_taken),
    .wait_op              (wait_op),
    .wait_taken           (wait_taken),
    .replay_op            (replay_op),
    .replay_taken         (replay_taken),
    .aside_op             (aside_op),
    .aside_taken          (aside_taken),
    .send_op              (send_op),
    .send_taken           (send_taken),
    .install_pending      (install_pending),
    .replay_count         (replay_count),
    .aside_count          (aside_count),
    .match_op             (match_op),
    .match_pending_ways   (match_pending_ways),
    .resolve_op           (resolve_op),
    .resolve_hit          (resolve_hit),
    .resolve_way          (resolve_way),
    .resolve_word         (resolve_word),
    .resolve_victim_found (resolve_victim_found),
    .resolve_parity_error (resolve_parity_error),
    .resolve_way_parity_error (resolve_way_parity_error),
    .action               (action),
    .advance              (advance),
    .send_done            (send_done),
    .send_dropped         (send_dropped),
    .inject_armed         (inject_armed),
    .inject_used          (inject_used),
    .fill_write           (fill_accept),
    .lb_read              (lb_read),
    .lb_read_row          (lb_read_row),
    .lb_reread            (lb_reread),
    .lb_reread_row        (lb_reread_row),
    .lb_park              (lb_park),
    .lb_park_row          (lb_park_row),
    .lb_park_data         (lb_park_data),
    .lb_valid             (lb_valid),
    .assemble_lb_words    (assemble_lb_words),
    .array_data           (array_data),
    .assembled_line       (assembled_line),
    .update_select        (update_select),
    .s4_line              (s4_line),
    .merged_line          (merged_line),
    .ret_req              (ret_req),
    .ret_grant            (ret_grant),
    .wb_req               (wb_req),
    .wb_grant             (wb_grant),
    .out_valid            (out_valid),
    .out_wb               (out_wb),
    .out_tag              (out_tag),
    .out_status           (out_status),
    .out_id               (out_id),
    .out_snp              (out_snp),
    .out_data             (out_data)
  );

  slice_tracker #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .advance              (advance),
    .slice_bits           (slice_bits),
    .match_op             (match_op),
    .match_pending_ways   (match_pending_ways),
    .resolve_op           (resolve_op),
    .resolve_hit          (resolve_hit),
    .resolve_way          (resolve_way),
    .resolve_word         (resolve_word),
    .resolve_victim_found (resolve_victim_found),
    .resolve_parity_error (resolve_parity_error),
    .resolve_way_parity_error (resolve_way_parity_error),
    .action               (action),
    .flush_retry          (flush_retry),
    .count_hit            (count_hit),
    .count_miss           (count_miss),
    .error_valid          (error_valid),
    .error_kind           (error_kind),
    .error_qpn            (error_qpn),
    .fill_valid           (fill_accept),
    .fill_entry           (wr_entry),
    .fill_error           (wr_status),
    .fill_expected        (fill_expected),
    .install_op           (install_op),
    .install_taken        (install_taken),
    .wait_op              (wait_op),
    .wait_taken           (wait_taken),
    .replay_op            (replay_op),
    .replay_taken         (replay_taken),
    .aside_op             (aside_op),
    .aside_taken          (aside_taken),
    .send_op              (send_op),
    .send_taken           (send_taken),
    .install_pending      (install_pending),
    .replay_count         (replay_count),
    .wait_empty           (wait_empty),
    .aside_count          (aside_count),
    .evict_live           (evict_live),
    .send_done            (send_done),
    .send_dropped         (send_dropped),
    .wb_done              (wb_done),
    .wb_open              (wb_room),
    .req_valid            (req_valid),
    .req_ready            (req_ready),
    .req_op               (req_op),
    .req_qpn              (req_qpn),
    .req_entry            (req_entry),
    .srsp_valid           (srsp_valid),
    .srsp_ready           (srsp_ready),
    .srsp_sid             (srsp_sid),
    .srsp_op              (srsp_op)
  );

  slice_merge u_merge (
    .clk            (clk),
    .reset          (reset),
    .advance        (advance),
    .fill_valid     (fill_accept),
    .fill_entry     (wr_entry),
    .fill_data      (wr_data),
    .lb_read        (lb_read),
    .lb_read_row    (lb_read_row),
    .lb_reread      (lb_reread),
    .lb_reread_row  (lb_reread_row),
    .lb_park        (lb_park),
    .lb_park_row    (lb_park_row),
    .lb_park_data   (lb_park_data),
    .lb_valid       (lb_valid),
    .lb_words       (assemble_lb_words),
    .array_data     (array_data),
    .assembled_line (assembled_line),
    .update_select  (update_select),
    .s4_line        (s4_line),
    .update_data    (holding_data),
    .merged_line    (merged_line)
  );

  // EVENTS AND ERRORS
  always_ff @(posedge clk) begin
    if (reset) begin
      evt_lookup <= 1'b0;
      evt_hit <= 1'b0;
      evt_miss <= 1'b0;
      evt_snoop <= 1'b0;
      err_valid <= 1'b0;
      err_kind <= 2'd0;
      err_qpn <= 24'd0;
    end else begin
      evt_lookup <= lookup_accepted;
      evt_hit <= advance && count_hit;
      evt_miss <= advance && count_miss;
      evt_snoop <= snoop_accepted;
      err_valid <= advance && error_valid;
      if (advance && error_valid) begin
        err_kind <= error_kind;
        err_qpn <= error_qpn;
      end
    end
  end

endmodule
