// AND-OR merge of one slice column onto a line stream that runs along the band.
(* keep_hierarchy *)
module hub_column_merge #(
  parameter int COUNT = 1,
  parameter int WIDTH = 512
) (
  input  logic [COUNT-1:0]            select,
  input  logic [COUNT-1:0][WIDTH-1:0] line,
  input  logic [WIDTH-1:0]            upstream,
  output logic [WIDTH-1:0]            merged
);

  always_comb begin
    merged = upstream;
    for (int s = 0; s < COUNT; s++) begin
      merged = merged | (line[s] & {WIDTH{select[s]}});
    end
  end

endmodule
