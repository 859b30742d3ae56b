module reset_x_tb;

  localparam int RESET_CYCLES = 8;   // clk cycles, four of csr_clk
  localparam int CHECK_CYCLES = 200; // clk cycles after the release
  localparam int CONTROLS = 13;
  localparam int PAYLOAD_BITS = 2;

  // CLOCKS
  // csr_clk rises on every other rising edge of clk.
  logic clk = 1'b0;
  logic csr_clk = 1'b0;

  always begin
    #0.5 clk = 1'b1;
    #0.5 clk = 1'b0;
  end

  always begin
    #0.5 csr_clk = 1'b1;
    #1.0 csr_clk = 1'b0;
    #0.5;
  end

  // INPUTS
  // Valids are low and readies high. Data busses are never driven, so they
  // stay X for the whole run.
  logic          rst_n = 1'b0;
  logic          csr_rst_n = 1'b0;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [151:0]  scan_in = '0;

  logic          sch_lkp_valid = 1'b0;
  logic [23:0]   sch_lkp_qpn;
  logic [2:0]    sch_lkp_op;
  logic [23:0]   sch_lkp_arg;
  logic [7:0]    sch_lkp_tag;
  logic          sch_upd_valid = 1'b0;
  logic [23:0]   sch_upd_qpn;
  logic [511:0]  sch_upd_data;

  logic          agt_req_ready = 1'b1;
  logic          agt_snp_valid = 1'b0;
  logic [51:6]   agt_snp_addr;
  logic [7:0]    agt_snp_sid;
  logic          agt_srsp_ready = 1'b1;
  logic          agt_fill_valid = 1'b0;
  logic [7:0]    agt_fill_id;
  logic          agt_fill_status;
  logic [511:0]  agt_fill_data;
  logic          agt_wb_ready = 1'b1;

  logic          axi_awvalid = 1'b0;
  logic [11:0]   axi_awaddr;
  logic          axi_wvalid = 1'b0;
  logic [31:0]   axi_wdata;
  logic [3:0]    axi_wstrb;
  logic          axi_bready = 1'b1;
  logic          axi_arvalid = 1'b0;
  logic [11:0]   axi_araddr;
  logic          axi_rready = 1'b1;

  // OUTPUTS
  logic [151:0]  scan_out;
  logic          sch_lkp_ready;
  logic          sch_upd_ready;
  logic          sch_rsp_valid;
  logic [7:0]    sch_rsp_tag;
  logic [1:0]    sch_rsp_status;
  logic [511:0]  sch_rsp_data;
  logic          agt_req_valid;
  logic [1:0]    agt_req_op;
  logic [51:6]   agt_req_addr;
  logic [7:0]    agt_req_id;
  logic          agt_snp_ready;
  logic          agt_srsp_valid;
  logic [7:0]    agt_srsp_sid;
  logic          agt_srsp_op;
  logic          agt_fill_ready;
  logic          agt_wb_valid;
  logic [7:0]    agt_wb_id;
  logic          agt_wb_snp;
  logic [511:0]  agt_wb_data;
  logic          axi_awready;
  logic          axi_wready;
  logic          axi_bvalid;
  logic [1:0]    axi_bresp;
  logic          axi_arready;
  logic          axi_rvalid;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;

  qpc_cache dut (.*);

  // CHECKED OUTPUTS
  // Every valid and ready of the block. The one-bit payloads that travel with
  // a valid are only counted, because they may be X while it is low.
  logic [CONTROLS-1:0] control;
  logic [PAYLOAD_BITS-1:0] payload;

  string control_names [CONTROLS] = '{
    "axi_rvalid", "axi_arready", "axi_bvalid", "axi_wready", "axi_awready",
    "agt_wb_valid", "agt_fill_ready", "agt_srsp_valid", "agt_snp_ready", "agt_req_valid",
    "sch_rsp_valid", "sch_upd_ready", "sch_lkp_ready"};
  string payload_names [PAYLOAD_BITS] = '{"agt_wb_snp", "agt_srsp_op"};

  assign control = {sch_lkp_ready, sch_upd_ready, sch_rsp_valid,
                    agt_req_valid, agt_snp_ready, agt_srsp_valid, agt_fill_ready, agt_wb_valid,
                    axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};
  assign payload = {agt_srsp_op, agt_wb_snp};

  int unknown_edges [CONTROLS];
  int first_unknown [CONTROLS];
  int payload_edges [PAYLOAD_BITS];
  int edge_count = 0;
  int reset_edges = 0;
  int ready_edge = -1;
  bit released = 1'b0;

  // SAMPLING
  // Outputs are read 0.1 ns before each rising edge of clk, which is what a
  // receiver takes at that edge. Every csr_clk edge is one of these.
  initial begin
    foreach (first_unknown[index])
      first_unknown[index] = -1;
    #0.4;
    forever begin
      edge_count++;
      if (!released)
        reset_edges++;
      if (released && ready_edge < 0 && sch_lkp_ready === 1'b1)
        ready_edge = edge_count - reset_edges;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown_edges[index] == 0)
            first_unknown[index] = edge_count;
          unknown_edges[index]++;
        end
      end
      for (int index = 0; index < PAYLOAD_BITS; index++)
        if ($isunknown(payload[index]))
          payload_edges[index]++;
      #1.0;
    end
  end

  // SEQUENCE
  // Both resets are low from time 0. They rise together between edges.
  // +broken=lkp_valid leaves sch_lkp_valid at X, +broken=no_reset never
  // asserts the resets, and +test_mode runs with test_mode high.
  initial begin
    string broken;
    int failures;

    if (!$value$plusargs("broken=%s", broken))
      broken = "";
    if ($test$plusargs("test_mode"))
      test_mode = 1'b1;
    if (broken == "lkp_valid")
      sch_lkp_valid = 1'bx;
    if (broken == "no_reset") begin
      rst_n = 1'b1;
      csr_rst_n = 1'b1;
    end
    $display("RESETX test_mode %0b scan_en %0b%0s", test_mode, scan_en, broken != "" ? {" broken ", broken} : "");

    repeat (RESET_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    released = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    #0.2;

    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_edges[index] != 0) begin
        failures++;
        $display("RESETX UNKNOWN %0s at %0d of %0d edges, first at edge %0d (%0d edges before the release)",
                 control_names[index], unknown_edges[index], edge_count, first_unknown[index], reset_edges);
      end
    end
    for (int index = 0; index < PAYLOAD_BITS; index++)
      $display("RESETX NOTE %0s (payload, not checked) unknown at %0d of %0d edges",
               payload_names[index], payload_edges[index], edge_count);
    $display("RESETX NOTE sch_lkp_ready first high at edge %0d after the release", ready_edge);
    if (failures != 0)
      $display("RESETX FAIL %0d of %0d control outputs unknown", failures, CONTROLS);
    else
      $display("RESETX PASS %0d control outputs known at %0d edges of clk, %0d before the release and %0d after it",
               CONTROLS, edge_count, reset_edges, edge_count - reset_edges);
    $finish;
  end

endmodule
