module g9_odd_pages_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import seg_bench_pkg::*;

  // CLOCKS
  real  pix_period_ns = 12.5;
  logic clk_pix = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", pix_period_ns));
    forever #(pix_period_ns / 2.0) clk_pix = ~clk_pix;
  end

  initial begin
    #3.7;
    forever #12.5 clk_reg = ~clk_reg;
  end

  seg_bench_harness u_env (
    .clk_pix (clk_pix),
    .clk_reg (clk_reg)
  );

  // LINE TIMING
  // Every line start is offered exactly one pitch after the previous one was taken. A line inside
  // a page must be taken in the cycle it is offered, while the first line of a page may wait for
  // the end of the page before it.
  // The plan bounds no page start's wait, so a limit is checked only when one is given.
  longint hold_limit = 0;

  task automatic check_lines(bench_case c, int unsigned pitch);
    int     lines;
    int     page;
    int     line_in_page;
    int     line_beats;
    longint hold;
    longint worst_hold;
    longint held_inside;
    lines = u_env.line_taken.size();
    line_beats = c.meta[9];
    page = -1;
    line_in_page = 0;
    worst_hold = 0;
    held_inside = 0;
    if (lines != c.lines()) begin
      u_env.fail($sformatf("%0d lines taken, the case sends %0d", lines, c.lines()));
    end
    for (int i = 0; i < lines; i++) begin
      hold = u_env.line_taken[i] - u_env.line_offered[i];
      if (u_env.line_page_start[i]) begin
        page++;
        line_in_page = 0;
      end else begin
        line_in_page++;
      end
      if (i > 0 && u_env.line_offered[i] != u_env.line_taken[i - 1] + pitch) begin
        u_env.fail($sformatf("line %0d of page %0d was offered %0d cycles after the line before, not %0d", line_in_page,
                             page, u_env.line_offered[i] - u_env.line_taken[i - 1], pitch));
      end
      if (u_env.line_page_start[i]) begin
        if (i > 0) begin
          $display("page %0d: first line taken %0d cycles after it was offered, %0d after the line before", page, hold,
                   u_env.line_taken[i] - u_env.line_taken[i - 1]);
          $display("FIGURE page_start_hold_cycles %0d", hold);
          if (hold > worst_hold) begin
            worst_hold = hold;
          end
          if (hold_limit > 0 && hold > hold_limit) begin
            u_env.fail($sformatf("page %0d: first line held %0d cycles, more than %0d", page, hold, hold_limit));
          end
        end
      end else if (hold != 0) begin
        held_inside += hold;
        u_env.fail($sformatf("line %0d of page %0d held %0d cycles, taken %0d cycles after the line before, not %0d",
                             line_in_page, page, hold, u_env.line_taken[i] - u_env.line_taken[i - 1], pitch));
      end
    end
    if (u_env.gated_cycles != 0) begin
      u_env.fail($sformatf("a page start waited %0d cycles for the bench's commit", u_env.gated_cycles));
    end
    $display("FIGURE lines %0d", lines);
    $display("FIGURE line_pitch_cycles %0d", pitch);
    $display("FIGURE idle_gap_cycles %0d", pitch - line_beats);
    $display("FIGURE page_start_hold_worst %0d", worst_hold);
    $display("FIGURE held_inside_pages %0d", held_inside);
    $display("FIGURE labeler_row_waits_worst %0d (cell row %0d)", worst_waits, worst_wait_row);
    $display("FIGURE resolver_pass_cycles_worst %0d (cell row %0d)", worst_pass, worst_pass_row);
    $display("page start holds %s the idle gap of %0d cycles", worst_hold > pitch - line_beats ? "exceed" : "stay within",
             pitch - line_beats);
  endtask

  // TABLE READS OF ONE CELL ROW
  // With +read_row=N and +read_limit=L, the labeler's table reads during cell row N (counted from 0
  // over the run) must not exceed L. The case derives L from the plan's rule that a search reads each
  // table word at most once.
  int     read_row = -1;
  longint read_limit = 0;
  int     row_index = -1;
  longint row_reads = 0;
  longint counted_reads = -1;

  // LABELER WAITS
  // Cycles of a cell row in which the labeler holds a cell and does not take it.
  longint row_waits = 0;
  longint worst_waits = 0;
  int     worst_wait_row = -1;

  always @(posedge u_env.dut.u_labeler.clk) begin
    if (u_env.dut.u_labeler.row_begin) begin
      if (row_index == read_row) begin
        counted_reads = row_reads;
      end
      row_index++;
      row_reads = 0;
      row_waits = 0;
    end
    if (u_env.dut.u_labeler.eq1_enable && u_env.dut.u_labeler.state == 2'd1) begin
      row_reads++;
    end
    if (u_env.dut.u_labeler.state == 2'd1 && u_env.dut.u_labeler.head_valid && !u_env.dut.u_labeler.take) begin
      row_waits++;
      if (row_waits > worst_waits) begin
        worst_waits = row_waits;
        worst_wait_row = row_index;
      end
    end
  end

  // ROW MARGIN
  // Cycles from the edge that takes a cell row's last cell to the edge that takes the next line start
  // inside the same page, whose first pair line may not overwrite an unread cell. A late start after
  // a long pass and the row's own waits both come off it. Rows followed by a page start are left out.
  longint row_end[$];
  int     row_end_row[$];

  always @(posedge u_env.dut.u_labeler.clk) begin
    if (u_env.dut.u_labeler.take && u_env.dut.u_labeler.head_last) begin
      row_end.push_back(u_env.pixel_cycle);
      row_end_row.push_back(row_index);
    end
  end

  task automatic report_margin();
    longint margin;
    longint worst_margin;
    int     worst_margin_row;
    int     line;
    worst_margin = -1;
    worst_margin_row = -1;
    line = 0;
    foreach (row_end[k]) begin
      while (line < u_env.line_taken.size() && u_env.line_taken[line] < row_end[k]) begin
        line++;
      end
      if (line < u_env.line_taken.size() && !u_env.line_page_start[line]) begin
        margin = u_env.line_taken[line] - row_end[k];
        if (worst_margin < 0 || margin < worst_margin) begin
          worst_margin = margin;
          worst_margin_row = row_end_row[k];
        end
      end
    end
    if (worst_margin < 0) begin
      $display("FIGURE labeler_row_margin_worst none (no cell row is followed by a line of its page)");
    end else begin
      $display("FIGURE labeler_row_margin_worst %0d (cell row %0d)", worst_margin, worst_margin_row);
    end
  endtask

  // RESOLVER PASSES
  // Clock cycles of a cell row's passes, from the clk_pix edge that samples the labeler's pass
  // request to the edge that samples the resolver's done, which returns the tables to the labeler.
  // The row is the one whose pass it is, counted as for the waits. Page-end passes are left out.
  longint pix_cycle = 0;
  longint pass_start = -1;
  int     pass_row = -1;
  longint worst_pass = 0;
  int     worst_pass_row = -1;

  always @(posedge u_env.dut.u_labeler.clk) begin
    pix_cycle++;
    if (u_env.dut.u_labeler.lr_pass_req && !u_env.dut.u_labeler.lr_pass_page_end) begin
      pass_start = pix_cycle;
      pass_row = row_index;
    end
    if (u_env.dut.u_resolver.rl_pass_done && pass_start >= 0) begin
      if (pix_cycle - pass_start > worst_pass) begin
        worst_pass = pix_cycle - pass_start;
        worst_pass_row = pass_row;
      end
      pass_start = -1;
    end
  end

  task automatic check_reads();
    if (read_row < 0) begin
      return;
    end
    if (counted_reads < 0) begin
      u_env.fail($sformatf("cell row %0d was not followed by another row, so its reads were not counted", read_row));
      return;
    end
    $display("FIGURE row_%0d_table_reads %0d", read_row, counted_reads);
    if (counted_reads > read_limit) begin
      u_env.fail($sformatf("cell row %0d read the table %0d times, more than %0d", read_row, counted_reads,
                           read_limit));
    end
  endtask

  initial begin
    string       root;
    string       name;
    int unsigned pitch;
    bench_case   c;
    root = "tests/cases";
    name = "odd_pages";
    void'($value$plusargs("cases=%s", root));
    void'($value$plusargs("case=%s", name));
    c = new(root, name);
    pitch = c.meta[7];
    void'($value$plusargs("pitch=%d", pitch));
    void'($value$plusargs("hold_limit=%d", hold_limit));
    void'($value$plusargs("read_row=%d", read_row));
    void'($value$plusargs("read_limit=%d", read_limit));
    $display("case %s: %0d lines of %0d beats at a pitch of %0d cycles, clk_pix %0.2f ns", name, c.lines(), c.meta[9],
             pitch, pix_period_ns);
    if (pitch <= c.meta[9]) begin
      u_env.fail($sformatf("a pitch of %0d cycles leaves no idle cycle after a line of %0d beats", pitch, c.meta[9]));
    end
    u_env.power_on();
    u_env.run_case(c, pitch);
    check_lines(c, pitch);
    report_margin();
    check_reads();
    u_env.finish("g9_odd_pages");
  end

  initial begin
    #20ms;
    $display("BENCH FAIL g9_odd_pages: watchdog at 20 ms");
    $finish;
  end

endmodule
