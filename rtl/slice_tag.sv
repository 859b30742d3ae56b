// Tag ways, parity, way compare, replacement state and victim choice of a slice.
module slice_tag (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        hold,

  // S1 READ
  input  logic        read,
  input  logic [5:0]  read_set,

  // S2 COMPARE
  input  logic [14:0] compare_tag,
  input  logic [5:0]  compare_set,
  input  logic        compare_bypass,          // the operation in S4 writes this set
  input  logic [1:0]  bypass_way,
  input  logic [23:0] bypass_word,
  input  logic [3:0]  compare_blocked_ways,    // pending entries and array writes in flight
  input  logic        compare_fixed,           // the operation names its way
  input  logic [1:0]  compare_fixed_way,

  // S2 RESULT
  output logic        s2_hit,
  output logic [1:0]  s2_way,             // hit way, else victim way, else the named way
  output logic [23:0] s2_word,            // tag word of s2_way
  output logic        s2_victim_found,
  output logic        s2_parity_error,
  output logic        s2_way_parity_error,

  // S4 WRITE
  input  logic        write,
  input  logic [5:0]  write_set,
  input  logic [1:0]  write_way,
  input  logic [23:0] write_word,
  input  logic        inject,             // store a wrong parity bit with this write

  // RESET SWEEP
  input  logic        sweep,
  input  logic [5:0]  sweep_set,

  // REPLACEMENT
  input  logic        touch,
  input  logic [5:0]  touch_set,
  input  logic [1:0]  touch_way
);

  localparam logic [2:0] STATE_I       = 3'd0;
  localparam logic [2:0] STATE_V       = 3'd1;
  localparam logic [2:0] STATE_REFETCH = 3'd3;

  logic [27:0] read_word [4];
  logic [27:0] stored_word;
  logic [3:0]  parity;
  logic [3:0]  way_write;
  logic [5:0]  port_set;

  logic        read_done;
  logic [23:0] way_word [4];
  logic [3:0]  way_parity_bad;
  logic [3:0]  way_hit;
  logic [3:0]  way_free;
  logic [3:0]  way_valid;
  logic [3:0]  way_allowed;
  logic [2:0]  tree;
  logic [1:0]  tree_way;
  logic        hit;
  logic [1:0]  hit_way;
  logic        free_found;
  logic [1:0]  free_way;
  logic        valid_found;
  logic [1:0]  valid_way;
  logic [1:0]  chosen_way;
  logic        victim_found;

  logic [2:0]  lru [64];
  logic        lru_clock;

  // PARITY, ONE BIT PER SIX
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      parity[group] = ^write_word[group*6 +: 6];
    end
    parity[0] = parity[0] ^ inject;
  end

  assign stored_word = sweep ? 28'd0 : {parity, write_word};
  assign port_set = sweep ? sweep_set : (write ? write_set : read_set);

  // TAG WAYS
  for (genvar way = 0; way < 4; way++) begin : g_way
    assign way_write[way] = sweep | (write & (write_way == way));

    sram_64x28 u_ram (
      .clk        (clk),
      .read       (read),
      .write      (way_write[way]),
      .address    (port_set),
      .write_data (stored_word),
      .read_data  (read_word[way])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_done <= 1'b0;
    end else if (!hold) begin
      read_done <= read;
    end
  end

  // S2 WORDS AND COMPARE
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      if (compare_bypass && bypass_way == 2'(way)) begin
        way_word[way] = bypass_word;
        way_parity_bad[way] = 1'b0;
      end else begin
        way_word[way] = read_word[way][23:0];
        way_parity_bad[way] = 1'b0;
        for (int group = 0; group < 4; group++) begin
          if (read_done && (^read_word[way][group*6 +: 6] != read_word[way][24 + group])) begin
            way_parity_bad[way] = 1'b1;
          end
        end
      end
      way_valid[way] = !way_parity_bad[way] && way_word[way][17:15] != STATE_I;
      way_hit[way] = way_valid[way] && way_word[way][14:0] == compare_tag
                     && (way_word[way][17:15] == STATE_V || way_word[way][17:15] == STATE_REFETCH);
      way_free[way] = !way_valid[way] && !compare_blocked_ways[way];
      way_allowed[way] = !compare_blocked_ways[way] && (!way_valid[way] || way_word[way][17:15] == STATE_V);
    end
  end

  always_comb begin
    hit = 1'b0;
    hit_way = 2'd0;
    free_found = 1'b0;
    free_way = 2'd0;
    valid_found = 1'b0;
    valid_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (way_hit[way]) begin
        hit = 1'b1;
        hit_way = way[1:0];
      end
      if (way_free[way]) begin
        free_found = 1'b1;
        free_way = way[1:0];
      end
      if (way_allowed[way]) begin
        valid_found = 1'b1;
        valid_way = way[1:0];
      end
    end
  end

  // VICTIM: A FREE WAY, ELSE THE TREE'S CHOICE, ELSE THE FIRST ALLOWED WAY
  assign tree = lru[compare_set];
  assign tree_way = tree[0] ? {1'b1, tree[2]} : {1'b0, tree[1]};
  assign victim_found = free_found | valid_found;

  always_comb begin
    if (compare_fixed) begin
      chosen_way = compare_fixed_way;
    end else if (hit) begin
      chosen_way = hit_way;
    end else if (free_found) begin
      chosen_way = free_way;
    end else if (way_allowed[tree_way]) begin
      chosen_way = tree_way;
    end else begin
      chosen_way = valid_way;
    end
  end

  // S2 REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      s2_hit <= 1'b0;
      s2_way <= 2'd0;
      s2_word <= 24'd0;
      s2_victim_found <= 1'b0;
      s2_parity_error <= 1'b0;
      s2_way_parity_error <= 1'b0;
    end else if (!hold) begin
      s2_hit <= hit;
      s2_way <= chosen_way;
      s2_word <= way_word[chosen_way];
      s2_victim_found <= victim_found;
      s2_parity_error <= |way_parity_bad;
      s2_way_parity_error <= way_parity_bad[chosen_way];
    end
  end

  // REPLACEMENT TREES
  clock_gate u_lru_gate (
    .clk     (clk),
    .enable  (touch),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (lru_clock)
  );

  always_ff @(posedge lru_clock) begin
    for (int set = 0; set < 64; set++) begin
      if (reset) begin
        lru[set] <= 3'd0;
      end else if (touch && touch_set == 6'(set)) begin
        lru[set][0] <= ~touch_way[1];
        if (touch_way[1]) begin
          lru[set][2] <= ~touch_way[0];
        end else begin
          lru[set][1] <= ~touch_way[0];
        end
      end
    end
  end

endmodule
