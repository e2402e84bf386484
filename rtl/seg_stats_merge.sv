// Merges one statistics record into another, aligning their exponents.
module seg_stats_merge (
  input  logic [95:0] into,
  input  logic [95:0] from,
  input  logic [15:0] from_hash,                // hash of the far corner of from
  output logic [95:0] result
);

  logic [3:0]  exponent_into;
  logic [3:0]  exponent_from;
  logic        into_larger;
  logic [3:0]  shift;
  logic [3:0]  exponent;

  logic [13:0] cells_into;
  logic [13:0] halftone_into;
  logic [15:0] edges_into;
  logic [13:0] cells_from;
  logic [13:0] halftone_from;
  logic [15:0] edges_from;

  logic [15:0] round_mask;
  logic [15:0] threshold;
  logic [13:0] cells_dropped;
  logic [13:0] halftone_dropped;
  logic [15:0] edges_dropped;
  logic        cells_up;
  logic        halftone_up;
  logic        edges_up;

  logic [14:0] cells_base;
  logic [14:0] halftone_base;
  logic [16:0] edges_base;
  logic [14:0] cells_more;
  logic [14:0] halftone_more;
  logic [16:0] edges_more;
  logic [14:0] cells_sum;
  logic [14:0] halftone_sum;
  logic [16:0] edges_sum;
  logic        limit;

  logic [3:0]  exponent_next;
  logic [13:0] cells_next;
  logic [13:0] halftone_next;
  logic [15:0] edges_next;

  assign exponent_into = into[51:48];
  assign exponent_from = from[51:48];

  // ALIGNMENT
  // Only the record with the smaller exponent is shifted, the other passes unchanged.
  assign into_larger = exponent_into >= exponent_from;
  assign shift = into_larger ? exponent_into - exponent_from : exponent_from - exponent_into;
  assign exponent = into_larger ? exponent_into : exponent_from;

  assign cells_into = into_larger ? into[65:52] : into[65:52] >> shift;
  assign halftone_into = into_larger ? into[79:66] : into[79:66] >> shift;
  assign edges_into = into_larger ? into[95:80] : into[95:80] >> shift;
  assign cells_from = into_larger ? from[65:52] >> shift : from[65:52];
  assign halftone_from = into_larger ? from[79:66] >> shift : from[79:66];
  assign edges_from = into_larger ? from[95:80] >> shift : from[95:80];

  // ROUNDING
  // A shifted mantissa rounds up when the bits shifted out exceed the top bits of the hash, so that
  // small records add their share on average. Both sums are formed and the late carry only selects.
  assign round_mask = ~(16'hffff << shift);
  assign threshold = from_hash >> (5'd16 - {1'b0, shift});
  assign cells_dropped = (into_larger ? from[65:52] : into[65:52]) & round_mask[13:0];
  assign halftone_dropped = (into_larger ? from[79:66] : into[79:66]) & round_mask[13:0];
  assign edges_dropped = (into_larger ? from[95:80] : into[95:80]) & round_mask;
  assign cells_up = {2'd0, cells_dropped} > threshold;
  assign halftone_up = {2'd0, halftone_dropped} > threshold;
  assign edges_up = edges_dropped > threshold;

  // SUMS
  assign cells_base = {1'b0, cells_into} + {1'b0, cells_from};
  assign halftone_base = {1'b0, halftone_into} + {1'b0, halftone_from};
  assign edges_base = {1'b0, edges_into} + {1'b0, edges_from};
  assign cells_more = {1'b0, cells_into} + {1'b0, cells_from} + 15'd1;
  assign halftone_more = {1'b0, halftone_into} + {1'b0, halftone_from} + 15'd1;
  assign edges_more = {1'b0, edges_into} + {1'b0, edges_from} + 17'd1;
  assign cells_sum = cells_up ? cells_more : cells_base;
  assign halftone_sum = halftone_up ? halftone_more : halftone_base;
  assign edges_sum = edges_up ? edges_more : edges_base;
  assign limit = cells_sum[14] | edges_sum[16];

  always_comb begin
    exponent_next = exponent;
    cells_next = cells_sum[13:0];
    halftone_next = halftone_sum[13:0];
    edges_next = edges_sum[15:0];
    if (limit && exponent != 4'd15) begin
      exponent_next = exponent + 4'd1;
      cells_next = cells_sum[14:1];
      halftone_next = halftone_sum[14:1];
      edges_next = edges_sum[16:1];
    end else if (limit) begin
      cells_next = cells_sum[14] ? 14'h3fff : cells_sum[13:0];
      halftone_next = halftone_sum[14] ? 14'h3fff : halftone_sum[13:0];
      edges_next = edges_sum[16] ? 16'hffff : edges_sum[15:0];
    end
  end

  // RESULT
  assign result[11:0] = (from[11:0] < into[11:0]) ? from[11:0] : into[11:0];
  assign result[23:12] = (from[23:12] > into[23:12]) ? from[23:12] : into[23:12];
  assign result[35:24] = (from[35:24] < into[35:24]) ? from[35:24] : into[35:24];
  assign result[47:36] = (from[47:36] > into[47:36]) ? from[47:36] : into[47:36];
  assign result[51:48] = exponent_next;
  assign result[65:52] = cells_next;
  assign result[79:66] = halftone_next;
  assign result[95:80] = edges_next;

endmodule
