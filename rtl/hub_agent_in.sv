// Snoop and fill dispatch from the agent, and the shared write stream to the slices.
module hub_agent_in (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              port_enable,
  input  logic              core_ready,
  input  logic [51:30]      ctx_base,

  // AGENT SNOOPS
  input  logic              agt_snp_valid,
  output logic              agt_snp_ready,
  input  logic [51:6]       agt_snp_addr,
  input  logic [7:0]        agt_snp_sid,

  // AGENT FILLS
  input  logic              agt_fill_valid,
  output logic              agt_fill_ready,
  input  logic [7:0]        agt_fill_id,
  input  logic              agt_fill_status,
  input  logic [511:0]      agt_fill_data,

  // UPDATES FROM THE SCHEDULER
  input  logic              upd_valid,
  input  logic [23:0]       upd_qpn,
  input  logic [511:0]      upd_data,
  output logic              upd_take,

  // SNOOPS OUTSIDE THE TABLE
  output logic              outside_valid,
  output logic [7:0]        outside_sid,
  input  logic              outside_take,

  // SLICE SNOOP PORTS
  output logic [7:0]        snp_valid,
  input  logic [7:0]        snp_ready,
  output logic [7:0][23:0]  snp_qpn,
  output logic [7:0][7:0]   snp_sid,

  // SLICE WRITE STREAM
  // Copy c serves the slices {0,1,4,5}, {2}, {3} and, one cycle later, {6} and {7}
  output logic [7:0]        wr_valid,
  input  logic [7:0]        wr_ready,
  output logic [4:0]        wr_fill,
  output logic [4:0][4:0]   wr_entry,
  output logic [4:0]        wr_status,
  output logic [4:0][23:0]  wr_qpn,
  output logic [4:0][511:0] wr_data
);

  localparam int DEPTH = 4;
  localparam int ENTRY_BITS = 29;   // qpn[23:3], sid

  // SNOOP INPUT REGISTER
  logic        snoop_ready;
  logic        snoop_accept;
  logic        snoop_valid;
  logic [51:6] snoop_addr;
  logic [7:0]  snoop_sid;
  logic        snoop_gclk;
  logic        snoop_in_table;
  logic [2:0]  snoop_slice;

  // Accept on the ready register, because the reset pin must reach only the port copy
  assign agt_snp_ready = snoop_ready & port_enable;
  assign snoop_accept = agt_snp_valid & snoop_ready;

  clock_gate u_gate_snoop (
    .clk     (clk),
    .enable  (snoop_accept),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (snoop_gclk)
  );

  always_ff @(posedge snoop_gclk) begin
    snoop_addr <= agt_snp_addr;
    snoop_sid <= agt_snp_sid;
  end

  always_ff @(posedge clk) begin
    if (reset)
      snoop_valid <= 1'b0;
    else
      snoop_valid <= snoop_accept;
  end

  // In the table when addr[51:30] matches CTX_BASE, which is aligned to 1 GiB
  assign snoop_in_table = snoop_addr[51:30] == ctx_base;
  assign snoop_slice = snoop_addr[8:6];

  // FILL REGISTER
  // One fill is held at a time. Its place among the snoops of its slice is kept as the
  // number of older snoops still queued for that slice (fill_ahead).
  logic         fill_ready;
  logic         fill_accept;
  logic         fill_valid;
  logic         fill_valid_next;
  logic         fill_placed;
  logic [7:0]   fill_id;
  logic         fill_status;
  logic [511:0] fill_data;
  logic         fill_gclk;
  logic [2:0]   fill_slice;
  logic [2:0]   fill_ahead;
  logic         fill_go;
  logic         update_go;

  assign agt_fill_ready = fill_ready & port_enable;
  assign fill_accept = agt_fill_valid & fill_ready;
  assign fill_valid_next = (fill_valid & ~fill_go) | fill_accept;
  assign fill_slice = fill_id[7:5];

  clock_gate u_gate_fill (
    .clk     (clk),
    .enable  (fill_accept),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (fill_gclk)
  );

  always_ff @(posedge fill_gclk) begin
    fill_id <= agt_fill_id;
    fill_status <= agt_fill_status;
    fill_data <= agt_fill_data;
  end

  // PER-SLICE SNOOP QUEUES
  logic [7:0]       room;
  logic [7:0][2:0]  count_after_pop;
  logic [7:0]       pop;
  logic [7:0]       snoop_free;    // every older snoop taken by the slice when a fill leaves now

  for (genvar s = 0; s < 8; s++) begin : g_queue
    logic [ENTRY_BITS-1:0] entry [DEPTH];
    logic [1:0]            read_ptr;
    logic [1:0]            write_ptr;
    logic [2:0]            count;
    logic [2:0]            count_next;
    logic                  queued;
    logic                  push;
    logic                  out_valid;
    logic [20:0]           out_qpn;
    logic [7:0]            out_sid;
    logic                  out_taken;
    logic                  out_free;
    logic                  fill_first;
    logic                  out_gclk;
    logic                  pin_valid;
    logic [20:0]           pin_qpn;
    logic [7:0]            pin_sid;

    assign queued = count != 3'd0;
    assign push = snoop_valid & snoop_in_table & (snoop_slice == 3'(s));

    // A placed fill with no older snoop left goes first. The slice takes it in the cycle
    // it is offered, so a snoop popped in that cycle still reaches the slice after it.
    assign fill_first = fill_valid & fill_placed & (fill_slice == 3'(s)) & (fill_ahead == 3'd0);
    assign out_free = ~out_valid | out_taken;
    assign pop[s] = queued & out_free & ~fill_first;

    assign count_next = count + 3'(push) - 3'(pop[s]);
    assign count_after_pop[s] = count - 3'(pop[s]);
    assign room[s] = count_next <= 3'(DEPTH - 2);

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic write;
      logic entry_gclk;
      logic [ENTRY_BITS-1:0] value;

      assign write = push & (write_ptr == 2'(e));

      clock_gate u_gate_entry (
        .clk     (clk),
        .enable  (write),
        .reset   (reset),
        .scan_en (scan_en),
        .gclk    (entry_gclk)
      );

      always_ff @(posedge entry_gclk) begin
        value <= {snoop_addr[29:9], snoop_sid};
      end

      assign entry[e] = value;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        read_ptr <= 2'd0;
        write_ptr <= 2'd0;
        count <= 3'd0;
      end else begin
        read_ptr <= read_ptr + 2'(pop[s]);
        write_ptr <= write_ptr + 2'(push);
        count <= count_next;
      end
    end

    // Slice snoop register
    clock_gate u_gate_out (
      .clk     (clk),
      .enable  (pop[s]),
      .reset   (reset),
      .scan_en (scan_en),
      .gclk    (out_gclk)
    );

    always_ff @(posedge out_gclk) begin
      {out_qpn, out_sid} <= entry[read_ptr];
    end

    always_ff @(posedge clk) begin
      if (reset)
        out_valid <= 1'b0;
      else
        out_valid <= (out_valid & ~out_taken) | pop[s];
    end

    // Far pair pin registers
    // Slices 6 and 7 take their snoops from a two-entry skid buffer in the band below
    // them, which the output register fills whenever its spare register is empty. A fill
    // to one of them leaves only once the buffer and the output register are empty. The
    // fill then reaches the slice a cycle later than a snoop popped with it would, and
    // every older snoop has been taken, so its place among the snoops is kept.
    if (s >= 6) begin : g_far
      logic        spare_valid;
      logic [20:0] spare_qpn;
      logic [7:0]  spare_sid;
      logic        pin_free;
      logic        pin_gclk;
      logic        spare_gclk;

      assign out_taken = out_valid & ~spare_valid;
      assign pin_free = ~pin_valid | snp_ready[s];
      assign snoop_free[s] = ~out_valid & ~pin_valid & ~spare_valid;

      clock_gate u_gate_pin (
        .clk     (clk),
        .enable  (pin_free & (spare_valid | out_taken)),
        .reset   (reset),
        .scan_en (scan_en),
        .gclk    (pin_gclk)
      );

      clock_gate u_gate_spare (
        .clk     (clk),
        .enable  (out_taken & ~pin_free),
        .reset   (reset),
        .scan_en (scan_en),
        .gclk    (spare_gclk)
      );

      always_ff @(posedge pin_gclk) begin
        pin_qpn <= spare_valid ? spare_qpn : out_qpn;
        pin_sid <= spare_valid ? spare_sid : out_sid;
      end

      always_ff @(posedge spare_gclk) begin
        spare_qpn <= out_qpn;
        spare_sid <= out_sid;
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          pin_valid <= 1'b0;
          spare_valid <= 1'b0;
        end else begin
          pin_valid <= ~pin_free | spare_valid | out_taken;
          spare_valid <= (spare_valid | out_taken) & ~pin_free;
        end
      end
    end else begin : g_near
      assign out_taken = out_valid & snp_ready[s];
      assign snoop_free[s] = out_free;
      assign pin_valid = out_valid;
      assign pin_qpn = out_qpn;
      assign pin_sid = out_sid;
    end

    assign snp_valid[s] = pin_valid;
    assign snp_qpn[s] = {pin_qpn, 3'(s)};
    assign snp_sid[s] = pin_sid;
  end

  // FILL ORDER
  logic fill_out_free;

  assign fill_out_free = snoop_free[fill_slice];

  always_ff @(posedge clk) begin
    if (reset || !fill_valid || fill_go) begin
      fill_placed <= 1'b0;
      fill_ahead <= 3'd0;
    end else if (!fill_placed) begin
      fill_placed <= 1'b1;
      fill_ahead <= count_after_pop[fill_slice];
    end else begin
      fill_ahead <= fill_ahead - 3'(pop[fill_slice]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid <= 1'b0;
      fill_ready <= 1'b0;
    end else begin
      fill_valid <= fill_valid_next;
      fill_ready <= core_ready & ~fill_valid_next;
    end
  end

  // WRITE STREAM REGISTER
  // A slice takes a fill in the cycle it is offered, and an update when wr_ready is high.
  // The update stays in its input register until the slice takes it, so a fill can replace
  // a waiting update, which may itself be waiting in the slice for that fill.
  logic [7:0]   stream_valid;
  logic         stream_fill;
  logic         stream_any;
  logic         update_taken;
  logic [7:6]   far_valid;
  logic [7:6]   far_update_taken;
  logic         stream_free;
  logic         stream_load;
  logic [2:0]   stream_slice;
  logic [511:0] stream_data;

  assign stream_any = |stream_valid;
  assign update_taken = (~stream_fill & (|(stream_valid[5:0] & wr_ready[5:0]))) | (|far_update_taken);
  assign stream_free = ~stream_any | stream_fill | update_taken;
  assign fill_go = fill_valid & fill_placed & (fill_ahead == 3'd0) & fill_out_free;
  assign update_go = upd_valid & stream_free & ~update_taken & ~fill_go;
  assign stream_load = fill_go | update_go;
  assign stream_slice = fill_go ? fill_slice : upd_qpn[2:0];
  assign stream_data = fill_go ? fill_data : upd_data;
  assign upd_take = update_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_valid <= 8'd0;
      stream_fill <= 1'b0;
    end else if (stream_load) begin
      stream_valid <= 8'd1 << stream_slice;
      stream_fill <= fill_go;
    end else if (stream_free) begin
      stream_valid <= 8'd0;
      stream_fill <= 1'b0;
    end
  end

  assign wr_valid = {far_valid, stream_valid[5:0]};

  // Column copies
  // Three copies of the stream register, all loaded in the same cycle: one for slices
  // 0, 1, 4 and 5, whose pins lie on both sides of it, and one for each right column.
  // They must stay separate registers, which synthesis does because it keeps every
  // register under its own name.
  for (genvar c = 0; c < 3; c++) begin : g_column
    logic         fill;
    logic [4:0]   entry;
    logic         status;
    logic [23:0]  qpn;
    logic [511:0] data;
    logic         column_gclk;

    clock_gate u_gate_stream (
      .clk     (clk),
      .enable  (stream_load),
      .reset   (reset),
      .scan_en (scan_en),
      .gclk    (column_gclk)
    );

    always_ff @(posedge column_gclk) begin
      entry <= fill_id[4:0];
      status <= fill_status;
      qpn <= upd_qpn;
      data <= stream_data;
    end

    always_ff @(posedge clk) begin
      if (reset)
        fill <= 1'b0;
      else if (stream_load)
        fill <= fill_go;
      else if (stream_free)
        fill <= 1'b0;
    end

    assign wr_fill[c] = fill;
    assign wr_entry[c] = entry;
    assign wr_status[c] = status;
    assign wr_qpn[c] = qpn;
    assign wr_data[c] = data;
  end

  // Far pair repeater registers
  // Slices 6 and 7 each have a copy of their own, which repeats the left copy a cycle
  // later from the band below the slice. A copy holding an update holds the one in the
  // stream register, or one that a fill has just replaced there. Either way the update is
  // taken when the slice takes it from the copy, and an update taken from the copy is not
  // loaded into it again.
  for (genvar f = 6; f < 8; f++) begin : g_far
    logic         valid;
    logic         fill;
    logic [4:0]   entry;
    logic         status;
    logic [23:0]  qpn;
    logic [511:0] data;
    logic         far_gclk;

    clock_gate u_gate_far (
      .clk     (clk),
      .enable  (stream_valid[f]),
      .reset   (reset),
      .scan_en (scan_en),
      .gclk    (far_gclk)
    );

    always_ff @(posedge far_gclk) begin
      entry <= wr_entry[0];
      status <= wr_status[0];
      qpn <= wr_qpn[0];
      data <= wr_data[0];
    end

    assign far_update_taken[f] = valid & ~fill & wr_ready[f];

    always_ff @(posedge clk) begin
      if (reset) begin
        valid <= 1'b0;
        fill <= 1'b0;
      end else begin
        valid <= stream_valid[f] & (stream_fill | ~far_update_taken[f]);
        fill <= stream_fill;
      end
    end

    assign far_valid[f] = valid;
    assign wr_fill[f - 3] = fill;
    assign wr_entry[f - 3] = entry;
    assign wr_status[f - 3] = status;
    assign wr_qpn[f - 3] = qpn;
    assign wr_data[f - 3] = data;
  end

  // SNOOPS OUTSIDE THE TABLE
  logic [7:0] outside_entry [DEPTH];
  logic [1:0] outside_read_ptr;
  logic [1:0] outside_write_ptr;
  logic [2:0] outside_count;
  logic [2:0] outside_count_next;
  logic       outside_push;
  logic       outside_pop;
  logic       outside_room;

  assign outside_push = snoop_valid & ~snoop_in_table;
  assign outside_pop = outside_take & outside_valid;
  assign outside_count_next = outside_count + 3'(outside_push) - 3'(outside_pop);
  assign outside_room = outside_count_next <= 3'(DEPTH - 2);
  assign outside_valid = outside_count != 3'd0;
  assign outside_sid = outside_entry[outside_read_ptr];

  for (genvar e = 0; e < DEPTH; e++) begin : g_outside
    logic write;
    logic entry_gclk;
    logic [7:0] value;

    assign write = outside_push & (outside_write_ptr == 2'(e));

    clock_gate u_gate_entry (
      .clk     (clk),
      .enable  (write),
      .reset   (reset),
      .scan_en (scan_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      value <= snoop_sid;
    end

    assign outside_entry[e] = value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      outside_read_ptr <= 2'd0;
      outside_write_ptr <= 2'd0;
      outside_count <= 3'd0;
    end else begin
      outside_read_ptr <= outside_read_ptr + 2'(outside_pop);
      outside_write_ptr <= outside_write_ptr + 2'(outside_push);
      outside_count <= outside_count_next;
    end
  end

  // SNOOP READY
  // As for lookups, every queue keeps room for the snoop in the input register and one more.
  always_ff @(posedge clk) begin
    if (reset)
      snoop_ready <= 1'b0;
    else
      snoop_ready <= core_ready & (&room) & outside_room;
  end

endmodule
