// Per-line block counts, added into the block memory once a block a line.
module seg_tagger_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        feat_valid,
  input  logic [11:0] feat_x,
  input  logic        feat_row_start,   // line 0 of a block row
  input  logic        feat_last,
  input  logic [1:0]  feat_fg,
  input  logic [1:0]  feat_edge,
  input  logic [1:0]  feat_trans,
  input  logic [31:0] ram_rdata,
  output logic        ram_enable,
  output logic        ram_write,
  output logic [8:0]  ram_addr,
  output logic [31:0] ram_wdata,
  output logic        busy
);

  logic [1:0]  beat_fg;
  logic [1:0]  beat_edge;
  logic [1:0]  beat_trans;
  logic        block_end;
  logic [4:0]  line_fg;
  logic [4:0]  line_edge;
  logic [4:0]  line_trans;
  logic [4:0]  sum_fg;
  logic [4:0]  sum_edge;
  logic [4:0]  sum_trans;

  logic        phase;
  logic        read_issue;

  logic        head_valid;
  logic [8:0]  head_addr;
  logic        head_restart;
  logic [4:0]  head_fg;
  logic [4:0]  head_edge;
  logic [4:0]  head_trans;
  logic        tail_valid;
  logic [8:0]  tail_addr;
  logic        tail_restart;
  logic [4:0]  tail_fg;
  logic [4:0]  tail_edge;
  logic [4:0]  tail_trans;

  logic        wait_valid;
  logic [8:0]  wait_addr;
  logic        wait_restart;
  logic [4:0]  wait_fg;
  logic [4:0]  wait_edge;
  logic [4:0]  wait_trans;

  logic        add_valid;
  logic [8:0]  add_addr;
  logic        add_restart;
  logic [4:0]  add_fg;
  logic [4:0]  add_edge;
  logic [4:0]  add_trans;
  logic [8:0]  old_fg;
  logic [8:0]  old_edge;
  logic [8:0]  old_trans;

  logic        write_valid;
  logic [8:0]  write_addr;
  logic [31:0] write_data;

  // BEAT COUNTS
  assign beat_fg = {1'b0, feat_fg[0]} + {1'b0, feat_fg[1]};
  assign beat_edge = {1'b0, feat_edge[0]} + {1'b0, feat_edge[1]};
  assign beat_trans = {1'b0, feat_trans[0]} + {1'b0, feat_trans[1]};
  assign block_end = feat_valid & (feat_last | (feat_x[2:0] == 3'd7));

  assign sum_fg = line_fg + {3'd0, beat_fg};
  assign sum_edge = line_edge + {3'd0, beat_edge};
  assign sum_trans = line_trans + {3'd0, beat_trans};

  // BLOCK SUMS OF THE LINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_fg <= '0;
      line_edge <= '0;
      line_trans <= '0;
    end else if (block_end) begin
      line_fg <= '0;
      line_edge <= '0;
      line_trans <= '0;
    end else if (feat_valid) begin
      line_fg <= sum_fg;
      line_edge <= sum_edge;
      line_trans <= sum_trans;
    end
  end

  // BLOCK QUEUE
  // Reads go out on even and writes on odd cycles. A line's last block can end one to
  // seven beats after the block before it, so two blocks can wait for a read slot.
  assign read_issue = head_valid & ~phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      phase <= ~phase;
      if (read_issue) begin
        head_valid <= tail_valid | block_end;
        tail_valid <= tail_valid & block_end;
      end else if (block_end) begin
        head_valid <= 1'b1;
        tail_valid <= head_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_end & (read_issue ? ~tail_valid : ~head_valid)) begin
      head_addr <= feat_x[11:3];
      head_restart <= feat_row_start;
      head_fg <= sum_fg;
      head_edge <= sum_edge;
      head_trans <= sum_trans;
    end else if (read_issue) begin
      head_addr <= tail_addr;
      head_restart <= tail_restart;
      head_fg <= tail_fg;
      head_edge <= tail_edge;
      head_trans <= tail_trans;
    end
    if (block_end) begin
      tail_addr <= feat_x[11:3];
      tail_restart <= feat_row_start;
      tail_fg <= sum_fg;
      tail_edge <= sum_edge;
      tail_trans <= sum_trans;
    end
  end

  // READ-MODIFY-WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      add_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      wait_valid <= read_issue;
      add_valid <= wait_valid;
      write_valid <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      wait_addr <= head_addr;
      wait_restart <= head_restart;
      wait_fg <= head_fg;
      wait_edge <= head_edge;
      wait_trans <= head_trans;
    end
    if (wait_valid) begin
      add_addr <= wait_addr;
      add_restart <= wait_restart;
      add_fg <= wait_fg;
      add_edge <= wait_edge;
      add_trans <= wait_trans;
    end
    if (add_valid) begin
      write_addr <= add_addr;
      write_data <= {ram_rdata[31:27], old_trans + {4'd0, add_trans}, old_edge + {4'd0, add_edge},
                     old_fg + {4'd0, add_fg}};
    end
  end

  // The first line of a block row starts from zero, so no count survives a page or a reset.
  assign old_fg = add_restart ? 9'd0 : ram_rdata[8:0];
  assign old_edge = add_restart ? 9'd0 : ram_rdata[17:9];
  assign old_trans = add_restart ? 9'd0 : ram_rdata[26:18];

  // MEMORY PORT
  assign ram_enable = read_issue | write_valid;
  assign ram_write = write_valid;
  assign ram_addr = write_valid ? write_addr : head_addr;
  assign ram_wdata = write_data;

  assign busy = head_valid | wait_valid | add_valid | write_valid;

endmodule
