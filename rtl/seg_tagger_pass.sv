// Tag pass over a finished block row: tags each block and hands the columns to the vote.
module seg_tagger_pass (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        feat_valid,
  input  logic [11:0] feat_x,
  input  logic [12:0] feat_y,
  input  logic        feat_last,
  input  logic        page_end,
  input  logic [12:0] page_lines,
  input  logic [7:0]  tag_background,
  input  logic [7:0]  tag_halftone,
  input  logic [7:0]  tag_text,
  input  logic        tag_room,
  input  logic        accum_busy,
  input  logic        vote_busy,
  input  logic [30:0] ram_rdata,       // bit 31 is spare
  output logic        ram_enable,
  output logic        ram_write,
  output logic [8:0]  ram_addr,
  output logic [31:0] ram_wdata,
  output logic        column_valid,
  output logic        column_last,
  output logic [5:0]  column_tags,     // upper, middle, lower row
  output logic [2:0]  column_rows,     // rows present, same order
  output logic        line_ok,
  output logic        busy
);

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    SWEEP,
    DRAIN
  } state_t;

  state_t      state;
  logic [11:0] last_beat;      // beat index of a line's last beat
  logic        line_row_end;
  logic        page_row_end;
  logic        row_pending;
  logic        row_pending_next;
  logic [4:0]  row_lines;
  logic        row_vote;       // a row above exists to vote
  logic        row_upper;      // two rows above exist
  logic        final_pending;
  logic        final_pending_next;
  logic        final_upper;

  logic        start_row;
  logic        start_final;
  logic        pass_done;
  logic        pass_final;
  logic        pass_vote;
  logic        pass_upper;

  logic [3:0]  last_width;     // beats in the last block column
  logic [8:0]  area_full;
  logic [8:0]  area_last;
  logic [2:0]  bit_index;
  logic [15:0] background_full;
  logic [15:0] background_last;
  logic [15:0] halftone_full;
  logic [15:0] halftone_last;
  logic [15:0] text_full;
  logic [15:0] text_last;

  logic [8:0]  column;
  logic        phase;
  logic        read_issue;
  logic        column_end;

  logic        fetch_valid;
  logic [8:0]  fetch_column;
  logic        fetch_last;
  logic        judge_valid;
  logic [8:0]  judge_column;
  logic        judge_last;
  logic        store_valid;
  logic [8:0]  store_column;
  logic        store_last;
  logic [1:0]  store_tag;
  logic [1:0]  store_older;
  logic [1:0]  store_newer;
  logic        store_write;

  logic [8:0]  block_fg;
  logic [8:0]  block_edge;
  logic [8:0]  block_trans;
  logic [15:0] limit_background;
  logic [15:0] limit_halftone;
  logic [15:0] limit_text;
  logic        is_background;
  logic        is_halftone;
  logic        is_text;
  logic [1:0]  block_tag;

  // PAGE GEOMETRY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_beat <= '0;
    end else if (feat_valid & feat_last) begin
      last_beat <= feat_x;
    end
  end

  // ROW AND PAGE ENDS
  // A page whose height is not a multiple of 16 ends its last block row at page_end.
  assign line_row_end = feat_valid & feat_last & (feat_y[3:0] == 4'd15);
  assign page_row_end = page_end & (page_lines[3:0] != 4'd0);
  assign row_pending_next = line_row_end | page_row_end | (row_pending & ~(pass_done & ~pass_final));
  assign final_pending_next = page_end | (final_pending & ~(pass_done & pass_final));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_pending <= 1'b0;
      final_pending <= 1'b0;
      line_ok <= 1'b1;
    end else begin
      row_pending <= row_pending_next;
      final_pending <= final_pending_next;
      line_ok <= ~(row_pending_next | final_pending_next);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_lines <= 5'd16;
      row_vote <= 1'b0;
      row_upper <= 1'b0;
      final_upper <= 1'b0;
    end else begin
      if (line_row_end) begin
        row_lines <= 5'd16;
        row_vote <= feat_y[12:4] != 9'd0;
        row_upper <= feat_y[12:5] != 8'd0;
      end else if (page_row_end) begin
        row_lines <= {1'b0, page_lines[3:0]};
        row_vote <= page_lines[12:4] != 9'd0;
        row_upper <= page_lines[12:5] != 8'd0;
      end
      if (page_end) begin
        final_upper <= page_lines > 13'd16;
      end
    end
  end

  // PASS SEQUENCE
  // A pass that sends a row starts only with room for the whole row downstream.
  assign start_row = (state == IDLE) & row_pending & ~accum_busy & (tag_room | ~row_vote);
  assign start_final = (state == IDLE) & final_pending & ~row_pending & ~accum_busy & tag_room;
  assign column_end = column == last_beat[11:3];
  assign pass_done = (state == DRAIN) & ~fetch_valid & ~judge_valid & ~store_valid & ~vote_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bit_index <= '0;
      column <= '0;
      phase <= 1'b0;
      pass_final <= 1'b0;
      pass_vote <= 1'b0;
      pass_upper <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_row | start_final) begin
            state <= SETUP;
            bit_index <= 3'd7;
            pass_final <= start_final;
            pass_vote <= start_final | row_vote;
            pass_upper <= start_final ? final_upper : row_upper;
          end
        end
        SETUP: begin
          bit_index <= bit_index - 3'd1;
          if (bit_index == 3'd0) begin
            state <= SWEEP;
            column <= '0;
            phase <= 1'b0;
          end
        end
        SWEEP: begin
          phase <= ~phase;
          if (phase) begin
            column <= column + 9'd1;
            if (column_end) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (pass_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // THRESHOLDS
  // Each threshold is the register share times the block's pixel count, formed MSB first
  // over the share's bits while the pass starts. Only the last column can be narrower.
  assign last_width = {1'b0, last_beat[2:0]} + 4'd1;

  always_ff @(posedge clk) begin
    if (start_row | start_final) begin
      area_full <= {row_lines, 4'd0};
      area_last <= {8'(last_width) * 8'(row_lines), 1'b0};
      background_full <= '0;
      background_last <= '0;
      halftone_full <= '0;
      halftone_last <= '0;
      text_full <= '0;
      text_last <= '0;
    end else if (state == SETUP) begin
      background_full <= {background_full[14:0], 1'b0} + (tag_background[bit_index] ? {7'd0, area_full} : 16'd0);
      background_last <= {background_last[14:0], 1'b0} + (tag_background[bit_index] ? {7'd0, area_last} : 16'd0);
      halftone_full <= {halftone_full[14:0], 1'b0} + (tag_halftone[bit_index] ? {7'd0, area_full} : 16'd0);
      halftone_last <= {halftone_last[14:0], 1'b0} + (tag_halftone[bit_index] ? {7'd0, area_last} : 16'd0);
      text_full <= {text_full[14:0], 1'b0} + (tag_text[bit_index] ? {7'd0, area_full} : 16'd0);
      text_last <= {text_last[14:0], 1'b0} + (tag_text[bit_index] ? {7'd0, area_last} : 16'd0);
    end
  end

  // BLOCK PIPELINE
  assign read_issue = (state == SWEEP) & ~phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      judge_valid <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      fetch_valid <= read_issue;
      judge_valid <= fetch_valid;
      store_valid <= judge_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      fetch_column <= column;
      fetch_last <= column_end;
    end
    if (fetch_valid) begin
      judge_column <= fetch_column;
      judge_last <= fetch_last;
    end
    if (judge_valid) begin
      store_column <= judge_column;
      store_last <= judge_last;
      store_tag <= block_tag;
      store_older <= ram_rdata[30:29];
      store_newer <= ram_rdata[28:27];
    end
  end

  // BLOCK TAG
  assign block_fg = ram_rdata[8:0];
  assign block_edge = ram_rdata[17:9];
  assign block_trans = ram_rdata[26:18];
  assign limit_background = judge_last ? background_last : background_full;
  assign limit_halftone = judge_last ? halftone_last : halftone_full;
  assign limit_text = judge_last ? text_last : text_full;
  assign is_background = {block_fg, 8'd0} < {1'b0, limit_background};
  assign is_halftone = {block_trans, 8'd0} >= {1'b0, limit_halftone};
  assign is_text = {block_edge, 8'd0} >= {1'b0, limit_text};

  always_comb begin
    if (is_background) begin
      block_tag = 2'd0;
    end else if (is_halftone) begin
      block_tag = 2'd2;
    end else if (is_text) begin
      block_tag = 2'd1;
    end else begin
      block_tag = 2'd3;
    end
  end

  // MEMORY PORT
  // Reads go out on even and writes on odd cycles of the sweep, so the port never collides.
  // A row pass clears the counts and shifts the block's tag history by one row.
  assign store_write = store_valid & ~pass_final;
  assign ram_enable = read_issue | store_write;
  assign ram_write = store_write;
  assign ram_addr = store_write ? store_column : column;
  assign ram_wdata = {1'b0, pass_vote ? store_newer : 2'd0, store_tag, 27'd0};

  // COLUMNS TO THE VOTE
  assign column_valid = store_valid & pass_vote;
  assign column_last = store_last;
  assign column_tags = {store_older, store_newer, store_tag};
  assign column_rows = {pass_upper, 1'b1, ~pass_final};

  assign busy = row_pending | final_pending | (state != IDLE);

endmodule
