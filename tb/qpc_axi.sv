module qpc_axi (
  input  logic        clk,
  input  logic        csr_clk,
  input  logic        active,
  input  logic        quiet,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [11:0] axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [11:0] axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);
  import qpc_ref::*;

  axi_cmd_t    cmd;
  bit          busy = 0;
  bit          aw_done = 0;
  bit          w_done = 0;
  bit          ar_done = 0;
  int          step = 0;
  int          resp_cycles = 0;
  logic        last_bvalid = 0;
  logic        last_bready = 0;
  logic        last_rvalid = 0;
  logic        last_rready = 0;
  logic [31:0] last_rdata = '0;

  initial begin
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_rready = 0;
  end

  function automatic void finish_cmd(logic [31:0] data, bit aborted);
    axi_res_t r;
    r.data = data;
    r.aborted = aborted;
    r.done_at = cycle;
    axi_results.push_back(r);
    busy = 0;
  endfunction

  always @(negedge clk) begin
    if (csr_clk) begin
      #(eps_ns);

      // OFFER, first half of the CSR cycle
      if (!active) begin
        if (busy)
          finish_cmd('0, 1);
        axi_awvalid = 0;
        axi_wvalid = 0;
        axi_arvalid = 0;
        axi_bready = 0;
        axi_rready = 0;
      end else begin
        if (!busy && axi_queue.size() != 0) begin
          cmd = axi_queue.pop_front();
          busy = 1;
          step = 0;
          aw_done = 0;
          w_done = 0;
          ar_done = 0;
          resp_cycles = 0;
        end
        axi_awvalid = busy && cmd.write && !aw_done && step >= -cmd.w_offset;
        axi_wvalid = busy && cmd.write && !w_done && step >= cmd.w_offset;
        axi_arvalid = busy && !cmd.write && !ar_done;
        axi_bready = busy && cmd.write && aw_done && w_done && resp_cycles >= cmd.resp_wait;
        axi_rready = busy && !cmd.write && ar_done && resp_cycles >= cmd.resp_wait;
        if (busy)
          step++;
      end
      axi_awaddr = axi_awvalid ? cmd.addr : 12'(rand32());
      axi_wdata = axi_wvalid ? cmd.data : rand32();
      axi_wstrb = axi_wvalid ? cmd.strb : 4'(rand32());
      axi_araddr = axi_arvalid ? cmd.addr : 12'(rand32());

    end else begin
      #(2 * eps_ns);

      // SAMPLE, second half of the CSR cycle
      if (quiet && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
        fail($sformatf("AXI4-Lite port active during reset, sweep or reset release (awready %0d wready %0d arready %0d bvalid %0d rvalid %0d)",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      if (active) begin
        if (last_bvalid && !last_bready && !axi_bvalid)
          fail("AXI4-Lite bvalid dropped before bready");
        if (last_rvalid && !last_rready && (!axi_rvalid || axi_rdata != last_rdata))
          fail("AXI4-Lite read response changed before rready");
        if (axi_bvalid && !(busy && cmd.write && aw_done && w_done))
          fail("AXI4-Lite write response without a complete write");
        if (axi_rvalid && !(busy && !cmd.write && ar_done))
          fail("AXI4-Lite read response without a read");

        if (busy && cmd.write) begin
          if (axi_bvalid && axi_bready) begin
            if (axi_bresp != 2'b00)
              fail($sformatf("AXI4-Lite write to %03h answered with bresp %0d", cmd.addr, axi_bresp));
            finish_cmd('0, 0);
          end else if (axi_bvalid) begin
            resp_cycles++;
          end
          if (axi_awvalid && axi_awready)
            aw_done = 1;
          if (axi_wvalid && axi_wready)
            w_done = 1;
        end else if (busy) begin
          if (axi_rvalid && axi_rready) begin
            if (axi_rresp != 2'b00)
              fail($sformatf("AXI4-Lite read of %03h answered with rresp %0d", cmd.addr, axi_rresp));
            finish_cmd(axi_rdata, 0);
          end else if (axi_rvalid) begin
            resp_cycles++;
          end
          if (axi_arvalid && axi_arready)
            ar_done = 1;
        end
      end
      last_bvalid = active && axi_bvalid;
      last_bready = axi_bready;
      last_rvalid = active && axi_rvalid;
      last_rready = axi_rready;
      last_rdata = axi_rdata;
    end
  end

endmodule
