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
  output logic [7:0]        ret_select,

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

  // Each grant bit is held twice, once for the slice pin (ret_grant) and once for the
  // merge gates of its column (ret_select), so that each flop can be placed by its own load.
  for (genvar s = 0; s < 8; s++) begin : g_grant
    logic pin;
    logic select;

    always_ff @(posedge clk) begin
      if (reset) begin
        pin <= 1'b0;
        select <= 1'b0;
      end else begin
        pin <= winner[s];
        select <= winner[s];
      end
    end

    assign ret_grant[s] = pin;
    assign ret_select[s] = select;
  end

  // COLUMN MERGES
  // Only the granted slice drives a line. The columns are merged in band order from
  // both ends toward the band register in the middle: {0,4,6} then {1,5,7} from the
  // left, {3} then {2} from the right.
  localparam int LINE_BITS = 523;   // valid, tag, status, data

  logic [7:0][LINE_BITS-1:0] line;
  logic [LINE_BITS-1:0]      column0;
  logic [LINE_BITS-1:0]      column1;
  logic [LINE_BITS-1:0]      column2;
  logic [LINE_BITS-1:0]      column3;
  logic [LINE_BITS-1:0]      merged;

  for (genvar s = 0; s < 8; s++) begin : g_line
    assign line[s] = {out_valid[s] & ~out_wb[s], out_tag[s], out_status[s], out_data[s]};
  end

  hub_column_merge #(
    .COUNT (3),
    .WIDTH (LINE_BITS)
  ) u_column0 (
    .select   ({ret_select[6], ret_select[4], ret_select[0]}),
    .line     ({line[6], line[4], line[0]}),
    .upstream ('0),
    .merged   (column0)
  );

  hub_column_merge #(
    .COUNT (3),
    .WIDTH (LINE_BITS)
  ) u_column1 (
    .select   ({ret_select[7], ret_select[5], ret_select[1]}),
    .line     ({line[7], line[5], line[1]}),
    .upstream (column0),
    .merged   (column1)
  );

  hub_column_merge #(
    .COUNT (1),
    .WIDTH (LINE_BITS)
  ) u_column3 (
    .select   (ret_select[3]),
    .line     (line[3]),
    .upstream ('0),
    .merged   (column3)
  );

  hub_column_merge #(
    .COUNT (1),
    .WIDTH (LINE_BITS)
  ) u_column2 (
    .select   (ret_select[2]),
    .line     (line[2]),
    .upstream (column3),
    .merged   (column2)
  );

  assign merged = column1 | column2;

  // BAND STREAM REGISTER
  logic         band_valid;
  logic [7:0]   band_tag;
  logic [1:0]   band_status;
  logic [511:0] band_data;
  logic         band_gclk;

  clock_gate u_gate_band (
    .clk     (clk),
    .enable  (|ret_select),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (band_gclk)
  );

  always_ff @(posedge band_gclk) begin
    band_tag <= merged[521:514];
    band_status <= merged[513:512];
    band_data <= merged[511:0];
  end

  always_ff @(posedge clk) begin
    if (reset)
      band_valid <= 1'b0;
    else
      band_valid <= merged[522];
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
