// Cell forming: line pairs into 2x2-pixel cells in the pair memory, and the cell stream to the labeler.
module seg_cells (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        feat_valid,
  input  logic [12:0] feat_y,
  input  logic        feat_first,
  input  logic        feat_last,
  input  logic [1:0]  feat_fg,
  input  logic [1:0]  feat_edge,
  input  logic [1:0]  feat_trans,
  input  logic        page_end,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [12:0] page_lines,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [11:0] page_last_x,
  input  logic [12:0] page_last_y,
  input  logic [2:0]  halftone_transitions,
  output logic        cells_line_ok,
  output logic        cell_valid,
  input  logic        cell_ready,
  output logic        cell_page_end,
  output logic [11:0] cell_x,
  output logic [11:0] cell_y,
  output logic        cell_fg,
  output logic [2:0]  cell_edges,
  output logic        cell_halftone,
  output logic        cell_row_last
);

  // WRITER
  logic [5:0]  beat_bits;
  logic        second_line;
  logic [2:0]  slot;
  logic [8:0]  word;
  logic [2:0]  slot_now;
  logic [8:0]  word_now;
  logic        word_end;
  logic [29:0] lower_word;                    // second line, or the first line being stored
  logic [29:0] upper_word;                    // first line read back
  logic        writer_read;
  logic        writer_read_d1;
  logic        writer_read_d2;
  logic        upper_ready;
  logic        lower_ready;
  logic [8:0]  form_word;
  logic        form_second;
  logic        form;
  logic [24:0] formed_cells;
  logic        write_pending;
  logic        write_second;
  logic [8:0]  write_addr;
  logic [29:0] write_data;
  logic        write_issue;

  // ROW
  logic [11:0] row_y;
  logic [11:0] row_last_x;
  logic [8:0]  row_last_word;
  logic        last_line;                     // first beat of an odd page's last line
  logic        odd_end;
  logic        row_pending;
  logic        end_pending;

  // READER
  logic [9:0]  avail;                         // words of the row ready for the labeler
  logic [9:0]  read_word;
  logic        single;                        // last row of an odd page, first line only
  logic        reader_read;
  logic        reader_read_d1;
  logic        reader_read_d2;
  logic [1:0]  queued;
  logic [1:0]  committed;
  logic [24:0] single_cells;
  logic [24:0] fetched;
  logic [24:0] head;
  logic [24:0] next;
  logic        push;
  logic        pop;
  logic [2:0]  unpack_slot;
  logic [11:0] unpack_x;
  logic        unpack_last;
  logic [4:0]  head_cell;
  logic        out_free;
  logic        emit_cell;
  logic        emit_marker;

  // PAIR RAM
  logic        pair_enable;
  logic [8:0]  pair_addr;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] pair_rdata;
  // verilator lint_on UNUSEDSIGNAL

  // WRITER
  // The first line of a pair is packed six bits a beat, five beats a word. On the second line the
  // word is read back at its first beat, and its five cells are written in place.
  assign beat_bits = {feat_trans, feat_edge, feat_fg};
  assign second_line = feat_y[0];
  assign slot_now = feat_first ? 3'd0 : slot;
  assign word_now = feat_first ? 9'd0 : word;
  assign word_end = feat_valid & ((slot_now == 3'd4) | feat_last);
  assign writer_read = feat_valid & second_line & (slot_now == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 3'd0;
      word <= 9'd0;
    end else if (feat_valid) begin
      if (word_end) begin
        slot <= 3'd0;
        word <= word_now + 1'b1;
      end else begin
        slot <= slot_now + 1'b1;
        word <= word_now;
      end
    end
  end

  // Slots past a short last word keep older bits, and no cell is read from them.
  always_ff @(posedge clk) begin
    if (feat_valid) begin
      case (slot_now)
        3'd0: lower_word[5:0] <= beat_bits;
        3'd1: lower_word[11:6] <= beat_bits;
        3'd2: lower_word[17:12] <= beat_bits;
        3'd3: lower_word[23:18] <= beat_bits;
        default: lower_word[29:24] <= beat_bits;
      endcase
    end
    if (word_end) begin
      form_word <= word_now;
      form_second <= second_line;
    end
    if (writer_read_d2) begin
      upper_word <= pair_rdata[29:0];
    end
  end

  // A word is formed in the cycle after its last beat, once its first line is back.
  assign form = lower_ready & (~form_second | upper_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_read_d1 <= 1'b0;
      writer_read_d2 <= 1'b0;
      upper_ready <= 1'b0;
      lower_ready <= 1'b0;
    end else begin
      writer_read_d1 <= writer_read;
      writer_read_d2 <= writer_read_d1;
      lower_ready <= word_end | (lower_ready & ~form);
      upper_ready <= writer_read_d2 | (upper_ready & ~(form & form_second));
    end
  end

  seg_cells_form u_form0 (
    .upper                (upper_word[5:0]),
    .lower                (lower_word[5:0]),
    .halftone_transitions (halftone_transitions),
    .cell_bits            (formed_cells[4:0])
  );

  seg_cells_form u_form1 (
    .upper                (upper_word[11:6]),
    .lower                (lower_word[11:6]),
    .halftone_transitions (halftone_transitions),
    .cell_bits            (formed_cells[9:5])
  );

  seg_cells_form u_form2 (
    .upper                (upper_word[17:12]),
    .lower                (lower_word[17:12]),
    .halftone_transitions (halftone_transitions),
    .cell_bits            (formed_cells[14:10])
  );

  seg_cells_form u_form3 (
    .upper                (upper_word[23:18]),
    .lower                (lower_word[23:18]),
    .halftone_transitions (halftone_transitions),
    .cell_bits            (formed_cells[19:15])
  );

  seg_cells_form u_form4 (
    .upper                (upper_word[29:24]),
    .lower                (lower_word[29:24]),
    .halftone_transitions (halftone_transitions),
    .cell_bits            (formed_cells[24:20])
  );

  // The writer's reads keep their fixed timing, so a write that meets one waits a cycle.
  assign write_issue = write_pending & ~writer_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= form | (write_pending & ~write_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (form) begin
      write_addr <= form_word;
      write_second <= form_second;
      write_data <= form_second ? {5'd0, formed_cells} : lower_word;
    end
  end

  // ROW
  // A row is pending from its second line until the labeler has taken its last cell. The last
  // row of an odd page is pending from its own first line, and its cells go out as each word is
  // written. Only a page cut after an odd number of lines leaves a row to start at the page end.
  // The streamed row's last word is written after the page end, so single still marks it there.
  assign last_line = feat_valid & ~second_line & feat_first & (feat_y == page_last_y);
  assign odd_end = page_end & page_lines[0] & ~single;

  always_ff @(posedge clk) begin
    if (feat_valid & ~second_line & feat_first) begin
      row_y <= feat_y[12:1];
      row_last_x <= page_last_x;
    end
    if (feat_valid & ~second_line & feat_last) begin
      row_last_word <= word_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_pending <= 1'b0;
      end_pending <= 1'b0;
      cells_line_ok <= 1'b0;
    end else begin
      if ((feat_valid & second_line & feat_first) | last_line | odd_end) begin
        row_pending <= 1'b1;
      end else if (cell_valid & cell_ready & cell_row_last & ~cell_page_end) begin
        row_pending <= 1'b0;
      end

      if (page_end) begin
        end_pending <= 1'b1;
      end else if (emit_marker) begin
        end_pending <= 1'b0;
      end

      cells_line_ok <= ~row_pending & ~end_pending;
    end
  end

  // READER
  // Two words are queued or in flight at most, which covers a read every five cells with two
  // cycles of the port taken by the writer.
  assign committed = queued + {1'b0, reader_read_d1} + {1'b0, reader_read_d2};
  assign reader_read = (read_word != avail) & (committed < 2'd2) & ~writer_read & ~write_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_read_d1 <= 1'b0;
      reader_read_d2 <= 1'b0;
      avail <= 10'd0;
      read_word <= 10'd0;
      single <= 1'b0;
    end else begin
      reader_read_d1 <= reader_read;
      reader_read_d2 <= reader_read_d1;

      if (emit_cell & unpack_last) begin
        avail <= 10'd0;
        read_word <= 10'd0;
        single <= 1'b0;
      end else begin
        if (odd_end) begin
          avail <= {1'b0, row_last_word} + 1'b1;
        end else if (write_issue & (write_second | single)) begin
          avail <= avail + 1'b1;
        end
        if (last_line | odd_end) begin
          single <= 1'b1;
        end
        if (reader_read) begin
          read_word <= read_word + 1'b1;
        end
      end
    end
  end

  // The last row of an odd page is read in its first-line form and completed with pad pixels.
  seg_cells_form u_single0 (
    .upper                (pair_rdata[5:0]),
    .lower                (6'd0),
    .halftone_transitions (halftone_transitions),
    .cell_bits            (single_cells[4:0])
  );

  seg_cells_form u_single1 (
    .upper                (pair_rdata[11:6]),
    .lower                (6'd0),
    .halftone_transitions (halftone_transitions),
    .cell_bits            (single_cells[9:5])
  );

  seg_cells_form u_single2 (
    .upper                (pair_rdata[17:12]),
    .lower                (6'd0),
    .halftone_transitions (halftone_transitions),
    .cell_bits            (single_cells[14:10])
  );

  seg_cells_form u_single3 (
    .upper                (pair_rdata[23:18]),
    .lower                (6'd0),
    .halftone_transitions (halftone_transitions),
    .cell_bits            (single_cells[19:15])
  );

  seg_cells_form u_single4 (
    .upper                (pair_rdata[29:24]),
    .lower                (6'd0),
    .halftone_transitions (halftone_transitions),
    .cell_bits            (single_cells[24:20])
  );

  assign fetched = single ? single_cells : pair_rdata[24:0];
  assign push = reader_read_d2;

  // word queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= 2'd0;
    end else if (push & ~pop) begin
      queued <= queued + 1'b1;
    end else if (pop & ~push) begin
      queued <= queued - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head <= (push & (queued == 2'd1)) ? fetched : next;
    end else if (push & (queued == 2'd0)) begin
      head <= fetched;
    end
    if (push & ((queued == 2'd2) | (queued == 2'd1 & ~pop))) begin
      next <= fetched;
    end
  end

  // CELL OUTPUT
  always_comb begin
    case (unpack_slot)
      3'd0: head_cell = head[4:0];
      3'd1: head_cell = head[9:5];
      3'd2: head_cell = head[14:10];
      3'd3: head_cell = head[19:15];
      default: head_cell = head[24:20];
    endcase
  end

  assign out_free = ~cell_valid | cell_ready;
  assign emit_cell = out_free & (queued != 2'd0);
  assign emit_marker = out_free & ~emit_cell & end_pending & ~row_pending;
  assign pop = emit_cell & ((unpack_slot == 3'd4) | unpack_last);

  // The row's last cell is flagged a cycle ahead to keep the compare off the cell_ready path. A row
  // has at least eight cells, so the flag is never due at its first cell.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpack_slot <= 3'd0;
      unpack_x <= 12'd0;
      unpack_last <= 1'b0;
    end else if (emit_cell) begin
      unpack_slot <= pop ? 3'd0 : unpack_slot + 1'b1;
      unpack_x <= unpack_last ? 12'd0 : unpack_x + 1'b1;
      unpack_last <= ~unpack_last & (unpack_x + 1'b1 == row_last_x);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
      cell_page_end <= 1'b0;
      cell_x <= 12'd0;
      cell_y <= 12'd0;
      cell_fg <= 1'b0;
      cell_edges <= 3'd0;
      cell_halftone <= 1'b0;
      cell_row_last <= 1'b0;
    end else begin
      if (emit_cell | emit_marker) begin
        cell_valid <= 1'b1;
      end else if (cell_ready) begin
        cell_valid <= 1'b0;
      end

      if (emit_cell) begin
        cell_page_end <= 1'b0;
        cell_x <= unpack_x;
        cell_y <= row_y;
        cell_fg <= head_cell[0];
        cell_edges <= head_cell[3:1];
        cell_halftone <= head_cell[4];
        cell_row_last <= unpack_last;
      end else if (emit_marker) begin
        cell_page_end <= 1'b1;
        cell_x <= 12'd0;
        cell_fg <= 1'b0;
        cell_edges <= 3'd0;
        cell_halftone <= 1'b0;
        cell_row_last <= 1'b0;
      end
    end
  end

  // PAIR RAM
  // Port 0 goes to the writer's read first, then its write, then the labeler's reader.
  assign pair_enable = writer_read | write_pending | reader_read;

  always_comb begin
    if (writer_read) begin
      pair_addr = word_now;
    end else if (write_pending) begin
      pair_addr = write_addr;
    end else begin
      pair_addr = read_word[8:0];
    end
  end

  // verilator lint_off PINCONNECTEMPTY
  seg_sram_512x32 #(
    .P1_READ (1'b0)
  ) u_pair_ram (
    .clk       (clk),
    .rst_n     (rst_n),
    .p0_enable (pair_enable),
    .p0_write  (write_issue),
    .p0_mask   (4'hF),
    .p0_addr   (pair_addr),
    .p0_wdata  ({2'd0, write_data}),
    .p0_rdata  (pair_rdata),
    .p1_enable (1'b0),
    .p1_addr   (9'd0),
    .p1_rdata  ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // CHECKS
  // A first-line word overwrites the cells of the row before, so the labeler must have taken them all.
  // The last row of an odd page is pending while its own first line is still being written.
  first_line_after_row: assert property (@(posedge clk) disable iff (!rst_n)
    !(write_issue && !write_second && row_pending && !single));

  first_line_row_free: assert property (@(posedge clk) disable iff (!rst_n)
    !(feat_valid && feat_first && !second_line && row_pending));

endmodule
