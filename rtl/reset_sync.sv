// Reset synchronizer: asserted asynchronously, released after two clock edges.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic released;

  sync_bit u_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .d       (1'b1),
    .q       (released)
  );

  // In test mode the reset pin drives the domain directly, so scan patterns control it.
  assign reset = test_mode ? ~rst_n : ~released;

endmodule
