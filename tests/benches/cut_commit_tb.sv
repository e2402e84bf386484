module cut_commit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import seg_pkg::*;
  import seg_bench_pkg::*;

  localparam int CUT_LINES = 5;              // lines of the page that the held page start cuts
  localparam int PAGE_IDLE = 4000;           // pixel cycles without an output beat that end a page's wait
  localparam int VARIANTS = 4;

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

  // HOLD
  // The cutting beat is the first beat after the cut page's lines. Its take starts the hold, and the
  // take of the beat after it ends it.
  int     cut_beats;
  bit     hold_watch = 1'b0;
  longint hold_start = -1;
  longint hold_end = -1;

  always @(negedge clk_pix) begin
    if (hold_watch) begin
      if (hold_start < 0 && u_env.source_index == cut_beats + 1) begin
        hold_start = u_env.pixel_cycle;
      end
      if (hold_end < 0 && u_env.source_index == cut_beats + 2) begin
        hold_end = u_env.pixel_cycle;
      end
    end
  end

  // Beats of the first lines of a case.
  function automatic int beats_of_lines(bench_case c, int lines);
    int seen;
    seen = 0;
    foreach (c.beats[i]) begin
      seen += c.beats[i][18];
      if (seen == lines) begin
        return i + 1;
      end
    end
    return c.beats.size();
  endfunction

  // Register writes that bring bundle first to bundle later.
  function automatic void bundle_change(bench_case first, bench_case later, ref logic [63:0] writes[$]);
    logic [31:0] old_value [1:6];
    writes = {};
    foreach (first.regs[i]) begin
      old_value[first.regs[i][39:32]] = first.regs[i][31:0];
    end
    foreach (later.regs[i]) begin
      if (old_value[later.regs[i][39:32]] !== later.regs[i][31:0]) begin
        writes.push_back(later.regs[i]);
      end
    end
  endfunction

  // Waits for both streams and PAGES, then reads the figures as the harness's own cases do.
  task automatic collect(bench_case c, int pages);
    int polls;
    u_env.wait_outputs(c.rec.size(), c.tag.size(), PAGE_IDLE);
    polls = 0;
    do begin
      u_env.reg_read1(ADDR_PAGES, u_env.got_pages);
      polls++;
    end while (u_env.got_pages - u_env.base_pages < pages && polls < 400);
    repeat (200) @(negedge clk_pix);
    u_env.got_in_page = u_env.frame_in_page;
    u_env.reg_read1(ADDR_PAGES, u_env.got_pages);
    u_env.reg_read1(ADDR_RECORDS, u_env.got_records);
    u_env.reg_read1(ADDR_OVERFLOW, u_env.got_overflow);
    u_env.reg_read1(ADDR_ERRORS, u_env.got_errors);
    u_env.reg_read1(ADDR_STATUS, u_env.got_status);
    u_env.reg_read1(ADDR_IRQ_STATUS, u_env.got_irq);
  endtask

  function automatic bit streams_equal(logic [32:0] got[$], int from, logic [32:0] expected[$], int expected_from,
                                       int count);
    if (from + count > got.size() || expected_from + count > expected.size()) begin
      return 1'b0;
    end
    for (int i = 0; i < count; i++) begin
      if (got[from + i] !== expected[expected_from + i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ONE VARIANT
  // Bundle A is committed and the cut page sent. The page start that cuts it is offered once
  // s_pix_tready is high, and right after its take bundle B is written and committed. The cut page
  // and the new page must run on A, and the page after them on B.
  string verdicts[$];
  int    commit_delay = 0;                   // clk_pix cycles from the take to the first write

  task automatic run_variant(bench_case cut_case, bench_case next_case);
    logic [63:0] writes[$];
    int          errors_before;
    int          cycles;
    bit          first_busy;
    bit          held_at_clear;
    longint      clear_cycle;
    int          cut_tags;
    int          tail;
    string       cut_page;
    string       new_page;

    errors_before = u_env.error_count();
    bundle_change(cut_case, next_case, writes);
    if (writes.size() == 0) begin
      u_env.fail($sformatf("case %s: bundle B equals bundle A", next_case.name));
    end
    u_env.configure(cut_case);

    // cut page, then the held page start and the commit
    cut_beats = beats_of_lines(cut_case, CUT_LINES);
    hold_start = -1;
    hold_end = -1;
    hold_watch = 1'b1;
    u_env.read_base();
    u_env.u_rec_sink.beats = {};
    u_env.u_tag_sink.beats = {};
    u_env.source_gate = 1'b1;
    u_env.source_start(cut_case.beats, 0);
    fork
      begin
        wait (u_env.source_index == cut_beats);
        do begin
          @(posedge clk_pix);
          #0.1;
        end while (!u_env.s_pix_tready);
        u_env.source_gate = 1'b0;
        wait (hold_start >= 0);
        @(posedge clk_pix);
        repeat (commit_delay) @(posedge clk_pix);
        foreach (writes[i]) begin
          u_env.reg_write1(writes[i][39:32], writes[i][31:0]);
        end
        u_env.commit(cycles, first_busy);
        u_env.note_commit(cycles, first_busy);
        clear_cycle = u_env.pixel_cycle;
        held_at_clear = hold_end < 0 && !u_env.s_pix_tready;
      end
      begin
        u_env.wait_input_sent(PAGE_IDLE);
      end
    join
    hold_watch = 1'b0;
    collect(cut_case, 2);
    void'(u_env.compare_case(cut_case, 1'b1));

    if (u_env.line_taken.size() > CUT_LINES && u_env.line_taken[CUT_LINES] != u_env.line_offered[CUT_LINES]) begin
      u_env.fail($sformatf("case %s: the cutting page start waited %0d cycles instead of being taken at once",
                           next_case.name, u_env.line_taken[CUT_LINES] - u_env.line_offered[CUT_LINES]));
    end
    $display("FIGURE %s_hold_cycles %0d", next_case.name, hold_end - hold_start);
    $display("FIGURE %s_commit_cycles %0d", next_case.name, cycles);
    $display("FIGURE %s_commit_clear_before_release %0d", next_case.name, hold_end - clear_cycle);
    if (!held_at_clear) begin
      u_env.fail($sformatf("case %s: commit busy read 0 after the hold had ended (hold %0d cycles), %s",
                           next_case.name, hold_end - hold_start, "so the commit did not meet the held page start"));
    end

    // Which bundle the pages ran on, for the reader. The cut page's tag rows come first, and when
    // the new page ran on B its records are the last of the stream.
    cut_tags = ((CUT_LINES + 15) / 16) * ((((2 * cut_case.meta[9]) + 15) / 16 + 15) / 16);
    tail = u_env.u_rec_sink.beats.size() - next_case.rec.size();
    cut_page = streams_equal(u_env.u_tag_sink.beats, 0, cut_case.tag, 0, cut_tags) ? "A" : "not A";
    if (u_env.u_tag_sink.beats.size() > cut_tags && cut_case.tag.size() > cut_tags) begin
      $display("%s: new page's first tag row %h, A gives %h, B gives %h", next_case.name,
               u_env.u_tag_sink.beats[cut_tags][31:0], cut_case.tag[cut_tags][31:0], next_case.tag[0][31:0]);
    end
    if (streams_equal(u_env.u_tag_sink.beats, cut_tags, cut_case.tag, cut_tags, cut_case.tag.size() - cut_tags)
        && u_env.u_tag_sink.beats.size() == cut_case.tag.size() && u_env.u_rec_sink.beats.size() == cut_case.rec.size()
        && streams_equal(u_env.u_rec_sink.beats, 0, cut_case.rec, 0, cut_case.rec.size())) begin
      new_page = "A";
    end else if (tail >= 0 && streams_equal(u_env.u_rec_sink.beats, tail, next_case.rec, 0, next_case.rec.size())
                 && u_env.u_tag_sink.beats.size() == cut_tags + next_case.tag.size()
                 && streams_equal(u_env.u_tag_sink.beats, cut_tags, next_case.tag, 0, next_case.tag.size())) begin
      new_page = "B";
    end else begin
      new_page = "neither A nor B";
    end
    if (new_page != "A") begin
      u_env.fail($sformatf("case %s: the page started during the hold ran on %s, not on A", next_case.name, new_page));
    end

    // the page after, on B without a further commit
    u_env.read_base();
    u_env.u_rec_sink.beats = {};
    u_env.u_tag_sink.beats = {};
    u_env.source_start(next_case.beats, 0);
    u_env.wait_input_sent(PAGE_IDLE);
    collect(next_case, 1);
    if (u_env.compare_case(next_case, 1'b1) != 0) begin
      u_env.fail($sformatf("case %s: the page after the new page did not run on B", next_case.name));
    end

    verdicts.push_back($sformatf("%s: cut page tags on %s, new page on %s, commit busy clear %0d clk_reg cycles %s, %s",
                                 next_case.name, cut_page, new_page, cycles,
                                 $sformatf("after the write and %0d clk_pix cycles before the release",
                                           hold_end - clear_cycle),
                                 u_env.error_count() == errors_before ? "pass" : "FAIL"));
  endtask

  initial begin
    string     root;
    bench_case cut_case;
    bench_case next_cases[VARIANTS];
    string     names[VARIANTS] = '{"cut_commit_tag", "cut_commit_share", "cut_commit_pixel", "cut_commit_height"};
    root = "tests/cases";
    void'($value$plusargs("cases=%s", root));
    void'($value$plusargs("commit_delay=%d", commit_delay));
    cut_case = new(root, "cut_commit");
    foreach (cut_case.problems[k]) begin
      u_env.fail($sformatf("case %s: %s", cut_case.name, cut_case.problems[k]));
    end
    foreach (names[i]) begin
      next_cases[i] = new(root, names[i]);
      foreach (next_cases[i].problems[k]) begin
        u_env.fail($sformatf("case %s: %s", names[i], next_cases[i].problems[k]));
      end
    end
    $display("cut page of %0d lines, clk_pix %0.2f ns, clk_reg 25 ns", CUT_LINES, pix_period_ns);
    u_env.power_on();
    foreach (next_cases[i]) begin
      run_variant(cut_case, next_cases[i]);
    end
    $display("FIGURE commit_cycles_worst %0d", u_env.commit_cycles_worst);
    foreach (verdicts[i]) begin
      $display("%s", verdicts[i]);
    end
    u_env.finish("cut_commit");
  end

  initial begin
    #20ms;
    $display("BENCH FAIL cut_commit: watchdog at 20 ms");
    $finish;
  end

endmodule
