// Row resolution over the equivalence table: merges, holds, flattening, closes and freeing.
module seg_resolver #(
  parameter int LIVE_LABELS = 512
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        tables_ready,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [1:0]  cmd_op,
  output logic [8:0]  cmd_label,
  output logic [8:0]  cmd_child,
  output logic        cmd_incomplete,
  output logic        cmd_page_end,
  input  logic        lr_pass_req,
  input  logic        lr_pass_page_end,
  input  logic [8:0]  lr_free_top,
  input  logic [31:0] lr_eq_p0_rdata,
  input  logic [31:0] lr_eq_p1_rdata,
  output logic        rl_eq_p0_enable,
  output logic        rl_eq_p0_write,
  output logic [3:0]  rl_eq_p0_mask,
  output logic [7:0]  rl_eq_p0_addr,
  output logic [31:0] rl_eq_p0_wdata,
  output logic        rl_eq_p1_enable,
  output logic [7:0]  rl_eq_p1_addr,
  output logic        rl_pass_done,
  output logic [8:0]  rl_free_top,
  output logic        rl_merge_read,
  output logic [7:0]  rl_merge_word,
  input  logic [15:0] lr_merge_data
);

  localparam logic [8:0] LAST_LABEL = 9'(LIVE_LABELS - 1);
  localparam logic [7:0] LAST_WORD = LAST_LABEL[8:1];
  localparam logic [9:0] LABEL_LIMIT = 10'(LIVE_LABELS);

  // A read spends five cycles from request to use, so five words keep one a cycle flowing.
  localparam int WORDS = 5;

  // COMMANDS
  localparam logic [1:0] OP_CLEAR = 2'd0;
  localparam logic [1:0] OP_MERGE = 2'd1;
  localparam logic [1:0] OP_CLOSE = 2'd2;

  // EQUIVALENCE ENTRY
  localparam int E_LIVE = 9;
  localparam int E_LINKED = 10;
  localparam int E_HELD = 11;
  localparam int E_ACTIVE = 12;
  localparam int E_INCOMPLETE = 13;
  localparam int E_MERGE8 = 14;
  localparam int E_ANCHORED = 15;

  // MODES
  localparam logic [2:0] M_IDLE = 3'd0;
  localparam logic [2:0] M_INIT = 3'd1;
  localparam logic [2:0] M_DOWN = 3'd2;
  localparam logic [2:0] M_UP = 3'd3;
  localparam logic [2:0] M_PAGE = 3'd4;
  localparam logic [2:0] M_FINISH = 3'd5;

  // CLOCK GATE
  logic gclk;
  logic busy_q;

  seg_clock_gate u_gate (
    .clk         (clk),
    .enable      (lr_pass_req | busy_q),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  logic [2:0]  mode;
  logic [8:0]  top;
  logic        cmd_free;
  logic [7:0]  init_word;
  logic        init_words_done;
  logic [8:0]  init_label;
  logic        init_labels_done;

  // SCAN READS ON PORT 1
  // Words are read ahead into a three-word queue; a parent update patches queued copies.
  logic        scan_on;
  logic        scan_down;
  logic [7:0]  scan_word;
  logic [8:0]  scan_left;
  logic        scan_flight1;
  logic        scan_flight2;
  logic [7:0]  scan_flight1_word;
  logic [7:0]  scan_flight2_word;
  logic [47:0] word_data [WORDS];     // merge parent bytes above the table word
  logic [7:0]  word_index [WORDS];
  logic [2:0]  word_count;
  logic [2:0]  word_read;
  logic [2:0]  word_write;
  logic [31:0] head_data;
  logic [15:0] head_merge;
  logic [7:0]  head_index;
  logic        scan_request;
  logic        word_pop;
  logic        scan_hold;

  // PROCESSING
  logic        half;
  logic [8:0]  label;
  logic [15:0] entry;
  logic [15:0] other_entry;
  logic        in_range;
  logic        other_in_range;
  logic        live;
  logic        root;
  logic        held;
  logic        linked;
  logic [8:0]  parent;
  logic        step;
  logic        advance;
  logic        root_read;
  logic        scan_last;
  logic        skip_down;
  logic        skip_other_down;
  logic        skip_up;
  logic        skip_other_up;
  logic        last_half;
  logic [1:0]  rmw_state;
  logic [8:0]  rmw_label;
  logic [8:0]  rmw_owner;
  logic [2:0]  rmw_flags;
  logic [15:0] rmw_entry;
  logic [15:0] rmw_new;
  logic [8:0]  rmw_root;
  logic        proc_valid;

  // PORT 0 REQUEST
  logic        w_write;
  logic [8:0]  w_label;
  logic [15:0] w_entry;
  logic        w_full;
  logic [31:0] w_word;

  // COMMAND REQUEST
  logic        c_valid;
  logic [1:0]  c_op;
  logic [8:0]  c_label;
  logic [8:0]  c_child;
  logic        c_incomplete;
  logic        c_page_end;

  assign cmd_free = !cmd_valid || cmd_ready;

  // HEAD ENTRY
  assign proc_valid = word_count != 3'd0 && (mode == M_DOWN || mode == M_UP || mode == M_PAGE);
  always_comb begin
    head_data = '0;
    head_merge = '0;
    head_index = '0;
    for (int i = 0; i < WORDS; i++) begin
      if (word_read == 3'(i)) begin
        head_data = word_data[i][31:0];
        head_merge = word_data[i][47:32];
        head_index = word_index[i];
      end
    end
  end

  assign label = {head_index, half};
  assign entry = half ? head_data[31:16] : head_data[15:0];
  assign other_entry = half ? head_data[15:0] : head_data[31:16];
  assign in_range = label != 9'd0 && {1'b0, label} < LABEL_LIMIT;
  assign other_in_range = {head_index, !half} != 9'd0 && {1'b0, head_index, !half} < LABEL_LIMIT;
  assign live = in_range && entry[E_LIVE];
  // A label linked in the row keeps its merge parent beside the row store, since the labeler
  // points its parent field at the set's anchor. A root may hold its anchor there.
  assign linked = entry[E_LINKED];
  assign root = entry[8:0] == label || entry[E_ANCHORED];
  assign parent = linked ? {entry[E_MERGE8], half ? head_merge[15:8] : head_merge[7:0]} : entry[8:0];
  assign held = entry[E_ACTIVE] || entry[E_HELD];

  // Labels that the descending pass leaves as they are.
  assign skip_down = !live || root || !(held || linked);
  assign skip_other_down = !other_in_range
                        || !other_entry[E_LIVE]
                        || other_entry[8:0] == {head_index, !half}
                        || other_entry[E_ANCHORED]
                        || !(other_entry[E_ACTIVE] || other_entry[E_HELD] || other_entry[E_LINKED]);
  assign skip_up = !live;
  assign skip_other_up = !other_in_range || !other_entry[E_LIVE];
  assign last_half = scan_down ? !half : half;

  // STEP DECISION
  // One label a cycle; a label that needs a command waits for the command register.
  always_comb begin
    step = 1'b0;
    word_pop = 1'b0;
    w_full = 1'b0;
    w_write = 1'b0;
    w_label = label;
    w_entry = '0;
    c_valid = 1'b0;
    c_op = OP_CLEAR;
    c_label = label;
    c_child = '0;
    c_incomplete = 1'b0;
    c_page_end = 1'b0;
    if (proc_valid && rmw_state == 2'd3 && mode == M_UP) begin
      word_pop = last_half;
    end
    if (proc_valid && rmw_state == 2'd0) begin
      case (mode)
        M_DOWN: begin
          if (skip_down) begin
            step = 1'b1;
            word_pop = last_half || skip_other_down;
          end else if (!linked || cmd_free) begin
            step = 1'b1;
            word_pop = last_half;
            c_valid = linked;
            c_op = OP_MERGE;
            c_label = parent;
            c_child = label;
          end
        end
        M_UP: begin
          if (skip_up) begin
            step = 1'b1;
            word_pop = last_half || skip_other_up;
          end else if (root && held) begin
            step = 1'b1;
            word_pop = last_half;
            w_full = 1'b1;
            w_write = 1'b1;
            w_entry = {2'b00, entry[E_INCOMPLETE], 4'b0001, label};
          end else if (!root && held) begin
            step = 1'b1;
          end else if (!root || cmd_free) begin
            step = 1'b1;
            word_pop = last_half;
            w_full = 1'b1;
            w_write = 1'b1;
            w_entry = {7'd0, top};
            c_valid = root;
            c_op = OP_CLOSE;
            c_incomplete = entry[E_INCOMPLETE];
          end
        end
        default: begin
          if (!in_range) begin
            step = 1'b1;
            word_pop = last_half;
          end else if (cmd_free) begin
            step = 1'b1;
            word_pop = last_half;
            w_full = 1'b1;
            w_write = 1'b1;
            w_entry = (label == LAST_LABEL) ? 16'd0 : {7'd0, label + 9'd1};
            c_valid = 1'b1;
            c_op = (live && root) ? OP_CLOSE : OP_CLEAR;
            c_incomplete = live && root && entry[E_INCOMPLETE];
            c_page_end = live && root;
          end
        end
      endcase
    end
  end

  assign root_read = step && mode == M_UP && !skip_up && !root && held;
  assign advance = (step && !root_read) || (proc_valid && rmw_state == 2'd3 && mode == M_UP);
  assign scan_last = word_pop
                  && scan_left == 9'd0
                  && word_count == 3'd1
                  && !scan_flight1
                  && !scan_flight2
                  && !rl_eq_p1_enable;

  // PARENT READ-MODIFY-WRITE
  // Descending: the parent's held, active and incomplete flags take the child's.
  // Ascending: a held label that is not a root reads its parent to find the root.
  assign rmw_entry = rmw_label[0] ? lr_eq_p0_rdata[31:16] : lr_eq_p0_rdata[15:0];
  assign rmw_root = (rmw_entry[8:0] == rmw_label) ? rmw_label : rmw_entry[8:0];
  always_comb begin
    rmw_new = rmw_entry;
    rmw_new[E_HELD] = rmw_entry[E_HELD] | rmw_flags[0];
    rmw_new[E_ACTIVE] = rmw_entry[E_ACTIVE] | rmw_flags[1];
    rmw_new[E_INCOMPLETE] = rmw_entry[E_INCOMPLETE] | rmw_flags[2];
  end

  // SCAN REQUEST
  // Reads pause around a parent update so that no queued or arriving word is stale.
  assign scan_hold = rmw_state != 2'd0 || (step && mode == M_DOWN && !skip_down);
  assign scan_request = scan_on
                     && scan_left != 9'd0
                     && ({2'b00, rl_eq_p1_enable} + {2'b00, scan_flight1} + {2'b00, scan_flight2} + word_count) < 3'(WORDS)
                     && !scan_hold
                     && !(w_full && w_label[8:1] == scan_word);

  // MODE CONTROL
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= M_INIT;
      top <= '0;
      tables_ready <= 1'b0;
      rl_pass_done <= 1'b0;
      rl_free_top <= '0;
      init_word <= '0;
      init_words_done <= 1'b0;
      init_label <= 9'd1;
      init_labels_done <= 1'b0;
      scan_on <= 1'b0;
      scan_down <= 1'b0;
      scan_word <= '0;
      scan_left <= '0;
      busy_q <= 1'b1;
    end else begin
      rl_pass_done <= 1'b0;
      case (mode)
        M_IDLE: begin
          if (lr_pass_req) begin
            top <= lr_free_top;
            scan_on <= 1'b1;
            scan_left <= {1'b0, LAST_WORD} + 9'd1;
            if (lr_pass_page_end) begin
              mode <= M_PAGE;
              scan_down <= 1'b0;
              scan_word <= '0;
            end else begin
              mode <= M_DOWN;
              scan_down <= 1'b1;
              scan_word <= LAST_WORD;
            end
          end
        end
        M_INIT: begin
          if (!init_words_done) begin
            init_word <= init_word + 8'd1;
            if (init_word == 8'hff) begin
              init_words_done <= 1'b1;
            end
          end
          if (!init_labels_done && cmd_free) begin
            init_label <= init_label + 9'd1;
            if (init_label == LAST_LABEL) begin
              init_labels_done <= 1'b1;
            end
          end
          if (init_words_done && init_labels_done) begin
            top <= 9'd1;
            mode <= M_FINISH;
          end
        end
        M_DOWN: begin
          if (scan_last) begin
            mode <= M_UP;
            scan_down <= 1'b0;
            scan_word <= '0;
            scan_left <= {1'b0, LAST_WORD} + 9'd1;
          end
        end
        M_UP: begin
          if (step && !skip_up && !held) begin
            top <= label;
          end
          if (scan_last) begin
            mode <= M_FINISH;
            scan_on <= 1'b0;
          end
        end
        M_PAGE: begin
          if (scan_last) begin
            top <= 9'd1;
            mode <= M_FINISH;
            scan_on <= 1'b0;
          end
        end
        default: begin
          if (!cmd_valid && !rl_eq_p0_enable && rmw_state == 2'd0) begin
            rl_pass_done <= 1'b1;
            rl_free_top <= top;
            tables_ready <= 1'b1;
            mode <= M_IDLE;
          end
        end
      endcase
      if (scan_request) begin
        scan_word <= scan_down ? scan_word - 8'd1 : scan_word + 8'd1;
        scan_left <= scan_left - 9'd1;
      end
      busy_q <= mode != M_IDLE || lr_pass_req;
    end
  end

  // WORD QUEUE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      scan_flight1 <= 1'b0;
      scan_flight2 <= 1'b0;
      scan_flight1_word <= '0;
      scan_flight2_word <= '0;
      word_count <= '0;
      half <= 1'b0;
      rl_eq_p1_enable <= 1'b0;
      rl_eq_p1_addr <= '0;
    end else begin
      rl_eq_p1_enable <= scan_request;
      rl_eq_p1_addr <= scan_word;
      scan_flight1 <= rl_eq_p1_enable;
      scan_flight1_word <= rl_eq_p1_addr;
      scan_flight2 <= scan_flight1;
      scan_flight2_word <= scan_flight1_word;
      word_count <= word_count + {2'b00, scan_flight2} - {2'b00, word_pop};
      if (mode == M_IDLE && lr_pass_req) begin
        half <= !lr_pass_page_end;
      end else if (mode == M_DOWN && scan_last) begin
        half <= 1'b0;
      end else if (word_pop) begin
        half <= scan_down;
      end else if (advance) begin
        half <= !half;
      end
    end
  end

  assign rl_merge_read = rl_eq_p1_enable;
  assign rl_merge_word = rl_eq_p1_addr;

  // The queue is a ring, so a pop only moves the read pointer.
  function automatic logic [2:0] ring_next(input logic [2:0] p);
    return (p == 3'(WORDS - 1)) ? 3'd0 : p + 3'd1;
  endfunction

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      word_read <= '0;
      word_write <= '0;
    end else if (mode == M_IDLE || scan_last) begin
      word_read <= '0;
      word_write <= '0;
    end else begin
      if (word_pop) begin
        word_read <= ring_next(word_read);
      end
      if (scan_flight2) begin
        word_write <= ring_next(word_write);
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < WORDS; i++) begin
      if (scan_flight2 && word_write == 3'(i)) begin
        word_data[i] <= {lr_merge_data, lr_eq_p1_rdata};
        word_index[i] <= scan_flight2_word;
      end else if (rmw_state == 2'd3 && mode == M_DOWN && word_index[i] == rmw_label[8:1]) begin
        if (rmw_label[0]) begin
          word_data[i][31:16] <= rmw_new;
        end else begin
          word_data[i][15:0] <= rmw_new;
        end
      end
    end
  end

  // READ-MODIFY-WRITE SEQUENCE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_state <= '0;
      rmw_label <= '0;
      rmw_owner <= '0;
      rmw_flags <= '0;
    end else begin
      if (rmw_state != 2'd0) begin
        rmw_state <= rmw_state + 2'd1;
      end else if (step && mode == M_DOWN && !skip_down) begin
        rmw_state <= 2'd1;
        rmw_label <= parent;
        rmw_owner <= label;
        rmw_flags <= {linked && entry[E_INCOMPLETE], linked && entry[E_ACTIVE], held};
      end else if (root_read) begin
        rmw_state <= 2'd1;
        rmw_label <= parent;
        rmw_owner <= label;
        rmw_flags <= '0;
      end
    end
  end

  // PORT 0 REQUEST REGISTER
  // Initial free stack: each label links to the next, the last one to the bottom.
  function automatic logic [15:0] initial_link(input logic [8:0] l);
    logic [15:0] e;
    e = '0;
    if (l != 9'd0 && l < LAST_LABEL) begin
      e[8:0] = l + 9'd1;
    end
    return e;
  endfunction

  assign w_word = {initial_link({init_word, 1'b1}), initial_link({init_word, 1'b0})};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rl_eq_p0_enable <= 1'b0;
      rl_eq_p0_write <= 1'b0;
      rl_eq_p0_mask <= '0;
      rl_eq_p0_addr <= '0;
      rl_eq_p0_wdata <= '0;
    end else begin
      rl_eq_p0_enable <= 1'b0;
      rl_eq_p0_write <= 1'b0;
      if (mode == M_INIT && !init_words_done) begin
        rl_eq_p0_enable <= 1'b1;
        rl_eq_p0_write <= 1'b1;
        rl_eq_p0_mask <= 4'b1111;
        rl_eq_p0_addr <= init_word;
        rl_eq_p0_wdata <= w_word;
      end else if (step && mode == M_DOWN && !skip_down) begin
        rl_eq_p0_enable <= 1'b1;
        rl_eq_p0_addr <= parent[8:1];
      end else if (root_read) begin
        rl_eq_p0_enable <= 1'b1;
        rl_eq_p0_addr <= parent[8:1];
      end else if (rmw_state == 2'd3 && mode == M_DOWN) begin
        rl_eq_p0_enable <= 1'b1;
        rl_eq_p0_write <= 1'b1;
        rl_eq_p0_mask <= rmw_label[0] ? 4'b1100 : 4'b0011;
        rl_eq_p0_addr <= rmw_label[8:1];
        rl_eq_p0_wdata <= {rmw_new, rmw_new};
      end else if (rmw_state == 2'd3 && mode == M_UP) begin
        rl_eq_p0_enable <= 1'b1;
        rl_eq_p0_write <= 1'b1;
        rl_eq_p0_mask <= rmw_owner[0] ? 4'b1100 : 4'b0011;
        rl_eq_p0_addr <= rmw_owner[8:1];
        rl_eq_p0_wdata <= {2{6'd0, 1'b1, rmw_root}};
      end else if (w_full) begin
        rl_eq_p0_enable <= 1'b1;
        rl_eq_p0_write <= w_write;
        rl_eq_p0_mask <= w_label[0] ? 4'b1100 : 4'b0011;
        rl_eq_p0_addr <= w_label[8:1];
        rl_eq_p0_wdata <= {w_entry, w_entry};
      end
    end
  end

  // COMMAND REGISTER
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_op <= OP_CLEAR;
      cmd_label <= '0;
      cmd_child <= '0;
      cmd_incomplete <= 1'b0;
      cmd_page_end <= 1'b0;
    end else begin
      if (cmd_ready) begin
        cmd_valid <= 1'b0;
      end
      if (mode == M_INIT && !init_labels_done && cmd_free) begin
        cmd_valid <= 1'b1;
        cmd_op <= OP_CLEAR;
        cmd_label <= init_label;
        cmd_child <= '0;
        cmd_incomplete <= 1'b0;
        cmd_page_end <= 1'b0;
      end else if (step && c_valid) begin
        cmd_valid <= 1'b1;
        cmd_op <= c_op;
        cmd_label <= c_label;
        cmd_child <= c_child;
        cmd_incomplete <= c_incomplete;
        cmd_page_end <= c_page_end;
      end
    end
  end

endmodule
