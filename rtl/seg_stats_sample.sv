// Position hash that chooses which cells a record counts at each exponent.
module seg_stats_sample (
  input  logic [11:0] cell_x,
  input  logic [11:0] cell_y,
  output logic [14:0] key
);

  logic [14:0] hash_top;  // hash bits 15:1

  assign hash_top = 15'(({4'd0, cell_x} * 16'h2f1d + {4'd0, cell_y} * 16'h9b75) >> 1);

  // Key bit i is hash bit 15 - i, so exponent e tests the low e bits of the key.
  for (genvar i = 0; i < 15; i++) begin : g_key
    assign key[i] = hash_top[14 - i];
  end

endmodule
