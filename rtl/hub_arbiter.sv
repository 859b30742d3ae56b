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
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] pool;

  assign masked = request & after_last;
  assign pool = (masked != '0) ? masked : request;
  assign grant = pool & (~pool + WIDTH'(1));

  always_ff @(posedge clk) begin
    if (reset)
      after_last <= '1;
    else if (advance && grant != '0)
      after_last <= ~((grant << 1) - WIDTH'(1));
  end

endmodule
