// Integrated clock gate built on the kit's latch-based ICG cell.
module clock_gate (input logic clk, input logic enable, input logic reset, input logic scan_en, output logic gclk);

  // The clock keeps running during reset so that registers behind the gate see the synchronous reset.
  logic gate_enable;

  assign gate_enable = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
