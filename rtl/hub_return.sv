// Return stream from the slices to the scheduler.
module hub_return (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              port_enable,

  // SLICE REQUESTS AND GRANTS
  input  logic [7:0]        ret_req,
  input  logic [7:0]        wb_claim,
  output logic [7:0]        ret_grant,

  // SLICE OUTPUTS
  input  logic [7:0]        out_valid,
  input  logic [7:0]        out_wb,
  input  logic [7:0][7:0]   out_tag,
  input  logic [7:0][1:0]   out_status,
  input  logic [7:0][511:0] out_data,

  // SCHEDULER RESPONSE
  output logic              sch_rsp_valid,
  output logic [7:0]        sch_rsp_tag,
  output logic [1:0]        sch_rsp_status,
  output logic [511:0]      sch_rsp_data
);

  // GRANT
  // A request in one cycle is answered by a grant in the next. A slice that the
  // writeback stream claims this cycle waits.
  logic [7:0] winner;

  hub_arbiter #(
    .WIDTH (8)
  ) u_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (ret_req & ~wb_claim),
    .advance (1'b1),
    .grant   (winner)
  );

  always_ff @(posedge clk) begin
    if (reset)
      ret_grant <= 8'd0;
    else
      ret_grant <= winner;
  end

  // BAND MERGE
  // Only the granted slice drives a line, so the merge is an AND-OR over the slices.
  logic         merge_valid;
  logic [7:0]   merge_tag;
  logic [1:0]   merge_status;
  logic [511:0] merge_data;

  always_comb begin
    merge_valid = 1'b0;
    merge_tag = 8'd0;
    merge_status = 2'd0;
    merge_data = 512'd0;
    for (int s = 0; s < 8; s++) begin
      merge_valid = merge_valid | (out_valid[s] & ~out_wb[s] & ret_grant[s]);
      merge_tag = merge_tag | (out_tag[s] & {8{ret_grant[s]}});
      merge_status = merge_status | (out_status[s] & {2{ret_grant[s]}});
      merge_data = merge_data | (out_data[s] & {512{ret_grant[s]}});
    end
  end

  // BAND STREAM REGISTER
  logic         band_valid;
  logic [7:0]   band_tag;
  logic [1:0]   band_status;
  logic [511:0] band_data;
  logic         band_gclk;

  clock_gate u_gate_band (
    .clk     (clk),
    .enable  (|ret_grant),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (band_gclk)
  );

  always_ff @(posedge band_gclk) begin
    band_tag <= merge_tag;
    band_status <= merge_status;
    band_data <= merge_data;
  end

  always_ff @(posedge clk) begin
    if (reset)
      band_valid <= 1'b0;
    else
      band_valid <= merge_valid;
  end

  // RESPONSE OUTPUT REGISTER
  logic response_valid;
  logic response_gclk;

  clock_gate u_gate_response (
    .clk     (clk),
    .enable  (band_valid),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (response_gclk)
  );

  always_ff @(posedge response_gclk) begin
    sch_rsp_tag <= band_tag;
    sch_rsp_status <= band_status;
    sch_rsp_data <= band_data;
  end

  always_ff @(posedge clk) begin
    if (reset)
      response_valid <= 1'b0;
    else
      response_valid <= band_valid;
  end

  assign sch_rsp_valid = response_valid & port_enable;

endmodule
