// Adds one labeled cell to a statistics record.
module seg_stats_update (
  input  logic [95:0] record,
  input  logic [11:0] cell_x,
  input  logic [11:0] cell_y,
  input  logic [14:0] sample_key,
  input  logic [2:0]  cell_edges,
  input  logic        cell_halftone,
  output logic [95:0] result
);

  logic [11:0] x_min;
  logic [11:0] x_max;
  logic [11:0] y_min;
  logic [11:0] y_max;
  logic [3:0]  exponent;
  logic [13:0] cells;
  logic [13:0] halftone;
  logic [15:0] edges;

  logic [14:0] sample_mask;
  logic        sampled;
  logic [14:0] cells_sum;
  logic [14:0] halftone_sum;
  logic [16:0] edges_sum;
  logic        limit;

  logic [3:0]  exponent_next;
  logic [13:0] cells_next;
  logic [13:0] halftone_next;
  logic [15:0] edges_next;

  assign x_min = record[11:0];
  assign x_max = record[23:12];
  assign y_min = record[35:24];
  assign y_max = record[47:36];
  assign exponent = record[51:48];
  assign cells = record[65:52];
  assign halftone = record[79:66];
  assign edges = record[95:80];

  // POSITIONAL SAMPLING
  assign sample_mask = ~(15'h7fff << exponent);
  assign sampled = (sample_key & sample_mask) == 15'd0;

  // COUNTS
  assign cells_sum = {1'b0, cells} + 15'd1;
  assign halftone_sum = {1'b0, halftone} + {14'd0, cell_halftone};
  assign edges_sum = {1'b0, edges} + {14'd0, cell_edges};
  assign limit = cells_sum[14] | edges_sum[16];

  always_comb begin
    exponent_next = exponent;
    cells_next = cells;
    halftone_next = halftone;
    edges_next = edges;
    if (sampled && !limit) begin
      cells_next = cells_sum[13:0];
      halftone_next = halftone_sum[13:0];
      edges_next = edges_sum[15:0];
    end else if (sampled && exponent != 4'd15) begin
      exponent_next = exponent + 4'd1;
      cells_next = cells_sum[14:1];
      halftone_next = halftone_sum[14:1];
      edges_next = edges_sum[16:1];
    end
  end

  // RESULT
  assign result[11:0] = (cell_x < x_min) ? cell_x : x_min;
  assign result[23:12] = (cell_x > x_max) ? cell_x : x_max;
  assign result[35:24] = (cell_y < y_min) ? cell_y : y_min;
  assign result[47:36] = (cell_y > y_max) ? cell_y : y_max;
  assign result[51:48] = exponent_next;
  assign result[65:52] = cells_next;
  assign result[79:66] = halftone_next;
  assign result[95:80] = edges_next;

endmodule
