// Two-stage synchronizer with an asynchronous clear.
module sync_bit (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic first;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first <= 1'b0;
      q <= 1'b0;
    end else begin
      first <= d;
      q <= first;
    end
  end

endmodule
