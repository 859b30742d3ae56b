// Wrapper of one fakeram7_64x28 macro; the chip enable is raised only for an access.
module sram_64x28 (
  input  logic           clk,
  input  logic           read,
  input  logic           write,
  input  logic [5:0]     address,
  input  logic [27:0]    write_data,
  output logic [27:0]    read_data
);

  logic chip_enable;

  assign chip_enable = read | write;

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
