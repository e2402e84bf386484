// Classes each closed component and forms the header of its output record.
module seg_classifier
  import seg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        close_valid,
  output logic        close_ready,
  input  logic [8:0]  close_label,
  input  logic        close_incomplete,
  input  logic        close_page_end,
  input  logic [95:0] close_record,

  // Only the four classification thresholds are read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t     cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        label_page_start,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [31:0] rec_header,
  output logic [95:0] rec_record
);

  // A record closed before a page start reaches the statistics' close register at most three
  // cycles after the pulse, and the statistics hold one closed record at a time. So the page's
  // thresholds take over once SETTLE cycles have passed and that register is empty. Records of
  // the page itself come a whole cell row later.
  localparam logic [2:0] SETTLE = 3'd6;

  logic [11:0] text_max_height;
  logic [11:0] text_max_width;
  logic [7:0]  text_edge;
  logic [7:0]  halftone_share;
  logic [11:0] next_text_max_height;
  logic [11:0] next_text_max_width;
  logic [7:0]  next_text_edge;
  logic [7:0]  next_halftone_share;
  logic [2:0]  switch_count;
  logic        switch_step;

  logic        load;
  logic        rec_valid_next;
  logic [1:0]  class_code;
  logic        class_override;

  // THRESHOLDS
  assign switch_step = (switch_count > 3'd1) | ((switch_count == 3'd1) & ~close_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_count <= 3'd0;
      next_text_max_height <= CONFIG_RESET.text_max_height;
      next_text_max_width <= CONFIG_RESET.text_max_width;
      next_text_edge <= CONFIG_RESET.text_edge;
      next_halftone_share <= CONFIG_RESET.halftone_share;
      text_max_height <= CONFIG_RESET.text_max_height;
      text_max_width <= CONFIG_RESET.text_max_width;
      text_edge <= CONFIG_RESET.text_edge;
      halftone_share <= CONFIG_RESET.halftone_share;
    end else begin
      if (label_page_start) begin
        switch_count <= SETTLE;
        next_text_max_height <= cfg.text_max_height;
        next_text_max_width <= cfg.text_max_width;
        next_text_edge <= cfg.text_edge;
        next_halftone_share <= cfg.halftone_share;
      end else if (switch_step) begin
        switch_count <= switch_count - 3'd1;
      end
      if (switch_step && switch_count == 3'd1) begin
        text_max_height <= next_text_max_height;
        text_max_width <= next_text_max_width;
        text_edge <= next_text_edge;
        halftone_share <= next_halftone_share;
      end
    end
  end

  // DECISION
  seg_class_decide u_decide (
    .x_min           (close_record[11:0]),
    .x_max           (close_record[23:12]),
    .y_min           (close_record[35:24]),
    .y_max           (close_record[47:36]),
    .cells           (close_record[65:52]),
    .halftone        (close_record[79:66]),
    .edges           (close_record[95:80]),
    .text_max_height (text_max_height),
    .text_max_width  (text_max_width),
    .text_edge       (text_edge),
    .halftone_share  (halftone_share),
    .class_code      (class_code),
    .class_override  (class_override)
  );

  // OUTPUT REGISTER
  assign load = close_valid & close_ready;
  assign rec_valid_next = load | (rec_valid & ~rec_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      close_ready <= 1'b0;
    end else begin
      rec_valid <= rec_valid_next;
      close_ready <= ~rec_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      rec_header[17:0] <= {class_override, close_page_end, close_incomplete, close_record[51:48], class_code,
                           close_label};
      rec_record <= close_record;
    end
  end

  assign rec_header[31:18] = 14'd0;

endmodule
