// Block tagger: per-block counts, tags and the 3x3 vote, one block row at a time.
module seg_tagger
  import seg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        feat_valid,
  input  logic [11:0] feat_x,
  input  logic [12:0] feat_y,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        feat_first,      // blocks are found from feat_x alone
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        feat_last,
  input  logic [1:0]  feat_fg,
  input  logic [1:0]  feat_edge,
  input  logic [1:0]  feat_trans,
  input  logic        page_end,
  input  logic [12:0] page_lines,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t     cfg,             // tag thresholds only
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        tagger_line_ok,
  output logic        tagw_valid,
  output logic [31:0] tagw_data,
  output logic        tagw_last,
  input  logic        tag_room
);

  logic        gated_clk;
  logic        clock_enable;
  logic        accum_busy;
  logic        pass_busy;
  logic        vote_busy;

  logic        accum_enable;
  logic        accum_write;
  logic [8:0]  accum_addr;
  logic [31:0] accum_wdata;
  logic        pass_enable;
  logic        pass_write;
  logic [8:0]  pass_addr;
  logic [31:0] pass_wdata;
  logic        ram_enable;
  logic        ram_write;
  logic [8:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;

  logic        column_valid;
  logic        column_last;
  logic [5:0]  column_tags;
  logic [2:0]  column_rows;

  // CLOCK GATE
  // Beats and page ends wake the clock, the busy terms come from flops behind the gate.
  assign clock_enable = feat_valid | page_end | accum_busy | pass_busy | vote_busy;

  seg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // BLOCK MEMORY
  // Words 0 to 319 hold one block column each: counts in bits 26:0, the latest
  // row's tag in 28:27 and the row before in 30:29. Port 1 is not used.
  assign ram_enable = accum_enable | pass_enable;
  assign ram_write = accum_write | pass_write;
  assign ram_addr = pass_enable ? pass_addr : accum_addr;
  assign ram_wdata = pass_write ? pass_wdata : accum_wdata;

  // verilator lint_off PINCONNECTEMPTY
  seg_sram_512x32 #(
    .P1_READ (1'b0)
  ) u_block_ram (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .p0_enable (ram_enable),
    .p0_write  (ram_write),
    .p0_mask   (4'hF),
    .p0_addr   (ram_addr),
    .p0_wdata  (ram_wdata),
    .p0_rdata  (ram_rdata),
    .p1_enable (1'b0),
    .p1_addr   (9'd0),
    .p1_rdata  ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // COUNTS
  seg_tagger_accum u_accum (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .feat_valid     (feat_valid),
    .feat_x         (feat_x),
    .feat_row_start (feat_y[3:0] == 4'd0),
    .feat_last      (feat_last),
    .feat_fg        (feat_fg),
    .feat_edge      (feat_edge),
    .feat_trans     (feat_trans),
    .ram_rdata      (ram_rdata),
    .ram_enable     (accum_enable),
    .ram_write      (accum_write),
    .ram_addr       (accum_addr),
    .ram_wdata      (accum_wdata),
    .busy           (accum_busy)
  );

  // TAG PASS
  seg_tagger_pass u_pass (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .feat_valid     (feat_valid),
    .feat_x         (feat_x),
    .feat_y         (feat_y),
    .feat_last      (feat_last),
    .page_end       (page_end),
    .page_lines     (page_lines),
    .tag_background (cfg.tag_background),
    .tag_halftone   (cfg.tag_halftone),
    .tag_text       (cfg.tag_text),
    .tag_room       (tag_room),
    .accum_busy     (accum_busy),
    .vote_busy      (vote_busy),
    .ram_rdata      (ram_rdata[30:0]),
    .ram_enable     (pass_enable),
    .ram_write      (pass_write),
    .ram_addr       (pass_addr),
    .ram_wdata      (pass_wdata),
    .column_valid   (column_valid),
    .column_last    (column_last),
    .column_tags    (column_tags),
    .column_rows    (column_rows),
    .line_ok        (tagger_line_ok),
    .busy           (pass_busy)
  );

  // VOTE
  seg_tagger_vote u_vote (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .column_valid (column_valid),
    .column_last  (column_last),
    .column_tags  (column_tags),
    .column_rows  (column_rows),
    .tagw_valid   (tagw_valid),
    .tagw_data    (tagw_data),
    .tagw_last    (tagw_last),
    .busy         (vote_busy)
  );

endmodule
