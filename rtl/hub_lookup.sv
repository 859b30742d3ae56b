// Lookup and update intake from the scheduler, with one lookup queue per slice.
module hub_lookup (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              port_enable,
  input  logic              accept_enable,

  // SCHEDULER LOOKUP
  input  logic              sch_lkp_valid,
  output logic              sch_lkp_ready,
  input  logic [23:0]       sch_lkp_qpn,
  input  logic [2:0]        sch_lkp_op,
  input  logic [23:0]       sch_lkp_arg,
  input  logic [7:0]        sch_lkp_tag,

  // SCHEDULER UPDATE
  input  logic              sch_upd_valid,
  output logic              sch_upd_ready,
  input  logic [23:0]       sch_upd_qpn,
  input  logic [511:0]      sch_upd_data,

  // UPDATE TO THE WRITE STREAM
  output logic              upd_valid,
  output logic [23:0]       upd_qpn,
  output logic [511:0]      upd_data,
  input  logic              upd_take,

  // SLICE LOOKUP PORTS
  output logic [7:0]        lkp_valid,
  input  logic [7:0]        lkp_ready,
  output logic [7:0][23:0]  lkp_qpn,
  output logic [7:0][2:0]   lkp_op,
  output logic [7:0][23:0]  lkp_arg,
  output logic [7:0][7:0]   lkp_tag,

  // NOTHING ACCEPTED LEFT IN THE HUB
  output logic              idle
);

  localparam int DEPTH = 4;
  localparam int ENTRY_BITS = 56;   // qpn[23:3], op, arg, tag

  // LOOKUP INPUT REGISTER
  logic                  lookup_ready;
  logic                  lookup_accept;
  logic                  in_valid;
  logic [23:0]           in_qpn;
  logic [2:0]            in_op;
  logic [23:0]           in_arg;
  logic [7:0]            in_tag;
  logic                  in_gclk;
  logic [ENTRY_BITS-1:0] in_word;

  // Accept on the ready register, because the reset pin must reach only the port copy
  assign sch_lkp_ready = lookup_ready & port_enable;
  assign lookup_accept = sch_lkp_valid & lookup_ready;

  clock_gate u_gate_in (
    .clk     (clk),
    .enable  (lookup_accept),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (in_gclk)
  );

  always_ff @(posedge in_gclk) begin
    in_qpn <= sch_lkp_qpn;
    in_op <= sch_lkp_op;
    in_arg <= sch_lkp_arg;
    in_tag <= sch_lkp_tag;
  end

  always_ff @(posedge clk) begin
    if (reset)
      in_valid <= 1'b0;
    else
      in_valid <= lookup_accept;
  end

  assign in_word = {in_qpn[23:3], in_op, in_arg, in_tag};

  // UPDATE INPUT REGISTER
  logic       update_ready;
  logic       update_accept;
  logic       update_held;
  logic       update_new;        // first cycle in the input register
  logic       update_valid_next;
  logic       upd_gclk;
  logic [7:0] update_here;
  logic [7:0] update_behind;

  assign sch_upd_ready = update_ready & port_enable;
  assign update_accept = sch_upd_valid & update_ready;
  assign update_valid_next = (update_held & ~upd_take) | update_accept;

  // The update goes to the write stream only once every lookup for its slice that was
  // accepted before it has left for the slice.
  assign upd_valid = update_held & ~(|update_behind);

  clock_gate u_gate_upd (
    .clk     (clk),
    .enable  (update_accept),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (upd_gclk)
  );

  always_ff @(posedge upd_gclk) begin
    upd_qpn <= sch_upd_qpn;
    upd_data <= sch_upd_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      update_held <= 1'b0;
      update_new <= 1'b0;
      update_ready <= 1'b0;
    end else begin
      update_held <= update_valid_next;
      update_new <= update_accept;
      update_ready <= accept_enable & ~update_valid_next;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_update_here
    assign update_here[s] = update_held & (upd_qpn[2:0] == 3'(s));
  end

  // A lookup is marked as it enters its queue if it is on the QP of the held update.
  // Only the marks of lookups younger than the update are ever used.
  logic in_same;

  assign in_same = in_qpn[23:3] == upd_qpn[23:3];

  // PER-SLICE QUEUES
  logic [7:0] room;
  logic [7:0] empty;

  for (genvar s = 0; s < 8; s++) begin : g_queue
    logic [ENTRY_BITS-1:0]            entry [DEPTH];
    logic [DEPTH-1:0]                 entry_same;
    logic [DEPTH-1:0]                 entry_older;
    logic [DEPTH-1:0]                 entry_free;    // queued and not held
    logic [DEPTH-1:0]                 first;
    logic                             queue_free;
    logic                             in_free;
    logic [2:0]                       count;
    logic [2:0]                       count_next;
    logic [2:0]                       write_index;
    logic                             queued;
    logic                             in_here;
    logic                             ready;
    logic                             out_valid;
    logic [ENTRY_BITS-1:0]            out_word;
    logic [ENTRY_BITS-1:0]            first_word;
    logic                             out_gclk;
    logic                             take;
    logic                             load;
    logic                             pop;
    logic                             push;
    logic [2:0]                       older;      // lookups here accepted before the update
    logic                             took;       // an older lookup was taken in the last cycle
    logic [2:0]                       older_left;
    logic [1:0]                       staged;
    logic                             pin_valid;
    logic [ENTRY_BITS-1:0]            pin_word;
    logic                             spare_valid;
    logic [ENTRY_BITS-1:0]            spare_word;
    logic                             pin_free;
    logic                             pass;

    assign queued = count != 3'd0;
    assign in_here = in_valid & (in_qpn[2:0] == 3'(s));
    assign staged = 2'(out_valid) + 2'(pin_valid) + 2'(spare_valid);

    // Order against the held update
    // In the update's first cycle every lookup in the queue or in the registers after it is
    // older than the update, and the one in the input register is not. From then on the
    // older ones are counted out as the slice takes them. The count is taken down a cycle
    // late, so that lkp_ready reaches only the registers by the slice pins.
    assign older_left = older - 3'(took);

    assign update_behind[s] = update_here[s] & (update_new ? (queued | (staged != 2'd0)) : (older_left != 3'd0));

    always_ff @(posedge clk) begin
      if (reset) begin
        older <= 3'd0;
        took <= 1'b0;
      end else if (update_new & update_here[s]) begin
        older <= count + 3'(staged);
        took <= take;
      end else begin
        older <= older_left;
        took <= take & (older_left != 3'd0);
      end
    end

    // Held entries
    // A lookup on the QP of the held update and accepted after it, or with it, waits
    // until the slice has taken the update. Older lookups are never held and leave
    // first, so they fill the front of the queue and the registers after it, and
    // entry e is older exactly when more than staged + e older lookups are left.
    for (genvar e = 0; e < DEPTH; e++) begin : g_held
      assign entry_older[e] = update_new | (older_left > 3'(staged) + 3'(e));
      assign entry_free[e] = (count > 3'(e)) & ~(update_here[s] & entry_same[e] & ~entry_older[e]);
    end

    // Oldest free entry
    // Lookups of one QP are either all held or all free, and the oldest free one
    // leaves, so they keep their order. Lookups of the update's QP stay behind it,
    // and lookups of other QPs pass them. The input register's lookup is never older
    // than the update, and it passes the queue only when every queued lookup is held.
    assign queue_free = |entry_free;
    assign in_free = in_here & ~(update_here[s] & in_same);

    always_comb begin
      first = '0;
      for (int e = DEPTH - 1; e >= 0; e--)
        if (entry_free[e])
          first = DEPTH'(1) << e;
    end

    always_comb begin
      first_word = in_word;
      for (int e = 0; e < DEPTH; e++)
        if (first[e])
          first_word = entry[e];
    end

    // Slice output register
    // Loaded from the oldest free entry, or from the input register when no queued
    // lookup is free. It hands its lookup on whenever the spare register by the pins
    // is empty.
    assign pass = out_valid & ~spare_valid;
    assign ready = queue_free | in_free;
    assign load = ready & (~out_valid | pass);

    clock_gate u_gate_out (
      .clk     (clk),
      .enable  (load),
      .reset   (reset),
      .scan_en (scan_en),
      .gclk    (out_gclk)
    );

    always_ff @(posedge out_gclk) begin
      out_word <= first_word;
    end

    always_ff @(posedge clk) begin
      if (reset)
        out_valid <= 1'b0;
      else
        out_valid <= load | (out_valid & ~pass);
    end

    // Pin registers
    // A two-entry skid buffer by the slice pins. The pin register drives the lkp_* inputs,
    // and the spare register catches the lookup that was already on its way when the
    // slice stalled. The output register sees only the spare register's valid, so a
    // lookup moves on in every cycle in which the slice takes one, and lkp_ready stays
    // at the pins.
    logic pin_gclk;
    logic spare_gclk;

    assign take = pin_valid & lkp_ready[s];
    assign pin_free = ~pin_valid | take;

    clock_gate u_gate_pin (
      .clk     (clk),
      .enable  (pin_free & (spare_valid | pass)),
      .reset   (reset),
      .scan_en (scan_en),
      .gclk    (pin_gclk)
    );

    clock_gate u_gate_spare (
      .clk     (clk),
      .enable  (pass & ~pin_free),
      .reset   (reset),
      .scan_en (scan_en),
      .gclk    (spare_gclk)
    );

    always_ff @(posedge pin_gclk) begin
      pin_word <= spare_valid ? spare_word : out_word;
    end

    always_ff @(posedge spare_gclk) begin
      spare_word <= out_word;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        pin_valid <= 1'b0;
        spare_valid <= 1'b0;
      end else begin
        pin_valid <= (pin_valid & ~take) | spare_valid | pass;
        spare_valid <= (spare_valid | pass) & ~pin_free;
      end
    end

    assign lkp_valid[s] = pin_valid;
    assign lkp_qpn[s] = {pin_word[55:35], 3'(s)};
    assign lkp_op[s] = pin_word[34:32];
    assign lkp_arg[s] = pin_word[31:8];
    assign lkp_tag[s] = pin_word[7:0];

    // Queue
    // Entry 0 is the oldest. The entries above the one that leaves move down a place,
    // and a new lookup goes in above the last one that stays.
    assign pop = load & queue_free;
    assign push = in_here & ~(load & ~queue_free);
    assign count_next = count + 3'(push) - 3'(pop);
    assign write_index = count - 3'(pop);
    assign room[s] = count_next <= 3'(DEPTH - 2);

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic write;
      logic shift;
      logic entry_gclk;
      logic [ENTRY_BITS-1:0] value;
      logic [ENTRY_BITS-1:0] next_value;
      logic next_same;

      assign write = push & (write_index == 3'(e));

      // The entry above is queued exactly when a load of this entry is a shift, so its
      // count decode steers the data and the late shift term reaches only the clock gate.
      if (e < DEPTH - 1) begin : g_shift
        logic above;

        assign above = count > 3'(e + 1);
        assign shift = pop & (|entry_free[e:0]) & above;
        assign next_value = above ? entry[e + 1] : in_word;
        assign next_same = above ? entry_same[e + 1] : in_same;
      end else begin : g_last
        assign shift = 1'b0;
        assign next_value = in_word;
        assign next_same = in_same;
      end

      clock_gate u_gate_entry (
        .clk     (clk),
        .enable  (write | shift),
        .reset   (reset),
        .scan_en (scan_en),
        .gclk    (entry_gclk)
      );

      always_ff @(posedge entry_gclk) begin
        value <= next_value;
        entry_same[e] <= next_same;
      end

      assign entry[e] = value;
    end

    always_ff @(posedge clk) begin
      if (reset)
        count <= 3'd0;
      else
        count <= count_next;
    end

    assign empty[s] = ~queued & ~out_valid & ~pin_valid & ~spare_valid;
  end

  assign idle = (&empty) & ~in_valid & ~update_held;

  // LOOKUP READY
  // The input register is assumed full, so every queue keeps two entries free, for the
  // lookup in the input register and for one accepted in the cycle that this ready covers.
  always_ff @(posedge clk) begin
    if (reset)
      lookup_ready <= 1'b0;
    else
      lookup_ready <= accept_enable & (&room);
  end

endmodule
