// Haedus-SEG: image-region segmentation and block tag map of a copier controller.
module seg #(
  parameter int LIVE_LABELS = 512
) (
  // CLOCKS AND RESETS
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  // PIXEL INPUT
  input  logic        s_pix_tvalid,
  output logic        s_pix_tready,
  input  logic [15:0] s_pix_tdata,
  input  logic [1:0]  s_pix_tuser,
  input  logic        s_pix_tlast,

  // COMPONENT RECORDS
  output logic        m_rec_tvalid,
  input  logic        m_rec_tready,
  output logic [31:0] m_rec_tdata,
  output logic        m_rec_tlast,

  // BLOCK TAGS
  output logic        m_tag_tvalid,
  input  logic        m_tag_tready,
  output logic [31:0] m_tag_tdata,
  output logic        m_tag_tlast,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // SCAN
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import seg_pkg::*;

  // Tied low until the flow stitches the chains.
  assign scan_out = 8'h00;

  // RESETS AND CONFIGURATION
  logic    pix_rst_n;
  logic    reg_rst_n;
  config_t cfg;
  logic    cfg_ready;
  logic    start_held;
  logic    cfg_apply;
  config_t reg_cfg;
  logic    reg_commit;
  logic    reg_commit_busy;
  status_t reg_status;
  logic    reg_status_valid;

  // FEATURE BEATS
  logic        feat_valid;
  logic [11:0] feat_x;
  logic [12:0] feat_y;
  logic        feat_first;
  logic        feat_last;
  logic [1:0]  feat_fg;
  logic [1:0]  feat_edge;
  logic [1:0]  feat_trans;
  logic        page_end;
  logic [12:0] page_lines;
  logic [11:0] page_last_x;
  logic [12:0] page_last_y;
  logic        cells_line_ok;
  logic        tagger_line_ok;
  logic        tables_ready;
  logic [7:0]  background;
  logic        front_busy;
  logic        page_done_pulse;
  logic [4:0]  front_errors;

  // CELLS
  logic        cell_valid;
  logic        cell_ready;
  logic        cell_page_end;
  logic [11:0] cell_x;
  logic [11:0] cell_y;
  logic        cell_fg;
  logic [2:0]  cell_edges;
  logic        cell_halftone;
  logic        cell_row_last;

  // STATISTICS UPDATES AND COMMANDS
  logic        upd_valid;
  logic [8:0]  upd_label;
  logic [11:0] upd_x;
  logic [11:0] upd_y;
  logic [2:0]  upd_edges;
  logic        upd_halftone;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [1:0]  cmd_op;
  logic [8:0]  cmd_label;
  logic [8:0]  cmd_child;
  logic        cmd_incomplete;
  logic        cmd_page_end;
  logic        overflow_cell;
  logic        label_page_start;

  // CLOSED COMPONENTS AND RECORDS
  logic        close_valid;
  logic        close_ready;
  logic [8:0]  close_label;
  logic        close_incomplete;
  logic        close_page_end;
  logic [95:0] close_record;
  logic        rec_valid;
  logic        rec_ready;
  logic [31:0] rec_header;
  logic [95:0] rec_record;
  logic        record_sent;

  // TAG ROWS
  logic        tagw_valid;
  logic [31:0] tagw_data;
  logic        tagw_last;
  logic        tag_room;

  // LABELER TO RESOLVER
  logic        lr_pass_req;
  logic        lr_pass_page_end;
  logic [8:0]  lr_free_top;
  logic [31:0] lr_eq_p0_rdata;
  logic [31:0] lr_eq_p1_rdata;
  logic        rl_eq_p0_enable;
  logic        rl_eq_p0_write;
  logic [3:0]  rl_eq_p0_mask;
  logic [7:0]  rl_eq_p0_addr;
  logic [31:0] rl_eq_p0_wdata;
  logic        rl_eq_p1_enable;
  logic [7:0]  rl_eq_p1_addr;
  logic        rl_pass_done;
  logic [8:0]  rl_free_top;
  logic        rl_merge_read;
  logic [7:0]  rl_merge_word;
  logic [15:0] lr_merge_data;

  // CROSSINGS AND REGISTERS
  seg_sync u_sync (
    .clk_pix             (clk_pix),
    .rst_pix_n           (rst_pix_n),
    .clk_reg             (clk_reg),
    .rst_reg_n           (rst_reg_n),
    .scan_mode           (scan_mode),
    .pix_rst_n           (pix_rst_n),
    .reg_rst_n           (reg_rst_n),
    .reg_cfg             (reg_cfg),
    .reg_commit          (reg_commit),
    .reg_commit_busy     (reg_commit_busy),
    .reg_status          (reg_status),
    .reg_status_valid    (reg_status_valid),
    .cfg                 (cfg),
    .cfg_ready           (cfg_ready),
    .start_held          (start_held),
    .cfg_apply           (cfg_apply),
    .page_done_pulse     (page_done_pulse),
    .record_sent_pulse   (record_sent),
    .overflow_cell_pulse (overflow_cell),
    .error_pulse         ({overflow_cell, front_errors}),
    .background          (background),
    .busy                (front_busy)
  );

  seg_regs u_regs (
    .clk_reg          (clk_reg),
    .rst_n            (reg_rst_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_irq          (reg_irq),
    .reg_cfg          (reg_cfg),
    .reg_commit       (reg_commit),
    .reg_commit_busy  (reg_commit_busy),
    .reg_status       (reg_status),
    .reg_status_valid (reg_status_valid)
  );

  // FRONT END
  seg_front u_front (
    .clk             (clk_pix),
    .rst_n           (pix_rst_n),
    .s_pix_tvalid    (s_pix_tvalid),
    .s_pix_tready    (s_pix_tready),
    .s_pix_tdata     (s_pix_tdata),
    .s_pix_tuser     (s_pix_tuser),
    .s_pix_tlast     (s_pix_tlast),
    .cfg             (cfg),
    .cfg_ready       (cfg_ready),
    .start_held      (start_held),
    .cfg_apply       (cfg_apply),
    .cells_line_ok   (cells_line_ok),
    .tagger_line_ok  (tagger_line_ok),
    .tables_ready    (tables_ready),
    .feat_valid      (feat_valid),
    .feat_x          (feat_x),
    .feat_y          (feat_y),
    .feat_first      (feat_first),
    .feat_last       (feat_last),
    .feat_fg         (feat_fg),
    .feat_edge       (feat_edge),
    .feat_trans      (feat_trans),
    .page_end        (page_end),
    .page_lines      (page_lines),
    .page_last_x     (page_last_x),
    .page_last_y     (page_last_y),
    .background      (background),
    .busy            (front_busy),
    .page_done_pulse (page_done_pulse),
    .error_pulse     (front_errors)
  );

  // CELL FORMING
  seg_cells u_cells (
    .clk                  (clk_pix),
    .rst_n                (pix_rst_n),
    .feat_valid           (feat_valid),
    .feat_y               (feat_y),
    .feat_first           (feat_first),
    .feat_last            (feat_last),
    .feat_fg              (feat_fg),
    .feat_edge            (feat_edge),
    .feat_trans           (feat_trans),
    .page_end             (page_end),
    .page_lines           (page_lines),
    .page_last_x          (page_last_x),
    .page_last_y          (page_last_y),
    .halftone_transitions (cfg.halftone_transitions),
    .cells_line_ok        (cells_line_ok),
    .cell_valid           (cell_valid),
    .cell_ready           (cell_ready),
    .cell_page_end        (cell_page_end),
    .cell_x               (cell_x),
    .cell_y               (cell_y),
    .cell_fg              (cell_fg),
    .cell_edges           (cell_edges),
    .cell_halftone        (cell_halftone),
    .cell_row_last        (cell_row_last)
  );

  // LABELING
  seg_labeler #(
    .LIVE_LABELS (LIVE_LABELS)
  ) u_labeler (
    .clk              (clk_pix),
    .rst_n            (pix_rst_n),
    .scan_en          (scan_en),
    .cell_valid       (cell_valid),
    .cell_ready       (cell_ready),
    .cell_page_end    (cell_page_end),
    .cell_x           (cell_x),
    .cell_y           (cell_y),
    .cell_fg          (cell_fg),
    .cell_edges       (cell_edges),
    .cell_halftone    (cell_halftone),
    .cell_row_last    (cell_row_last),
    .upd_valid        (upd_valid),
    .upd_label        (upd_label),
    .upd_x            (upd_x),
    .upd_y            (upd_y),
    .upd_edges        (upd_edges),
    .upd_halftone     (upd_halftone),
    .overflow_cell    (overflow_cell),
    .label_page_start (label_page_start),
    .lr_pass_req      (lr_pass_req),
    .lr_pass_page_end (lr_pass_page_end),
    .lr_free_top      (lr_free_top),
    .lr_eq_p0_rdata   (lr_eq_p0_rdata),
    .lr_eq_p1_rdata   (lr_eq_p1_rdata),
    .rl_eq_p0_enable  (rl_eq_p0_enable),
    .rl_eq_p0_write   (rl_eq_p0_write),
    .rl_eq_p0_mask    (rl_eq_p0_mask),
    .rl_eq_p0_addr    (rl_eq_p0_addr),
    .rl_eq_p0_wdata   (rl_eq_p0_wdata),
    .rl_eq_p1_enable  (rl_eq_p1_enable),
    .rl_eq_p1_addr    (rl_eq_p1_addr),
    .rl_pass_done     (rl_pass_done),
    .rl_free_top      (rl_free_top),
    .rl_merge_read    (rl_merge_read),
    .rl_merge_word    (rl_merge_word),
    .lr_merge_data    (lr_merge_data)
  );

  seg_resolver #(
    .LIVE_LABELS (LIVE_LABELS)
  ) u_resolver (
    .clk            (clk_pix),
    .rst_n          (pix_rst_n),
    .scan_en        (scan_en),
    .tables_ready   (tables_ready),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_op         (cmd_op),
    .cmd_label      (cmd_label),
    .cmd_child      (cmd_child),
    .cmd_incomplete (cmd_incomplete),
    .cmd_page_end   (cmd_page_end),
    .lr_pass_req      (lr_pass_req),
    .lr_pass_page_end (lr_pass_page_end),
    .lr_free_top      (lr_free_top),
    .lr_eq_p0_rdata   (lr_eq_p0_rdata),
    .lr_eq_p1_rdata   (lr_eq_p1_rdata),
    .rl_eq_p0_enable  (rl_eq_p0_enable),
    .rl_eq_p0_write   (rl_eq_p0_write),
    .rl_eq_p0_mask    (rl_eq_p0_mask),
    .rl_eq_p0_addr    (rl_eq_p0_addr),
    .rl_eq_p0_wdata   (rl_eq_p0_wdata),
    .rl_eq_p1_enable  (rl_eq_p1_enable),
    .rl_eq_p1_addr    (rl_eq_p1_addr),
    .rl_pass_done     (rl_pass_done),
    .rl_free_top      (rl_free_top),
    .rl_merge_read    (rl_merge_read),
    .rl_merge_word    (rl_merge_word),
    .lr_merge_data    (lr_merge_data)
  );

  // STATISTICS AND CLASSES
  seg_stats #(
    .LIVE_LABELS (LIVE_LABELS)
  ) u_stats (
    .clk              (clk_pix),
    .rst_n            (pix_rst_n),
    .scan_en          (scan_en),
    .upd_valid        (upd_valid),
    .upd_label        (upd_label),
    .upd_x            (upd_x),
    .upd_y            (upd_y),
    .upd_edges        (upd_edges),
    .upd_halftone     (upd_halftone),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_op           (cmd_op),
    .cmd_label        (cmd_label),
    .cmd_child        (cmd_child),
    .cmd_incomplete   (cmd_incomplete),
    .cmd_page_end     (cmd_page_end),
    .close_valid      (close_valid),
    .close_ready      (close_ready),
    .close_label      (close_label),
    .close_incomplete (close_incomplete),
    .close_page_end   (close_page_end),
    .close_record     (close_record)
  );

  seg_classifier u_classifier (
    .clk              (clk_pix),
    .rst_n            (pix_rst_n),
    .close_valid      (close_valid),
    .close_ready      (close_ready),
    .close_label      (close_label),
    .close_incomplete (close_incomplete),
    .close_page_end   (close_page_end),
    .close_record     (close_record),
    .cfg              (cfg),
    .label_page_start (label_page_start),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_header       (rec_header),
    .rec_record       (rec_record)
  );

  seg_rec_out u_rec_out (
    .clk          (clk_pix),
    .rst_n        (pix_rst_n),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_header   (rec_header),
    .rec_record   (rec_record),
    .m_rec_tvalid (m_rec_tvalid),
    .m_rec_tready (m_rec_tready),
    .m_rec_tdata  (m_rec_tdata),
    .m_rec_tlast  (m_rec_tlast),
    .record_sent  (record_sent)
  );

  // BLOCK TAGS
  seg_tagger u_tagger (
    .clk            (clk_pix),
    .rst_n          (pix_rst_n),
    .scan_en        (scan_en),
    .feat_valid     (feat_valid),
    .feat_x         (feat_x),
    .feat_y         (feat_y),
    .feat_first     (feat_first),
    .feat_last      (feat_last),
    .feat_fg        (feat_fg),
    .feat_edge      (feat_edge),
    .feat_trans     (feat_trans),
    .page_end       (page_end),
    .page_lines     (page_lines),
    .cfg            (cfg),
    .tagger_line_ok (tagger_line_ok),
    .tagw_valid     (tagw_valid),
    .tagw_data      (tagw_data),
    .tagw_last      (tagw_last),
    .tag_room       (tag_room)
  );

  seg_tag_out u_tag_out (
    .clk          (clk_pix),
    .rst_n        (pix_rst_n),
    .tagw_valid   (tagw_valid),
    .tagw_data    (tagw_data),
    .tagw_last    (tagw_last),
    .tag_room     (tag_room),
    .m_tag_tvalid (m_tag_tvalid),
    .m_tag_tready (m_tag_tready),
    .m_tag_tdata  (m_tag_tdata),
    .m_tag_tlast  (m_tag_tlast)
  );

endmodule
