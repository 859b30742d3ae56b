// Top level of the QP context cache, with eight slices and the hub that joins them.
module qpc_cache (
  input  logic          clk,
  input  logic          csr_clk,
  input  logic          rst_n,
  input  logic          csr_rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [151:0]  scan_in,
  output logic [151:0]  scan_out,

  // SCHEDULER
  input  logic          sch_lkp_valid,
  output logic          sch_lkp_ready,
  input  logic [23:0]   sch_lkp_qpn,
  input  logic [2:0]    sch_lkp_op,
  input  logic [23:0]   sch_lkp_arg,
  input  logic [7:0]    sch_lkp_tag,
  input  logic          sch_upd_valid,
  output logic          sch_upd_ready,
  input  logic [23:0]   sch_upd_qpn,
  input  logic [511:0]  sch_upd_data,
  output logic          sch_rsp_valid,
  output logic [7:0]    sch_rsp_tag,
  output logic [1:0]    sch_rsp_status,
  output logic [511:0]  sch_rsp_data,

  // AGENT
  output logic          agt_req_valid,
  input  logic          agt_req_ready,
  output logic [1:0]    agt_req_op,
  output logic [51:6]   agt_req_addr,
  output logic [7:0]    agt_req_id,
  input  logic          agt_snp_valid,
  output logic          agt_snp_ready,
  input  logic [51:6]   agt_snp_addr,
  input  logic [7:0]    agt_snp_sid,
  output logic          agt_srsp_valid,
  input  logic          agt_srsp_ready,
  output logic [7:0]    agt_srsp_sid,
  output logic          agt_srsp_op,
  input  logic          agt_fill_valid,
  output logic          agt_fill_ready,
  input  logic [7:0]    agt_fill_id,
  input  logic          agt_fill_status,
  input  logic [511:0]  agt_fill_data,
  output logic          agt_wb_valid,
  input  logic          agt_wb_ready,
  output logic [7:0]    agt_wb_id,
  output logic          agt_wb_snp,
  output logic [511:0]  agt_wb_data,

  // CSR
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [11:0]   axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [11:0]   axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp
);

  // RESETS
  // Each reset is asserted at once and released through its synchronizer, then
  // distributed from registers: one per hub unit and one per slice.
  logic       core_reset;
  logic       csr_reset_raw;
  logic       lookup_reset;
  logic       return_reset;
  logic       agent_in_reset;
  logic       agent_out_reset;
  logic       csr_core_reset;
  logic       csr_reset;
  logic [7:0] slice_rst_n;
  logic       lookup_port_enable;
  logic       return_port_enable;
  logic       agent_in_port_enable;
  logic       agent_out_port_enable;
  logic       csr_port_enable;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  // The AXI4-Lite slave is idled by either reset, because its registers are in the core domain.
  // Both pins clear one synchronizer. With one for each pin, their outputs and test-mode
  // bypasses met ahead of csr_reset, which made that flop a first stage of rst_n.
  reset_sync #(
    .RESETS (2)
  ) u_csr_reset_sync (
    .clk       (csr_clk),
    .rst_n     ({rst_n, csr_rst_n}),
    .test_mode (test_mode),
    .reset     (csr_reset_raw)
  );

  always_ff @(posedge clk) begin
    lookup_reset <= core_reset;
    return_reset <= core_reset;
    agent_in_reset <= core_reset;
    agent_out_reset <= core_reset;
    csr_core_reset <= core_reset;
    slice_rst_n <= {8{~core_reset}};
  end

  always_ff @(posedge csr_clk) begin
    csr_reset <= csr_reset_raw;
  end

  // Ports drop ready and valid as soon as a reset pin falls, and rise again with
  // the reset register of the unit behind them. Each unit has its own copy so
  // that the gate sits by its pins, and the AXI4-Lite port takes only csr_clk
  // registers, because a clk register there leaves no time inside its budget.
  // These enables gate only the port copies. The units accept, gate clocks and
  // count on their ungated ready and valid registers, and the pins reach no flop
  // or clock gate but the synchronizers. A transfer taken inside in the cycle
  // before the unit's reset register rises is cleared by that register.
  assign lookup_port_enable = rst_n & ~lookup_reset;
  assign return_port_enable = rst_n & ~return_reset;
  assign agent_in_port_enable = rst_n & ~agent_in_reset;
  assign agent_out_port_enable = rst_n & ~agent_out_reset;
  assign csr_port_enable = rst_n & csr_rst_n & ~csr_reset;

  // CONFIGURATION
  logic         core_ready;
  logic         ctrl_enable;
  logic         flush_busy;
  logic [51:30] ctx_base;
  logic         cfg_flush;
  logic [7:0]   cfg_err_inject;
  logic         accept_enable;

  assign accept_enable = core_ready & ctrl_enable & ~flush_busy;

  // SLICE SIGNALS
  logic [7:0]        lkp_valid;
  logic [7:0]        lkp_ready;
  logic [7:0][23:0]  lkp_qpn;
  logic [7:0][2:0]   lkp_op;
  logic [7:0][23:0]  lkp_arg;
  logic [7:0][7:0]   lkp_tag;
  logic [7:0]        wr_valid;
  logic [7:0]        wr_ready;
  logic [4:0]        wr_fill;      // {0,1,4,5}, {2}, {3}, {6}, {7}
  logic [4:0][4:0]   wr_entry;
  logic [4:0]        wr_status;
  logic [4:0][23:0]  wr_qpn;
  logic [4:0][511:0] wr_data;
  logic [7:0]        snp_valid;
  logic [7:0]        snp_ready;
  logic [7:0][23:0]  snp_qpn;
  logic [7:0][7:0]   snp_sid;
  logic [7:0]        req_valid;
  logic [7:0]        req_ready;
  logic [7:0][1:0]   req_op;
  logic [7:0][23:0]  req_qpn;
  logic [7:0][4:0]   req_entry;
  logic [7:0]        req_pending;
  logic [7:0]        srsp_valid;
  logic [7:0]        srsp_ready;
  logic [7:0][7:0]   srsp_sid;
  logic [7:0]        srsp_op;
  logic [7:0]        ret_req;
  logic [7:0]        ret_grant;
  logic [7:0]        ret_select;
  logic [7:0]        wb_req;
  logic [7:0]        wb_grant;
  logic [7:0]        wb_done;
  logic [7:0]        wb_open;
  logic [7:0]        wb_claim;
  logic [7:0]        out_valid;
  logic [7:0]        out_wb;
  logic [7:0][7:0]   out_tag;
  logic [7:0][1:0]   out_status;
  logic [7:0][7:0]   out_id;
  logic [7:0]        out_snp;
  logic [7:0][511:0] out_data;
  logic [7:0]        sts_ready;
  logic [7:0]        sts_flush_busy;
  logic [7:0]        evt_lookup;
  logic [7:0]        evt_hit;
  logic [7:0]        evt_miss;
  logic [7:0]        evt_snoop;
  logic [7:0]        err_valid;
  logic [7:0][1:0]   err_kind;
  logic [7:0][23:0]  err_qpn;

  // Hub unit links
  logic              upd_valid;
  logic [23:0]       upd_qpn;
  logic [511:0]      upd_data;
  logic              upd_take;
  logic              intake_idle;
  logic              outside_valid;
  logic [7:0]        outside_sid;
  logic              outside_take;

  // LOOKUP DISTRIBUTION
  hub_lookup u_lookup (
    .clk           (clk),
    .reset         (lookup_reset),
    .scan_en       (scan_en),
    .port_enable   (lookup_port_enable),
    .accept_enable (accept_enable),
    .sch_lkp_valid (sch_lkp_valid),
    .sch_lkp_ready (sch_lkp_ready),
    .sch_lkp_qpn   (sch_lkp_qpn),
    .sch_lkp_op    (sch_lkp_op),
    .sch_lkp_arg   (sch_lkp_arg),
    .sch_lkp_tag   (sch_lkp_tag),
    .sch_upd_valid (sch_upd_valid),
    .sch_upd_ready (sch_upd_ready),
    .sch_upd_qpn   (sch_upd_qpn),
    .sch_upd_data  (sch_upd_data),
    .upd_valid     (upd_valid),
    .upd_qpn       (upd_qpn),
    .upd_data      (upd_data),
    .upd_take      (upd_take),
    .lkp_valid     (lkp_valid),
    .lkp_ready     (lkp_ready),
    .lkp_qpn       (lkp_qpn),
    .lkp_op        (lkp_op),
    .lkp_arg       (lkp_arg),
    .lkp_tag       (lkp_tag),
    .idle          (intake_idle)
  );

  // RETURN STREAM
  hub_return u_return (
    .clk            (clk),
    .reset          (return_reset),
    .scan_en        (scan_en),
    .port_enable    (return_port_enable),
    .ret_req        (ret_req),
    .wb_claim       (wb_claim),
    .ret_grant      (ret_grant),
    .ret_select     (ret_select),
    .out_valid      (out_valid),
    .out_wb         (out_wb),
    .out_tag        (out_tag),
    .out_status     (out_status),
    .out_data       (out_data),
    .sch_rsp_valid  (sch_rsp_valid),
    .sch_rsp_tag    (sch_rsp_tag),
    .sch_rsp_status (sch_rsp_status),
    .sch_rsp_data   (sch_rsp_data)
  );

  // FILL AND SNOOP DISPATCH
  hub_agent_in u_agent_in (
    .clk             (clk),
    .reset           (agent_in_reset),
    .scan_en         (scan_en),
    .port_enable     (agent_in_port_enable),
    .core_ready      (core_ready),
    .ctx_base        (ctx_base),
    .agt_snp_valid   (agt_snp_valid),
    .agt_snp_ready   (agt_snp_ready),
    .agt_snp_addr    (agt_snp_addr),
    .agt_snp_sid     (agt_snp_sid),
    .agt_fill_valid  (agt_fill_valid),
    .agt_fill_ready  (agt_fill_ready),
    .agt_fill_id     (agt_fill_id),
    .agt_fill_status (agt_fill_status),
    .agt_fill_data   (agt_fill_data),
    .upd_valid       (upd_valid),
    .upd_qpn         (upd_qpn),
    .upd_data        (upd_data),
    .upd_take        (upd_take),
    .outside_valid   (outside_valid),
    .outside_sid     (outside_sid),
    .outside_take    (outside_take),
    .snp_valid       (snp_valid),
    .snp_ready       (snp_ready),
    .snp_qpn         (snp_qpn),
    .snp_sid         (snp_sid),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_fill         (wr_fill),
    .wr_entry        (wr_entry),
    .wr_status       (wr_status),
    .wr_qpn          (wr_qpn),
    .wr_data         (wr_data)
  );

  // REQUESTS, SNOOP RESPONSES AND WRITEBACKS
  hub_agent_out u_agent_out (
    .clk            (clk),
    .reset          (agent_out_reset),
    .scan_en        (scan_en),
    .port_enable    (agent_out_port_enable),
    .ctx_base       (ctx_base),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_op         (req_op),
    .req_qpn        (req_qpn),
    .req_entry      (req_entry),
    .req_pending    (req_pending),
    .agt_req_valid  (agt_req_valid),
    .agt_req_ready  (agt_req_ready),
    .agt_req_op     (agt_req_op),
    .agt_req_addr   (agt_req_addr),
    .agt_req_id     (agt_req_id),
    .srsp_valid     (srsp_valid),
    .srsp_ready     (srsp_ready),
    .srsp_sid       (srsp_sid),
    .srsp_op        (srsp_op),
    .outside_valid  (outside_valid),
    .outside_sid    (outside_sid),
    .outside_take   (outside_take),
    .agt_srsp_valid (agt_srsp_valid),
    .agt_srsp_ready (agt_srsp_ready),
    .agt_srsp_sid   (agt_srsp_sid),
    .agt_srsp_op    (agt_srsp_op),
    .wb_req         (wb_req),
    .ret_req        (ret_req),
    .ret_select     (ret_select),
    .wb_claim       (wb_claim),
    .wb_grant       (wb_grant),
    .wb_done        (wb_done),
    .wb_open        (wb_open),
    .out_valid      (out_valid),
    .out_wb         (out_wb),
    .out_id         (out_id),
    .out_snp        (out_snp),
    .out_data       (out_data),
    .agt_wb_valid   (agt_wb_valid),
    .agt_wb_ready   (agt_wb_ready),
    .agt_wb_id      (agt_wb_id),
    .agt_wb_snp     (agt_wb_snp),
    .agt_wb_data    (agt_wb_data)
  );

  // CONTROL AND STATUS REGISTERS
  hub_csr u_csr (
    .clk            (clk),
    .csr_clk        (csr_clk),
    .reset          (csr_core_reset),
    .csr_reset      (csr_reset),
    .scan_en        (scan_en),
    .port_enable    (csr_port_enable),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .sts_ready      (sts_ready),
    .sts_flush_busy (sts_flush_busy),
    .intake_idle    (intake_idle),
    .req_pending    (req_pending),
    .evt_lookup     (evt_lookup),
    .evt_hit        (evt_hit),
    .evt_miss       (evt_miss),
    .evt_snoop      (evt_snoop),
    .err_valid      (err_valid),
    .err_kind       (err_kind),
    .err_qpn        (err_qpn),
    .core_ready     (core_ready),
    .ctrl_enable    (ctrl_enable),
    .flush_busy     (flush_busy),
    .ctx_base       (ctx_base),
    .cfg_flush      (cfg_flush),
    .cfg_err_inject (cfg_err_inject)
  );

  // SLICES
  qpc_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:0]),
    .scan_out       (scan_out[15:0]),
    .lkp_valid      (lkp_valid[0]),
    .lkp_ready      (lkp_ready[0]),
    .lkp_qpn        (lkp_qpn[0]),
    .lkp_op         (lkp_op[0]),
    .lkp_arg        (lkp_arg[0]),
    .lkp_tag        (lkp_tag[0]),
    .wr_valid       (wr_valid[0]),
    .wr_ready       (wr_ready[0]),
    .wr_fill        (wr_fill[0]),
    .wr_entry       (wr_entry[0]),
    .wr_status      (wr_status[0]),
    .wr_qpn         (wr_qpn[0]),
    .wr_data        (wr_data[0]),
    .snp_valid      (snp_valid[0]),
    .snp_ready      (snp_ready[0]),
    .snp_qpn        (snp_qpn[0]),
    .snp_sid        (snp_sid[0]),
    .req_valid      (req_valid[0]),
    .req_ready      (req_ready[0]),
    .req_op         (req_op[0]),
    .req_qpn        (req_qpn[0]),
    .req_entry      (req_entry[0]),
    .srsp_valid     (srsp_valid[0]),
    .srsp_ready     (srsp_ready[0]),
    .srsp_sid       (srsp_sid[0]),
    .srsp_op        (srsp_op[0]),
    .ret_req        (ret_req[0]),
    .ret_grant      (ret_grant[0]),
    .wb_req         (wb_req[0]),
    .wb_grant       (wb_grant[0]),
    .wb_done        (wb_done[0]),
    .wb_open        (wb_open[0]),
    .out_valid      (out_valid[0]),
    .out_wb         (out_wb[0]),
    .out_tag        (out_tag[0]),
    .out_status     (out_status[0]),
    .out_id         (out_id[0]),
    .out_snp        (out_snp[0]),
    .out_data       (out_data[0]),
    .cfg_flush      (cfg_flush),
    .cfg_err_inject (cfg_err_inject[0]),
    .sts_ready      (sts_ready[0]),
    .sts_flush_busy (sts_flush_busy[0]),
    .evt_lookup     (evt_lookup[0]),
    .evt_hit        (evt_hit[0]),
    .evt_miss       (evt_miss[0]),
    .evt_snoop      (evt_snoop[0]),
    .err_valid      (err_valid[0]),
    .err_kind       (err_kind[0]),
    .err_qpn        (err_qpn[0])
  );

  qpc_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:16]),
    .scan_out       (scan_out[31:16]),
    .lkp_valid      (lkp_valid[1]),
    .lkp_ready      (lkp_ready[1]),
    .lkp_qpn        (lkp_qpn[1]),
    .lkp_op         (lkp_op[1]),
    .lkp_arg        (lkp_arg[1]),
    .lkp_tag        (lkp_tag[1]),
    .wr_valid       (wr_valid[1]),
    .wr_ready       (wr_ready[1]),
    .wr_fill        (wr_fill[0]),
    .wr_entry       (wr_entry[0]),
    .wr_status      (wr_status[0]),
    .wr_qpn         (wr_qpn[0]),
    .wr_data        (wr_data[0]),
    .snp_valid      (snp_valid[1]),
    .snp_ready      (snp_ready[1]),
    .snp_qpn        (snp_qpn[1]),
    .snp_sid        (snp_sid[1]),
    .req_valid      (req_valid[1]),
    .req_ready      (req_ready[1]),
    .req_op         (req_op[1]),
    .req_qpn        (req_qpn[1]),
    .req_entry      (req_entry[1]),
    .srsp_valid     (srsp_valid[1]),
    .srsp_ready     (srsp_ready[1]),
    .srsp_sid       (srsp_sid[1]),
    .srsp_op        (srsp_op[1]),
    .ret_req        (ret_req[1]),
    .ret_grant      (ret_grant[1]),
    .wb_req         (wb_req[1]),
    .wb_grant       (wb_grant[1]),
    .wb_done        (wb_done[1]),
    .wb_open        (wb_open[1]),
    .out_valid      (out_valid[1]),
    .out_wb         (out_wb[1]),
    .out_tag        (out_tag[1]),
    .out_status     (out_status[1]),
    .out_id         (out_id[1]),
    .out_snp        (out_snp[1]),
    .out_data       (out_data[1]),
    .cfg_flush      (cfg_flush),
    .cfg_err_inject (cfg_err_inject[1]),
    .sts_ready      (sts_ready[1]),
    .sts_flush_busy (sts_flush_busy[1]),
    .evt_lookup     (evt_lookup[1]),
    .evt_hit        (evt_hit[1]),
    .evt_miss       (evt_miss[1]),
    .evt_snoop      (evt_snoop[1]),
    .err_valid      (err_valid[1]),
    .err_kind       (err_kind[1]),
    .err_qpn        (err_qpn[1])
  );

  qpc_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[47:32]),
    .scan_out       (scan_out[47:32]),
    .lkp_valid      (lkp_valid[2]),
    .lkp_ready      (lkp_ready[2]),
    .lkp_qpn        (lkp_qpn[2]),
    .lkp_op         (lkp_op[2]),
    .lkp_arg        (lkp_arg[2]),
    .lkp_tag        (lkp_tag[2]),
    .wr_valid       (wr_valid[2]),
    .wr_ready       (wr_ready[2]),
    .wr_fill        (wr_fill[1]),
    .wr_entry       (wr_entry[1]),
    .wr_status      (wr_status[1]),
    .wr_qpn         (wr_qpn[1]),
    .wr_data        (wr_data[1]),
    .snp_valid      (snp_valid[2]),
    .snp_ready      (snp_ready[2]),
    .snp_qpn        (snp_qpn[2]),
    .snp_sid        (snp_sid[2]),
    .req_valid      (req_valid[2]),
    .req_ready      (req_ready[2]),
    .req_op         (req_op[2]),
    .req_qpn        (req_qpn[2]),
    .req_entry      (req_entry[2]),
    .srsp_valid     (srsp_valid[2]),
    .srsp_ready     (srsp_ready[2]),
    .srsp_sid       (srsp_sid[2]),
    .srsp_op        (srsp_op[2]),
    .ret_req        (ret_req[2]),
    .ret_grant      (ret_grant[2]),
    .wb_req         (wb_req[2]),
    .wb_grant       (wb_grant[2]),
    .wb_done        (wb_done[2]),
    .wb_open        (wb_open[2]),
    .out_valid      (out_valid[2]),
    .out_wb         (out_wb[2]),
    .out_tag        (out_tag[2]),
    .out_status     (out_status[2]),
    .out_id         (out_id[2]),
    .out_snp        (out_snp[2]),
    .out_data       (out_data[2]),
    .cfg_flush      (cfg_flush),
    .cfg_err_inject (cfg_err_inject[2]),
    .sts_ready      (sts_ready[2]),
    .sts_flush_busy (sts_flush_busy[2]),
    .evt_lookup     (evt_lookup[2]),
    .evt_hit        (evt_hit[2]),
    .evt_miss       (evt_miss[2]),
    .evt_snoop      (evt_snoop[2]),
    .err_valid      (err_valid[2]),
    .err_kind       (err_kind[2]),
    .err_qpn        (err_qpn[2])
  );

  qpc_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[63:48]),
    .scan_out       (scan_out[63:48]),
    .lkp_valid      (lkp_valid[3]),
    .lkp_ready      (lkp_ready[3]),
    .lkp_qpn        (lkp_qpn[3]),
    .lkp_op         (lkp_op[3]),
    .lkp_arg        (lkp_arg[3]),
    .lkp_tag        (lkp_tag[3]),
    .wr_valid       (wr_valid[3]),
    .wr_ready       (wr_ready[3]),
    .wr_fill        (wr_fill[2]),
    .wr_entry       (wr_entry[2]),
    .wr_status      (wr_status[2]),
    .wr_qpn         (wr_qpn[2]),
    .wr_data        (wr_data[2]),
    .snp_valid      (snp_valid[3]),
    .snp_ready      (snp_ready[3]),
    .snp_qpn        (snp_qpn[3]),
    .snp_sid        (snp_sid[3]),
    .req_valid      (req_valid[3]),
    .req_ready      (req_ready[3]),
    .req_op         (req_op[3]),
    .req_qpn        (req_qpn[3]),
    .req_entry      (req_entry[3]),
    .srsp_valid     (srsp_valid[3]),
    .srsp_ready     (srsp_ready[3]),
    .srsp_sid       (srsp_sid[3]),
    .srsp_op        (srsp_op[3]),
    .ret_req        (ret_req[3]),
    .ret_grant      (ret_grant[3]),
    .wb_req         (wb_req[3]),
    .wb_grant       (wb_grant[3]),
    .wb_done        (wb_done[3]),
    .wb_open        (wb_open[3]),
    .out_valid      (out_valid[3]),
    .out_wb         (out_wb[3]),
    .out_tag        (out_tag[3]),
    .out_status     (out_status[3]),
    .out_id         (out_id[3]),
    .out_snp        (out_snp[3]),
    .out_data       (out_data[3]),
    .cfg_flush      (cfg_flush),
    .cfg_err_inject (cfg_err_inject[3]),
    .sts_ready      (sts_ready[3]),
    .sts_flush_busy (sts_flush_busy[3]),
    .evt_lookup     (evt_lookup[3]),
    .evt_hit        (evt_hit[3]),
    .evt_miss       (evt_miss[3]),
    .evt_snoop      (evt_snoop[3]),
    .err_valid      (err_valid[3]),
    .err_kind       (err_kind[3]),
    .err_qpn        (err_qpn[3])
  );

  qpc_slice u_slice4 (
    .clk            (clk),
    .rst_n          (slice_rst_n[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[79:64]),
    .scan_out       (scan_out[79:64]),
    .lkp_valid      (lkp_valid[4]),
    .lkp_ready      (lkp_ready[4]),
    .lkp_qpn        (lkp_qpn[4]),
    .lkp_op         (lkp_op[4]),
    .lkp_arg        (lkp_arg[4]),
    .lkp_tag        (lkp_tag[4]),
    .wr_valid       (wr_valid[4]),
    .wr_ready       (wr_ready[4]),
    .wr_fill        (wr_fill[0]),
    .wr_entry       (wr_entry[0]),
    .wr_status      (wr_status[0]),
    .wr_qpn         (wr_qpn[0]),
    .wr_data        (wr_data[0]),
    .snp_valid      (snp_valid[4]),
    .snp_ready      (snp_ready[4]),
    .snp_qpn        (snp_qpn[4]),
    .snp_sid        (snp_sid[4]),
    .req_valid      (req_valid[4]),
    .req_ready      (req_ready[4]),
    .req_op         (req_op[4]),
    .req_qpn        (req_qpn[4]),
    .req_entry      (req_entry[4]),
    .srsp_valid     (srsp_valid[4]),
    .srsp_ready     (srsp_ready[4]),
    .srsp_sid       (srsp_sid[4]),
    .srsp_op        (srsp_op[4]),
    .ret_req        (ret_req[4]),
    .ret_grant      (ret_grant[4]),
    .wb_req         (wb_req[4]),
    .wb_grant       (wb_grant[4]),
    .wb_done        (wb_done[4]),
    .wb_open        (wb_open[4]),
    .out_valid      (out_valid[4]),
    .out_wb         (out_wb[4]),
    .out_tag        (out_tag[4]),
    .out_status     (out_status[4]),
    .out_id         (out_id[4]),
    .out_snp        (out_snp[4]),
    .out_data       (out_data[4]),
    .cfg_flush      (cfg_flush),
    .cfg_err_inject (cfg_err_inject[4]),
    .sts_ready      (sts_ready[4]),
    .sts_flush_busy (sts_flush_busy[4]),
    .evt_lookup     (evt_lookup[4]),
    .evt_hit        (evt_hit[4]),
    .evt_miss       (evt_miss[4]),
    .evt_snoop      (evt_snoop[4]),
    .err_valid      (err_valid[4]),
    .err_kind       (err_kind[4]),
    .err_qpn        (err_qpn[4])
  );

  qpc_slice u_slice5 (
    .clk            (clk),
    .rst_n          (slice_rst_n[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[95:80]),
    .scan_out       (scan_out[95:80]),
    .lkp_valid      (lkp_valid[5]),
    .lkp_ready      (lkp_ready[5]),
    .lkp_qpn        (lkp_qpn[5]),
    .lkp_op         (lkp_op[5]),
    .lkp_arg        (lkp_arg[5]),
    .lkp_tag        (lkp_tag[5]),
    .wr_valid       (wr_valid[5]),
    .wr_ready       (wr_ready[5]),
    .wr_fill        (wr_fill[0]),
    .wr_entry       (wr_entry[0]),
    .wr_status      (wr_status[0]),
    .wr_qpn         (wr_qpn[0]),
    .wr_data        (wr_data[0]),
    .snp_valid      (snp_valid[5]),
    .snp_ready      (snp_ready[5]),
    .snp_qpn        (snp_qpn[5]),
    .snp_sid        (snp_sid[5]),
    .req_valid      (req_valid[5]),
    .req_ready      (req_ready[5]),
    .req_op         (req_op[5]),
    .req_qpn        (req_qpn[5]),
    .req_entry      (req_entry[5]),
    .srsp_valid     (srsp_valid[5]),
    .srsp_ready     (srsp_ready[5]),
    .srsp_sid       (srsp_sid[5]),
    .srsp_op        (srsp_op[5]),
    .ret_req        (ret_req[5]),
    .ret_grant      (ret_grant[5]),
    .wb_req         (wb_req[5]),
    .wb_grant       (wb_grant[5]),
    .wb_done        (wb_done[5]),
    .wb_open        (wb_open[5]),
    .out_valid      (out_valid[5]),
    .out_wb         (out_wb[5]),
    .out_tag        (out_tag[5]),
    .out_status     (out_status[5]),
    .out_id         (out_id[5]),
    .out_snp        (out_snp[5]),
    .out_data       (out_data[5]),
    .cfg_flush      (cfg_flush),
    .cfg_err_inject (cfg_err_inject[5]),
    .sts_ready      (sts_ready[5]),
    .sts_flush_busy (sts_flush_busy[5]),
    .evt_lookup     (evt_lookup[5]),
    .evt_hit        (evt_hit[5]),
    .evt_miss       (evt_miss[5]),
    .evt_snoop      (evt_snoop[5]),
    .err_valid      (err_valid[5]),
    .err_kind       (err_kind[5]),
    .err_qpn        (err_qpn[5])
  );

  qpc_slice u_slice6 (
    .clk            (clk),
    .rst_n          (slice_rst_n[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[111:96]),
    .scan_out       (scan_out[111:96]),
    .lkp_valid      (lkp_valid[6]),
    .lkp_ready      (lkp_ready[6]),
    .lkp_qpn        (lkp_qpn[6]),
    .lkp_op         (lkp_op[6]),
    .lkp_arg        (lkp_arg[6]),
    .lkp_tag        (lkp_tag[6]),
    .wr_valid       (wr_valid[6]),
    .wr_ready       (wr_ready[6]),
    .wr_fill        (wr_fill[3]),
    .wr_entry       (wr_entry[3]),
    .wr_status      (wr_status[3]),
    .wr_qpn         (wr_qpn[3]),
    .wr_data        (wr_data[3]),
    .snp_valid      (snp_valid[6]),
    .snp_ready      (snp_ready[6]),
    .snp_qpn        (snp_qpn[6]),
    .snp_sid        (snp_sid[6]),
    .req_valid      (req_valid[6]),
    .req_ready      (req_ready[6]),
    .req_op         (req_op[6]),
    .req_qpn        (req_qpn[6]),
    .req_entry      (req_entry[6]),
    .srsp_valid     (srsp_valid[6]),
    .srsp_ready     (srsp_ready[6]),
    .srsp_sid       (srsp_sid[6]),
    .srsp_op        (srsp_op[6]),
    .ret_req        (ret_req[6]),
    .ret_grant      (ret_grant[6]),
    .wb_req         (wb_req[6]),
    .wb_grant       (wb_grant[6]),
    .wb_done        (wb_done[6]),
    .wb_open        (wb_open[6]),
    .out_valid      (out_valid[6]),
    .out_wb         (out_wb[6]),
    .out_tag        (out_tag[6]),
    .out_status     (out_status[6]),
    .out_id         (out_id[6]),
    .out_snp        (out_snp[6]),
    .out_data       (out_data[6]),
    .cfg_flush      (cfg_flush),
    .cfg_err_inject (cfg_err_inject[6]),
    .sts_ready      (sts_ready[6]),
    .sts_flush_busy (sts_flush_busy[6]),
    .evt_lookup     (evt_lookup[6]),
    .evt_hit        (evt_hit[6]),
    .evt_miss       (evt_miss[6]),
    .evt_snoop      (evt_snoop[6]),
    .err_valid      (err_valid[6]),
    .err_kind       (err_kind[6]),
    .err_qpn        (err_qpn[6])
  );

  qpc_slice u_slice7 (
    .clk            (clk),
    .rst_n          (slice_rst_n[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[127:112]),
    .scan_out       (scan_out[127:112]),
    .lkp_valid      (lkp_valid[7]),
    .lkp_ready      (lkp_ready[7]),
    .lkp_qpn        (lkp_qpn[7]),
    .lkp_op         (lkp_op[7]),
    .lkp_arg        (lkp_arg[7]),
    .lkp_tag        (lkp_tag[7]),
    .wr_valid       (wr_valid[7]),
    .wr_ready       (wr_ready[7]),
    .wr_fill        (wr_fill[4]),
    .wr_entry       (wr_entry[4]),
    .wr_status      (wr_status[4]),
    .wr_qpn         (wr_qpn[4]),
    .wr_data        (wr_data[4]),
    .snp_valid      (snp_valid[7]),
    .snp_ready      (snp_ready[7]),
    .snp_qpn        (snp_qpn[7]),
    .snp_sid        (snp_sid[7]),
    .req_valid      (req_valid[7]),
    .req_ready      (req_ready[7]),
    .req_op         (req_op[7]),
    .req_qpn        (req_qpn[7]),
    .req_entry      (req_entry[7]),
    .srsp_valid     (srsp_valid[7]),
    .srsp_ready     (srsp_ready[7]),
    .srsp_sid       (srsp_sid[7]),
    .srsp_op        (srsp_op[7]),
    .ret_req        (ret_req[7]),
    .ret_grant      (ret_grant[7]),
    .wb_req         (wb_req[7]),
    .wb_grant       (wb_grant[7]),
    .wb_done        (wb_done[7]),
    .wb_open        (wb_open[7]),
    .out_valid      (out_valid[7]),
    .out_wb         (out_wb[7]),
    .out_tag        (out_tag[7]),
    .out_status     (out_status[7]),
    .out_id         (out_id[7]),
    .out_snp        (out_snp[7]),
    .out_data       (out_data[7]),
    .cfg_flush      (cfg_flush),
    .cfg_err_inject (cfg_err_inject[7]),
    .sts_ready      (sts_ready[7]),
    .sts_flush_busy (sts_flush_busy[7]),
    .evt_lookup     (evt_lookup[7]),
    .evt_hit        (evt_hit[7]),
    .evt_miss       (evt_miss[7]),
    .evt_snoop      (evt_snoop[7]),
    .err_valid      (err_valid[7]),
    .err_kind       (err_kind[7]),
    .err_qpn        (err_qpn[7])
  );

  // TOP SCAN CHAINS
  // The top chains are stitched in the layout, so their outputs are tied off here.
  logic unused_scan_in;

  assign scan_out[151:128] = 24'd0;
  assign unused_scan_in = &{1'b0, scan_in[151:128]};

endmodule
