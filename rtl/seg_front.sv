// Pixel stream front end: line framing, pixel features and the band background level.
module seg_front
  import seg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_pix_tvalid,
  output logic        s_pix_tready,
  input  logic [15:0] s_pix_tdata,
  input  logic [1:0]  s_pix_tuser,
  input  logic        s_pix_tlast,
  // verilator lint_off UNUSEDSIGNAL
  input  config_t     cfg,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        cfg_ready,
  output logic        start_held,
  output logic        cfg_apply,
  input  logic        cells_line_ok,
  input  logic        tagger_line_ok,
  input  logic        tables_ready,
  output logic        feat_valid,
  output logic [11:0] feat_x,
  output logic [12:0] feat_y,
  output logic        feat_first,
  output logic        feat_last,
  output logic [1:0]  feat_fg,
  output logic [1:0]  feat_edge,
  output logic [1:0]  feat_trans,
  output logic        page_end,
  output logic [12:0] page_lines,
  output logic [11:0] page_last_x,
  output logic [12:0] page_last_y,
  output logic [7:0]  background,
  output logic        busy,
  output logic        page_done_pulse,
  output logic [4:0]  error_pulse
);

  // PAGE GEOMETRY AND THRESHOLDS
  logic [11:0] half_width;
  logic [11:0] line_beats;
  logic [12:0] page_height;
  logic [11:0] last_x;                        // beats a line, less one
  logic [12:0] last_y;                        // lines a page, less one
  logic [7:0]  band_last;                     // lines a band, less one
  logic [7:0]  fg_threshold;
  logic [7:0]  edge_threshold;

  // PORT STAGE
  logic        tready_q;
  logic        line_open;
  logic        in_page;
  logic        hold;
  logic        take;
  logic        line_opens;
  logic        page_opens;
  logic        cut_take;
  logic        junk_take;
  logic        line_busy;
  logic        line_closes;
  logic        hold_next;
  logic        p_tvalid;
  logic        p_ready;
  logic        p_start;
  logic        p_page;
  logic        p_cut;
  logic        p_junk;
  logic [15:0] p_data;
  logic [1:0]  p_user;
  logic        p_last;
  logic        p_take;
  logic        waiting;

  // LINE CONTROL
  logic        downstream_ok;
  logic [2:0]  since_output;
  logic        pipe_empty;
  logic        quiet;
  logic        band_change_next;
  logic        hist_ok;
  logic        start_ok;
  logic        look_cut;
  logic        hold_cut;
  logic        cut;
  logic        cut_done;
  logic        release_hold;
  logic        releasing;
  logic        page_close;

  // FRAMER
  logic        q_take;
  logic        q_start;
  logic        q_page;
  logic        q_junk;
  logic [15:0] q_data;
  logic        q_user_line;
  logic        q_last;
  logic [11:0] f_x;
  logic [12:0] f_y;
  logic        f_full;
  logic        f_pad;
  logic        f_long;
  logic        line_beat;
  logic        real_emit;
  logic        emit;
  logic [11:0] emit_x;
  logic [12:0] emit_y;
  logic        emit_last;
  logic        emit_page_last;

  // BANDS
  logic [7:0]  band_line;
  logic        band_bank;
  logic        band_second;                   // band index at least 1
  logic        band_change;
  logic [7:0]  level;

  // FEATURE STAGE
  logic        a_valid;
  logic        a_pad;
  logic [11:0] a_x;
  logic [12:0] a_y;
  logic        a_first;
  logic        a_last;
  logic        a_page_last;
  logic [7:0]  a_early;
  logic [7:0]  a_late;
  logic [7:0]  prev_late;
  logic        prev_fg;
  logic [8:0]  dark_early;
  logic [8:0]  dark_late;
  logic [8:0]  step_early;
  logic [8:0]  step_late;
  logic [7:0]  size_early;
  logic [7:0]  size_late;
  logic        fg_early;
  logic        fg_late;
  logic        feat_page_last;

  // HISTOGRAM
  logic        search_busy;
  logic        mode_found;
  logic [7:0]  mode_level;
  logic        hist_clean;
  logic        hist_p0_enable;
  logic [8:0]  hist_p0_addr;
  logic [31:0] hist_p0_wdata;
  logic        hist_p1_enable;
  logic [8:0]  hist_p1_addr;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] hist_p1_rdata;
  // verilator lint_on UNUSEDSIGNAL

  // PAGE GEOMETRY AND THRESHOLDS
  // The registered copies are valid from the third cycle after a page's first beat is taken, and the
  // framer, the feature stage and cell forming need none of them earlier.
  always_comb begin
    half_width = cfg.width[12:1];
    if (half_width < 12'd8) begin
      line_beats = 12'd8;
    end else if (half_width > 12'd2560) begin
      line_beats = 12'd2560;
    end else begin
      line_beats = half_width;
    end

    if (cfg.height == 13'd0) begin
      page_height = 13'd1;
    end else if (cfg.height > 13'd6600) begin
      page_height = 13'd6600;
    end else begin
      page_height = cfg.height;
    end
  end

  always_ff @(posedge clk) begin
    last_x <= line_beats - 1'b1;
    last_y <= page_height - 1'b1;
    band_last <= (cfg.band_lines == 8'd0) ? 8'd0 : cfg.band_lines - 1'b1;
    fg_threshold <= cfg.fg_threshold;
    edge_threshold <= cfg.edge_threshold;
  end

  assign page_last_x = last_x;
  assign page_last_y = last_y;

  // PORT STAGE
  // tready is a flop, so a line's last beat must clear it in the cycle it is taken. A page start
  // inside a page that arrives while tready is high is taken and held here until the page it
  // cuts has ended.
  assign take = s_pix_tvalid & tready_q;
  assign line_opens = take & ~line_open & (in_page | s_pix_tuser[0]);
  assign page_opens = take & ~line_open & ~in_page & s_pix_tuser[0];
  assign cut_take = take & ~line_open & in_page & s_pix_tuser[0];
  assign junk_take = take & ~line_open & ~in_page & ~s_pix_tuser[0];
  assign line_busy = line_open | line_opens;
  assign line_closes = take & s_pix_tlast & line_busy;
  assign hold_next = cut_take | (hold & ~releasing);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
      line_open <= 1'b0;
      in_page <= 1'b0;
      hold <= 1'b0;
      cfg_apply <= 1'b0;
    end else begin
      line_open <= line_busy & ~line_closes;
      hold <= hold_next;
      cfg_apply <= page_opens | release_hold;

      if (hold_next) begin
        tready_q <= 1'b0;
      end else if (line_busy) begin
        tready_q <= ~line_closes;
      end else begin
        tready_q <= start_ok;
      end

      if (page_opens) begin
        in_page <= 1'b1;
      end else if (page_close | look_cut) begin
        in_page <= 1'b0;
      end
    end
  end

  assign s_pix_tready = tready_q;
  assign start_held = hold;

  // The held beat stays in this stage until the release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_tvalid <= 1'b0;
      p_ready <= 1'b0;
      p_start <= 1'b0;
      p_page <= 1'b0;
      p_cut <= 1'b0;
      p_junk <= 1'b0;
      p_user <= 2'd0;
      p_last <= 1'b0;
    end else if (!hold | releasing) begin
      p_tvalid <= s_pix_tvalid;
      p_ready <= tready_q;
      p_start <= line_opens;
      p_page <= page_opens;
      p_cut <= cut_take;
      p_junk <= junk_take;
      p_user <= s_pix_tuser;
      p_last <= s_pix_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold | releasing) begin
      p_data <= s_pix_tdata;
    end
  end

  assign p_take = p_tvalid & p_ready;
  assign waiting = p_tvalid & ~p_ready;

  // LINE CONTROL
  // The downstream flags are registered, so a line starts only after four cycles without a feature beat
  // or page end. Each flag then covers every beat issued three cycles before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      downstream_ok <= 1'b0;
      since_output <= 3'd4;
    end else begin
      downstream_ok <= cfg_ready & tables_ready & cells_line_ok & tagger_line_ok;
      if (feat_valid | page_end) begin
        since_output <= 3'd1;
      end else if (since_output != 3'd4) begin
        since_output <= since_output + 1'b1;
      end
    end
  end

  assign pipe_empty = ~(p_take & ~p_junk & ~hold) & ~releasing & ~(q_take & ~q_junk) & ~f_pad & ~a_valid
                      & ~feat_page_last;
  assign quiet = pipe_empty & ~feat_valid & ~page_end & (since_output == 3'd4);

  assign band_change_next = (band_line == band_last) & band_second;
  assign hist_ok = ~(band_change_next & search_busy);

  always_comb begin
    if (in_page) begin
      start_ok = quiet & downstream_ok & hist_ok & ~(waiting & p_user[0]);
    end else begin
      start_ok = quiet & downstream_ok & hist_clean;
    end
  end

  // A page start seen waiting ends the page before it is taken; one already taken ends it while held.
  assign look_cut = in_page & ~line_open & ~hold & ~tready_q & quiet & waiting & p_user[0];
  assign hold_cut = hold & ~cut_done & quiet;
  assign cut = look_cut | hold_cut;
  assign release_hold = hold & cut_done & ~releasing & quiet & downstream_ok & hist_clean;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_done <= 1'b0;
      releasing <= 1'b0;
    end else begin
      releasing <= release_hold;
      if (hold_cut) begin
        cut_done <= 1'b1;
      end else if (releasing) begin
        cut_done <= 1'b0;
      end
    end
  end

  // FRAMER
  // One stage after the port, so the applied configuration is in place for a page's first beat.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_take <= 1'b0;
      q_start <= 1'b0;
      q_page <= 1'b0;
      q_junk <= 1'b0;
      q_user_line <= 1'b0;
      q_last <= 1'b0;
    end else begin
      q_take <= p_take & (~hold | releasing);
      q_start <= p_start;
      q_page <= p_page | p_cut;
      q_junk <= p_junk;
      q_user_line <= p_user[1];
      q_last <= p_last;
    end
  end

  always_ff @(posedge clk) begin
    q_data <= p_data;
  end

  assign line_beat = q_take & ~q_start & ~q_junk;
  assign real_emit = (q_take & q_start) | (line_beat & ~f_full);
  assign emit = real_emit | f_pad;
  assign emit_x = (q_take & q_start) ? 12'd0 : f_x;
  assign emit_last = (emit_x == last_x);
  assign emit_page_last = emit_last & (f_y == last_y);
  assign page_close = emit & emit_page_last;

  always_comb begin
    if (q_take & q_page) begin
      emit_y = 13'd0;
    end else if (q_take & q_start) begin
      emit_y = f_y + 1'b1;
    end else begin
      emit_y = f_y;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_x <= 12'd0;
      f_y <= 13'd0;
      f_full <= 1'b0;
      f_pad <= 1'b0;
      f_long <= 1'b0;
    end else begin
      if (emit) begin
        f_x <= emit_x + 1'b1;
        f_y <= emit_y;
      end

      if (q_take & q_start) begin
        f_full <= 1'b0;
        f_long <= 1'b0;
      end else if (emit & emit_last) begin
        f_full <= 1'b1;
      end

      if (real_emit & q_last & ~emit_last) begin
        f_pad <= 1'b1;
      end else if (f_pad & emit_last) begin
        f_pad <= 1'b0;
      end

      if (line_beat & f_full) begin
        f_long <= 1'b1;
      end
    end
  end

  // BANDS
  assign band_change = q_take & q_start & ~q_page & (band_line == band_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_line <= 8'd0;
      band_bank <= 1'b0;
      band_second <= 1'b0;
      level <= CONFIG_RESET.background_init;
    end else if (q_take & q_page) begin
      band_line <= 8'd0;
      band_bank <= 1'b0;
      band_second <= 1'b0;
      level <= cfg.background_init;
    end else if (band_change) begin
      band_line <= 8'd0;
      band_bank <= ~band_bank;
      band_second <= 1'b1;
      if (band_second & mode_found) begin
        level <= mode_level;
      end
    end else if (q_take & q_start) begin
      band_line <= band_line + 1'b1;
    end
  end

  assign background = level;

  // FEATURE STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_pad <= 1'b0;
      a_first <= 1'b0;
      a_last <= 1'b0;
      a_page_last <= 1'b0;
    end else begin
      a_valid <= emit;
      a_pad <= f_pad;
      a_first <= q_take & q_start;
      a_last <= emit_last;
      a_page_last <= emit_page_last;
    end
  end

  always_ff @(posedge clk) begin
    a_x <= emit_x;
    a_y <= emit_y;
    a_early <= q_data[7:0];
    a_late <= q_data[15:8];
  end

  // foreground: background minus pixel above the threshold
  assign dark_early = {1'b0, level} - {1'b0, a_early};
  assign dark_late = {1'b0, level} - {1'b0, a_late};
  assign fg_early = ~a_pad & ~dark_early[8] & (dark_early[7:0] > fg_threshold);
  assign fg_late = ~a_pad & ~dark_late[8] & (dark_late[7:0] > fg_threshold);

  // edge: step to the left neighbour above the threshold
  assign step_early = {1'b0, a_early} - {1'b0, prev_late};
  assign step_late = {1'b0, a_late} - {1'b0, a_early};
  assign size_early = step_early[8] ? (~step_early[7:0] + 1'b1) : step_early[7:0];
  assign size_late = step_late[8] ? (~step_late[7:0] + 1'b1) : step_late[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feat_valid <= 1'b0;
      feat_page_last <= 1'b0;
      feat_first <= 1'b0;
      feat_last <= 1'b0;
      feat_fg <= 2'd0;
      feat_edge <= 2'd0;
      feat_trans <= 2'd0;
      feat_x <= 12'd0;
      feat_y <= 13'd0;
    end else begin
      feat_valid <= a_valid;
      feat_page_last <= a_valid & a_page_last;
      if (a_valid) begin
        feat_first <= a_first;
        feat_last <= a_last;
        feat_x <= a_x;
        feat_y <= a_y;
        feat_fg <= {fg_late, fg_early};
        feat_edge[0] <= ~a_pad & ~a_first & (size_early > edge_threshold);
        feat_edge[1] <= ~a_pad & (size_late > edge_threshold);
        feat_trans[0] <= ~a_pad & ~a_first & (fg_early ^ prev_fg);
        feat_trans[1] <= ~a_pad & (fg_late ^ fg_early);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid & ~a_pad) begin
      prev_late <= a_late;
      prev_fg <= fg_late;
    end
  end

  // PAGE END AND EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_end <= 1'b0;
      page_done_pulse <= 1'b0;
      page_lines <= 13'd0;
      error_pulse <= 5'd0;
    end else begin
      page_end <= feat_page_last | cut;
      page_done_pulse <= feat_page_last | cut;
      if (feat_page_last | cut) begin
        page_lines <= f_y + 1'b1;
      end
      error_pulse[ERR_SHORT_LINE] <= real_emit & q_last & ~emit_last;
      error_pulse[ERR_LONG_LINE] <= line_beat & f_full & ~f_long;
      error_pulse[ERR_LINE_START] <= q_take & q_start & ~q_page & ~q_user_line;
      error_pulse[ERR_PAGE_CUT] <= cut;
      error_pulse[ERR_OUTSIDE_PAGE] <= q_take & q_junk;
    end
  end

  assign busy = in_page;

  // HISTOGRAM
  seg_front_hist u_hist (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_valid   (a_valid & ~a_pad),
    .sample_bin     (a_early),
    .sample_bank    (band_bank),
    .search_start   (band_change),
    .search_bank    (band_bank),
    .clear_start    (page_close | cut),
    .page_start     (q_take & q_page),
    .search_busy    (search_busy),
    .mode_found     (mode_found),
    .mode_level     (mode_level),
    .clean          (hist_clean),
    .hist_p0_enable (hist_p0_enable),
    .hist_p0_addr   (hist_p0_addr),
    .hist_p0_wdata  (hist_p0_wdata),
    .hist_p1_enable (hist_p1_enable),
    .hist_p1_addr   (hist_p1_addr),
    .hist_p1_rdata  (hist_p1_rdata[19:0])
  );

  // Counts take 20 bits, so the upper read bits are not used.
  // verilator lint_off PINCONNECTEMPTY
  seg_sram_512x32 #(
    .P0_READ (1'b0)
  ) u_hist_ram (
    .clk       (clk),
    .rst_n     (rst_n),
    .p0_enable (hist_p0_enable),
    .p0_write  (1'b1),
    .p0_mask   (4'hF),
    .p0_addr   (hist_p0_addr),
    .p0_wdata  (hist_p0_wdata),
    .p0_rdata  (),
    .p1_enable (hist_p1_enable),
    .p1_addr   (hist_p1_addr),
    .p1_rdata  (hist_p1_rdata)
  );
  // verilator lint_on PINCONNECTEMPTY

endmodule
