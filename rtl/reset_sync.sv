// Reset synchronizer: asserted asynchronously by any of its pins, released after two clock edges.
module reset_sync #(
  parameter int RESETS = 1
) (
  input  logic              clk,
  input  logic [RESETS-1:0] rst_n,
  input  logic              test_mode,
  output logic              reset
);

  logic clear_n;
  logic released;

  assign clear_n = &rst_n;

  sync_bit u_sync (
    .clk     (clk),
    .clear_n (clear_n),
    .d       (1'b1),
    .q       (released)
  );

  // In test mode the reset pins drive the domain directly, so scan patterns control it.
  assign reset = test_mode ? ~clear_n : ~released;

endmodule
