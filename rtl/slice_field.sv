// Field operation of a lookup on words 0 to 3 of a context line.
module slice_field (
  input  logic [2:0]   op,
  input  logic [23:0]  arg,
  input  logic [127:0] line_in,
  output logic [127:0] line_out
);

  localparam logic [2:0] OP_SSN_ADD    = 3'd1;
  localparam logic [2:0] OP_RSN_ADD    = 3'd2;
  localparam logic [2:0] OP_MSN_ADD    = 3'd3;
  localparam logic [2:0] OP_CREDIT_ADD = 3'd4;
  localparam logic [2:0] OP_CREDIT_SUB = 3'd5;

  logic [23:0] ssn_sum;
  logic [23:0] rsn_sum;
  logic [23:0] msn_sum;
  logic [16:0] credit_sum;
  logic [16:0] credit_difference;
  logic [15:0] credit_added;
  logic [15:0] credit_taken;

  // SEQUENCE NUMBERS
  assign ssn_sum = line_in[23:0] + arg;
  assign rsn_sum = line_in[55:32] + arg;
  assign msn_sum = line_in[87:64] + arg;

  // CREDITS
  assign credit_sum = {1'b0, line_in[111:96]} + {1'b0, arg[15:0]};
  assign credit_difference = {1'b0, line_in[111:96]} - {1'b0, arg[15:0]};
  assign credit_added = credit_sum[16] ? 16'hffff : credit_sum[15:0];
  assign credit_taken = credit_difference[16] ? 16'h0000 : credit_difference[15:0];

  // RESULT
  always_comb begin
    line_out = line_in;
    case (op)
      OP_SSN_ADD: line_out[23:0] = ssn_sum;
      OP_RSN_ADD: line_out[55:32] = rsn_sum;
      OP_MSN_ADD: line_out[87:64] = msn_sum;
      OP_CREDIT_ADD: line_out[111:96] = credit_added;
      OP_CREDIT_SUB: line_out[111:96] = credit_taken;
      default: line_out = line_in;
    endcase
  end

endmodule
