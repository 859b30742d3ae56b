// Line buffer and merge of a slice: refetched, filled and parked lines and the ownership map.
module slice_merge (
  input  logic         clk,
  input  logic         reset,
  input  logic         advance,

  // LINE BUFFER PORT
  input  logic         fill_valid,
  input  logic [4:0]   fill_entry,
  input  logic [511:0] fill_data,
  input  logic         lb_read,
  input  logic [5:0]   lb_read_row,
  input  logic         lb_reread,
  input  logic [5:0]   lb_reread_row,
  input  logic         lb_park,
  input  logic [5:0]   lb_park_row,
  input  logic [511:0] lb_park_data,
  output logic         lb_valid,

  // S4: WORDS FROM THE ARRAY OR THE LINE BUFFER
  input  logic [15:0]  lb_words,           // replicated select flops, one per word
  input  logic [511:0] array_data,
  output logic [511:0] assembled_line,

  // S5: SCHEDULER UPDATE THROUGH THE OWNERSHIP MAP
  input  logic [7:0]   update_select,      // replicated select flops for words 0 to 7
  input  logic [511:0] s4_line,
  input  logic [511:0] update_data,
  output logic [511:0] merged_line
);

  logic         port_write;
  logic         port_read;
  logic [5:0]   port_row;
  logic [511:0] port_data;
  logic [511:0] lb_data;

  // A fill always takes the port. A park waits for it, and a read it displaces is repeated.
  assign port_write = fill_valid || lb_park;
  assign port_read = lb_read || lb_reread;
  assign port_data = fill_valid ? fill_data : lb_park_data;

  always_comb begin
    if (fill_valid) begin
      port_row = {1'b0, fill_entry};
    end else if (lb_park) begin
      port_row = lb_park_row;
    end else if (lb_read) begin
      port_row = lb_read_row;
    end else begin
      port_row = lb_reread_row;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    sram_64x256 u_ram (
      .clk        (clk),
      .read       (port_read && !port_write),
      .write      (port_write),
      .address    (port_row),
      .write_data (port_data[half*256 +: 256]),
      .read_data  (lb_data[half*256 +: 256])
    );
  end

  // the read data on the macro outputs belongs to the operation in S4
  always_ff @(posedge clk) begin
    if (reset) begin
      lb_valid <= 1'b0;
    end else if (advance) begin
      lb_valid <= lb_read;
    end else if (lb_reread) begin
      lb_valid <= 1'b1;
    end else if (fill_valid) begin
      lb_valid <= 1'b0;
    end
  end

  // WORD SOURCES
  always_comb begin
    for (int word = 0; word < 16; word++) begin
      assembled_line[word*32 +: 32] = lb_words[word] ? lb_data[word*32 +: 32] : array_data[word*32 +: 32];
    end
  end

  // DEVICE-OWNED WORDS OF AN UPDATE
  always_comb begin
    merged_line = s4_line;
    for (int word = 0; word < 8; word++) begin
      if (update_select[word]) begin
        merged_line[word*32 +: 32] = update_data[word*32 +: 32];
      end
    end
  end

endmodule
