// 3x3 majority vote over a sliding window of block columns, packed into tag beats.
module seg_tagger_vote (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        column_valid,
  input  logic        column_last,
  input  logic [5:0]  column_tags,
  input  logic [2:0]  column_rows,
  output logic        tagw_valid,
  output logic [31:0] tagw_data,
  output logic        tagw_last,
  output logic        busy
);

  logic        flush;
  logic        shift;
  logic        left_valid;
  logic [5:0]  left_tags;
  logic [2:0]  left_rows;
  logic        centre_valid;
  logic [5:0]  centre_tags;
  logic [2:0]  centre_rows;
  logic        right_valid;
  logic [5:0]  right_tags;
  logic [2:0]  right_rows;

  logic        judge_valid;
  logic        judge_last;
  logic [17:0] window_tags;
  logic [8:0]  window_present;
  logic [3:0]  tally_background;
  logic [3:0]  tally_text;
  logic [3:0]  tally_halftone;
  logic [3:0]  tally_photo;

  logic        count_valid;
  logic        count_last;
  logic [1:0]  count_own;
  logic [3:0]  count_background;
  logic [3:0]  count_text;
  logic [3:0]  count_halftone;
  logic [3:0]  count_photo;
  logic        wins_background;
  logic        wins_text;
  logic        wins_halftone;
  logic        wins_photo;
  logic [1:0]  majority;

  logic        voted_valid;
  logic        voted_last;
  logic [1:0]  voted_tag;
  logic [3:0]  slot;
  logic [31:0] packed_tags;
  logic [31:0] packed_next;

  // WINDOW
  // The window moves once more after the last column, with nothing on the right. That
  // leaves the right slot empty, so the next pass starts with no stale column beside it.
  assign shift = column_valid | flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b0;
      left_valid <= 1'b0;
      centre_valid <= 1'b0;
      right_valid <= 1'b0;
      judge_valid <= 1'b0;
      judge_last <= 1'b0;
    end else begin
      flush <= column_valid & column_last;
      if (shift) begin
        left_valid <= centre_valid;
        centre_valid <= right_valid;
        right_valid <= column_valid;
      end
      judge_valid <= shift & right_valid;
      judge_last <= flush;
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      left_tags <= centre_tags;
      left_rows <= centre_rows;
      centre_tags <= right_tags;
      centre_rows <= right_rows;
      right_tags <= column_tags;
      right_rows <= column_rows;
    end
  end

  // TALLY
  assign window_tags = {right_tags, centre_tags, left_tags};
  assign window_present = {right_rows & {3{right_valid}}, centre_rows, left_rows & {3{left_valid}}};

  seg_tagger_tally u_tally_background (
    .tags    (window_tags),
    .present (window_present),
    .value   (2'd0),
    .count   (tally_background)
  );

  seg_tagger_tally u_tally_text (
    .tags    (window_tags),
    .present (window_present),
    .value   (2'd1),
    .count   (tally_text)
  );

  seg_tagger_tally u_tally_halftone (
    .tags    (window_tags),
    .present (window_present),
    .value   (2'd2),
    .count   (tally_halftone)
  );

  seg_tagger_tally u_tally_photo (
    .tags    (window_tags),
    .present (window_present),
    .value   (2'd3),
    .count   (tally_photo)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      count_last <= 1'b0;
    end else begin
      count_valid <= judge_valid;
      count_last <= judge_last;
    end
  end

  always_ff @(posedge clk) begin
    if (judge_valid) begin
      count_own <= centre_tags[3:2];
      count_background <= tally_background;
      count_text <= tally_text;
      count_halftone <= tally_halftone;
      count_photo <= tally_photo;
    end
  end

  // MAJORITY
  // A tie for the most votes keeps the block's own tag.
  assign wins_background = (count_background > count_text) & (count_background > count_halftone)
                         & (count_background > count_photo);
  assign wins_text = (count_text > count_background) & (count_text > count_halftone) & (count_text > count_photo);
  assign wins_halftone = (count_halftone > count_background) & (count_halftone > count_text)
                       & (count_halftone > count_photo);
  assign wins_photo = (count_photo > count_background) & (count_photo > count_text) & (count_photo > count_halftone);

  always_comb begin
    if (wins_background) begin
      majority = 2'd0;
    end else if (wins_text) begin
      majority = 2'd1;
    end else if (wins_halftone) begin
      majority = 2'd2;
    end else if (wins_photo) begin
      majority = 2'd3;
    end else begin
      majority = count_own;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      voted_valid <= 1'b0;
      voted_last <= 1'b0;
    end else begin
      voted_valid <= count_valid;
      voted_last <= count_last;
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid) begin
      voted_tag <= majority;
    end
  end

  // PACKING
  assign packed_next = packed_tags | ({30'd0, voted_tag} << {slot, 1'b0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      packed_tags <= '0;
      tagw_valid <= 1'b0;
      tagw_last <= 1'b0;
    end else begin
      tagw_valid <= voted_valid & (voted_last | (slot == 4'd15));
      if (voted_valid) begin
        if (voted_last | (slot == 4'd15)) begin
          slot <= '0;
          packed_tags <= '0;
        end else begin
          slot <= slot + 4'd1;
          packed_tags <= packed_next;
        end
        tagw_last <= voted_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (voted_valid) begin
      tagw_data <= packed_next;
    end
  end

  assign busy = flush | judge_valid | count_valid | voted_valid | tagw_valid;

endmodule
