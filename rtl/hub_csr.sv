// Control and status registers behind an AXI4-Lite slave.
module hub_csr (
  input  logic              clk,
  input  logic              csr_clk,
  input  logic              reset,
  input  logic              csr_reset,
  input  logic              scan_en,
  input  logic              port_enable,

  // AXI4-LITE SLAVE
  input  logic              axi_awvalid,
  output logic              axi_awready,
  input  logic [11:0]       axi_awaddr,
  input  logic              axi_wvalid,
  output logic              axi_wready,
  input  logic [31:0]       axi_wdata,
  input  logic [3:0]        axi_wstrb,
  output logic              axi_bvalid,
  input  logic              axi_bready,
  output logic [1:0]        axi_bresp,
  input  logic              axi_arvalid,
  output logic              axi_arready,
  input  logic [11:0]       axi_araddr,
  output logic              axi_rvalid,
  input  logic              axi_rready,
  output logic [31:0]       axi_rdata,
  output logic [1:0]        axi_rresp,

  // SLICE STATUS AND EVENTS
  input  logic [7:0]        sts_ready,
  input  logic [7:0]        sts_flush_busy,
  input  logic              intake_idle,
  input  logic [7:0]        req_pending,
  input  logic [7:0]        evt_lookup,
  input  logic [7:0]        evt_hit,
  input  logic [7:0]        evt_miss,
  input  logic [7:0]        evt_snoop,
  input  logic [7:0]        err_valid,
  input  logic [7:0][1:0]   err_kind,
  input  logic [7:0][23:0]  err_qpn,

  // CONFIGURATION
  output logic              core_ready,
  output logic              ctrl_enable,
  output logic              flush_busy,
  output logic [51:30]      ctx_base,
  output logic              cfg_flush,
  output logic [7:0]        cfg_err_inject
);

  localparam logic [31:0] ID_VALUE = 32'h5150_0100;

  // Word addresses (AXI address bits 11:2)
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_BASE_LO = 10'h002;
  localparam logic [9:0] ADDR_BASE_HI = 10'h003;
  localparam logic [9:0] ADDR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_ERRINJ = 10'h005;
  localparam logic [9:0] ADDR_ERRLOG = 10'h006;
  localparam logic [9:0] ADDR_ERRQPN = 10'h007;

  // AXI4-LITE SLAVE ON CSR_CLK

  logic        axi_ok;
  logic        aw_ready;
  logic        w_ready;
  logic        ar_ready;
  logic        aw_accept;
  logic        w_accept;
  logic        ar_accept;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic [11:2] write_addr;
  logic [1:0]  write_data_top;   // wdata bits 29:20 are never used
  logic [19:0] write_data_low;
  logic [3:0]  write_strb;
  logic [11:2] read_addr;
  logic        b_valid;
  logic        b_valid_next;
  logic        r_valid;
  logic        r_valid_next;
  logic        issue;
  logic        read_load;
  logic        write_strobe;
  logic [31:0] read_word;
  logic        aw_gclk;
  logic        w_gclk;
  logic        ar_gclk;
  logic        r_gclk;
  logic        unused_axi_bits;

  assign axi_awready = aw_ready & port_enable;
  assign axi_wready = w_ready & port_enable;
  assign axi_arready = ar_ready & port_enable;
  assign axi_bvalid = b_valid & port_enable;
  assign axi_rvalid = r_valid & port_enable;
  assign unused_axi_bits = &{1'b0, axi_awaddr[1:0], axi_araddr[1:0], axi_wdata[29:20]};
  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

  // Accept on the ready registers, because the reset pins must reach only the port copies
  assign aw_accept = axi_awvalid & aw_ready;
  assign w_accept = axi_wvalid & w_ready;
  assign ar_accept = axi_arvalid & ar_ready;

  // A write issues once address and data are both held, and the core picks it up from the strobe
  assign issue = aw_held & w_held & ~b_valid;
  assign read_load = ar_held & ~r_valid;

  assign aw_held_next = (aw_held & ~issue) | aw_accept;
  assign w_held_next = (w_held & ~issue) | w_accept;
  assign ar_held_next = (ar_held & ~read_load) | ar_accept;
  assign b_valid_next = (b_valid & ~axi_bready) | issue;
  assign r_valid_next = (r_valid & ~axi_rready) | read_load;

  clock_gate u_gate_aw (
    .clk     (csr_clk),
    .enable  (aw_accept),
    .reset   (csr_reset),
    .scan_en (scan_en),
    .gclk    (aw_gclk)
  );

  always_ff @(posedge aw_gclk) begin
    write_addr <= axi_awaddr[11:2];
  end

  clock_gate u_gate_w (
    .clk     (csr_clk),
    .enable  (w_accept),
    .reset   (csr_reset),
    .scan_en (scan_en),
    .gclk    (w_gclk)
  );

  always_ff @(posedge w_gclk) begin
    write_data_top <= axi_wdata[31:30];
    write_data_low <= axi_wdata[19:0];
    write_strb <= axi_wstrb;
  end

  clock_gate u_gate_ar (
    .clk     (csr_clk),
    .enable  (ar_accept),
    .reset   (csr_reset),
    .scan_en (scan_en),
    .gclk    (ar_gclk)
  );

  always_ff @(posedge ar_gclk) begin
    read_addr <= axi_araddr[11:2];
  end

  clock_gate u_gate_r (
    .clk     (csr_clk),
    .enable  (read_load),
    .reset   (csr_reset),
    .scan_en (scan_en),
    .gclk    (r_gclk)
  );

  always_ff @(posedge r_gclk) begin
    axi_rdata <= read_word;
  end

  always_ff @(posedge csr_clk) begin
    if (csr_reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      b_valid <= 1'b0;
      r_valid <= 1'b0;
      aw_ready <= 1'b0;
      w_ready <= 1'b0;
      ar_ready <= 1'b0;
      write_strobe <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      b_valid <= b_valid_next;
      r_valid <= r_valid_next;
      aw_ready <= axi_ok & ~aw_held_next & ~b_valid_next;
      w_ready <= axi_ok & ~w_held_next & ~b_valid_next;
      ar_ready <= axi_ok & ~ar_held_next & ~r_valid_next;
      write_strobe <= issue;
    end
  end

  // CORE SIDE ON CLK

  // The two clocks share rising edges, so csr_clk registers are read here directly.

  // SLICE STATUS
  // A slice drops its busy once the hub has taken its last evict request. The flush
  // stays busy until that request has left on agt_req, so the agent has seen it before
  // lookups resume.
  logic [7:0] swept;
  logic [7:0] flushing;

  always_ff @(posedge clk) begin
    if (reset) begin
      swept <= 8'd0;
      flushing <= 8'd0;
      core_ready <= 1'b0;
    end else begin
      swept <= sts_ready;
      flushing <= sts_flush_busy | (flushing & req_pending);
      core_ready <= &swept;
    end
  end

  assign axi_ok = core_ready;

  // WRITE STROBE
  // The strobe is high for one csr_clk cycle and the core acts on its rising edge only.
  // A toggle would not do, because a reset of either domain alone could make an edge
  // that no write caused. The copy has no reset, so a reset can only end a strobe.
  logic write_seen;
  logic write_now;

  assign write_now = write_strobe & ~write_seen & ~reset & ~csr_reset;

  always_ff @(posedge clk) begin
    write_seen <= write_strobe;
  end

  logic write_ctrl;
  logic write_base_lo;
  logic write_base_hi;
  logic write_errinj;
  logic clear_errlog;

  assign write_ctrl = write_now & (write_addr == ADDR_CTRL);
  assign write_base_lo = write_now & (write_addr == ADDR_BASE_LO);
  assign write_base_hi = write_now & (write_addr == ADDR_BASE_HI);
  assign write_errinj = write_now & (write_addr == ADDR_ERRINJ);
  assign clear_errlog = write_now & (write_addr == ADDR_ERRLOG) & write_strb[0] & write_data_low[0];

  // CONFIGURATION REGISTERS
  logic [2:0] inject_slice;
  logic       config_gclk;

  clock_gate u_gate_config (
    .clk     (clk),
    .enable  (write_now),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (config_gclk)
  );

  always_ff @(posedge config_gclk) begin
    if (reset) begin
      ctrl_enable <= 1'b1;
      ctx_base <= 22'd0;
      inject_slice <= 3'd0;
    end else begin
      if (write_ctrl && write_strb[0])
        ctrl_enable <= write_data_low[0];
      if (write_base_lo && write_strb[3])
        ctx_base[31:30] <= write_data_top;
      if (write_base_hi && write_strb[0])
        ctx_base[39:32] <= write_data_low[7:0];
      if (write_base_hi && write_strb[1])
        ctx_base[47:40] <= write_data_low[15:8];
      if (write_base_hi && write_strb[2])
        ctx_base[51:48] <= write_data_low[19:16];
      if (write_errinj && write_strb[0])
        inject_slice <= write_data_low[6:4];
    end
  end

  // FLUSH
  // A written flush closes the ports at once, but reaches the slices only once every lookup
  // and update accepted before it has left the hub, so that they resolve ahead of the walk.
  // The last ones can be accepted up to two cycles after the write. The slices raise
  // sts_flush_busy a few cycles after the pulse, so busy is also held for four cycles.
  logic       flush_write;
  logic       flush_request;
  logic [1:0] request_age;
  logic       intake_quiet;
  logic       flush_send;
  logic [1:0] flush_wait;

  assign flush_write = write_ctrl & write_strb[0] & write_data_low[1];
  assign flush_send = flush_request & (request_age == 2'd3) & intake_quiet;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_request <= 1'b0;
      request_age <= 2'd0;
      intake_quiet <= 1'b0;
      cfg_flush <= 1'b0;
      flush_wait <= 2'd0;
    end else begin
      intake_quiet <= intake_idle;
      if (flush_write) begin
        flush_request <= 1'b1;
        request_age <= 2'd0;
      end else begin
        if (flush_send)
          flush_request <= 1'b0;
        if (request_age != 2'd3)
          request_age <= request_age + 2'd1;
      end
      cfg_flush <= flush_send & ~flush_write;
      if (cfg_flush)
        flush_wait <= 2'd3;
      else if (flush_wait != 2'd0)
        flush_wait <= flush_wait - 2'd1;
    end
  end

  assign flush_busy = flush_request | cfg_flush | (flush_wait != 2'd0) | (|flushing);

  // ERROR INJECTION
  // The arm bit is handed to the slice as a pulse in the next cycle and then reads 0.
  logic inject_armed;

  always_ff @(posedge clk) begin
    if (reset) begin
      inject_armed <= 1'b0;
      cfg_err_inject <= 8'd0;
    end else begin
      inject_armed <= write_errinj & write_strb[0] & write_data_low[0];
      cfg_err_inject <= inject_armed ? (8'd1 << inject_slice) : 8'd0;
    end
  end

  // ERROR LOG
  logic [7:0]        error_seen;
  logic [7:0][1:0]   error_kind;
  logic [7:0][20:0]  error_qpn;
  logic              log_valid;
  logic [1:0]        log_kind;
  logic [2:0]        log_slice;
  logic [23:0]       log_qpn;
  logic              log_write;
  logic [2:0]        first_slice;
  logic              log_gclk;

  for (genvar s = 0; s < 8; s++) begin : g_error
    logic error_gclk;

    clock_gate u_gate_error (
      .clk     (clk),
      .enable  (err_valid[s]),
      .reset   (reset),
      .scan_en (scan_en),
      .gclk    (error_gclk)
    );

    logic [1:0]  kind;
    logic [20:0] qpn;

    always_ff @(posedge error_gclk) begin
      kind <= err_kind[s];
      qpn <= err_qpn[s][23:3];
    end

    assign error_kind[s] = kind;
    assign error_qpn[s] = qpn;
  end

  always_ff @(posedge clk) begin
    if (reset)
      error_seen <= 8'd0;
    else
      error_seen <= err_valid;
  end

  // Lowest slice first when several report in one cycle
  always_comb begin
    first_slice = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (error_seen[s])
        first_slice = 3'(s);
    end
  end

  assign log_write = (|error_seen) & (~log_valid | clear_errlog);

  clock_gate u_gate_log (
    .clk     (clk),
    .enable  (log_write),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (log_gclk)
  );

  always_ff @(posedge log_gclk) begin
    if (reset) begin
      log_kind <= 2'd0;
      log_slice <= 3'd0;
      log_qpn <= 24'd0;
    end else begin
      log_kind <= error_kind[first_slice];
      log_slice <= first_slice;
      log_qpn <= {error_qpn[first_slice], first_slice};
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      log_valid <= 1'b0;
    else
      log_valid <= log_write | (log_valid & ~clear_errlog);
  end

  // EVENT COUNTERS
  // Index 0 lookups, 1 hits, 2 misses, 3 snoops
  logic [3:0][7:0]        event_seen;
  logic [31:0]            counter [4][8];

  always_ff @(posedge clk) begin
    if (reset)
      event_seen <= '0;
    else
      event_seen <= {evt_snoop, evt_miss, evt_hit, evt_lookup};
  end

  for (genvar k = 0; k < 4; k++) begin : g_kind
    for (genvar s = 0; s < 8; s++) begin : g_slice
      logic counter_gclk;

      clock_gate u_gate_counter (
        .clk     (clk),
        .enable  (event_seen[k][s]),
        .reset   (reset),
        .scan_en (scan_en),
        .gclk    (counter_gclk)
      );

      logic [31:0] count;

      always_ff @(posedge counter_gclk) begin
        if (reset)
          count <= 32'd0;
        else
          count <= count + 32'd1;
      end

      assign counter[k][s] = count;
    end
  end

  // READ MUX
  // Counters sit at 0x100 + 16 * slice + 4 * kind. A cleared error log reads zero in
  // every field, its QP number included.
  always_comb begin
    read_word = 32'd0;
    if (read_addr[11:7] == 5'd2) begin
      read_word = counter[read_addr[3:2]][read_addr[6:4]];
    end else if (read_addr[11:5] == 7'd0) begin
      case (read_addr)
        ADDR_ID:      read_word = ID_VALUE;
        ADDR_CTRL:    read_word = {31'd0, ctrl_enable};
        ADDR_BASE_LO: read_word = {ctx_base[31:30], 30'd0};
        ADDR_BASE_HI: read_word = {12'd0, ctx_base[51:32]};
        ADDR_STATUS:  read_word = {30'd0, flush_busy, core_ready};
        ADDR_ERRINJ:  read_word = {25'd0, inject_slice, 3'd0, inject_armed};
        ADDR_ERRLOG:  read_word = log_valid ? {25'd0, log_slice, 1'b0, log_kind, 1'b1} : 32'd0;
        ADDR_ERRQPN:  read_word = log_valid ? {8'd0, log_qpn} : 32'd0;
        default:      read_word = 32'd0;
      endcase
    end
  end

endmodule
