// Round-robin arbiter with a registered priority pointer.
module hub_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] after_last;   // requesters behind the last winner

  // Each requester wins unless one it yields to is asking. The yield masks come from the
  // pointer alone, so a request reaches its grant through one AND-OR and no carry chain.
  for (genvar i = 0; i < WIDTH; i++) begin : g_grant
    logic [WIDTH-1:0] below;
    logic [WIDTH-1:0] yield_to;

    assign below = WIDTH'((1 << i) - 1);
    assign yield_to = after_last[i] ? (after_last & below) : (after_last | below);
    assign grant[i] = request[i] & ~(|(request & yield_to));
  end

  always_ff @(posedge clk) begin
    if (reset)
      after_last <= '1;
    else if (advance && grant != '0)
      after_last <= ~((grant << 1) - WIDTH'(1));
  end

endmodule
