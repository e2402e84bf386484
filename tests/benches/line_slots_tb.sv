module line_slots_tb;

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
  // Line k is offered from its slot, k pitches after the first line was taken. A line is due at the
  // later of its slot and the cycle that the line before allows, which is that line's first beat plus
  // its beats and the idle cycles the block keeps after every line. A line inside a page must be
  // taken when it is due, and the first line of a page within hold_limit cycles of it, or within
  // even_limit cycles when the page before has an even height. Only taken cycles enter the figures, so a
  // line offered late could only show as held, never hide a hold.
  longint hold_limit = 0;
  longint even_limit = 0;
  int     idle_cycles = 8;       // s_pix_tready low after a line's last beat

  function automatic longint later(longint a, longint b);
    return a > b ? a : b;
  endfunction

  task automatic check_lines(bench_case c, int unsigned pitch);
    int     beats_in_line[$];
    int     count;
    int     lines;
    int     page;
    int     line_in_page;
    longint limit;
    longint slot;
    longint due;
    longint hold;
    longint worst_start;
    longint worst_inside;
    longint held_inside;

    // beats of every line as sent
    count = 0;
    foreach (c.beats[i]) begin
      count++;
      if (c.beats[i][18]) begin
        beats_in_line.push_back(count);
        count = 0;
      end
    end
    lines = u_env.line_taken.size();
    if (lines != beats_in_line.size()) begin
      u_env.fail($sformatf("%0d lines taken, the case sends %0d", lines, beats_in_line.size()));
    end

    page = -1;
    line_in_page = 0;
    worst_start = 0;
    worst_inside = 0;
    held_inside = 0;
    for (int i = 0; i < lines && i < beats_in_line.size(); i++) begin
      if (u_env.line_page_start[i]) begin
        limit = (line_in_page % 2 == 1 && even_limit > 0) ? even_limit : hold_limit;
        page++;
        line_in_page = 0;
      end else begin
        line_in_page++;
      end
      if (i == 0) begin
        continue;
      end
      slot = u_env.line_taken[0] + longint'(i) * pitch;
      due = later(slot, u_env.line_taken[i - 1] + beats_in_line[i - 1] + idle_cycles);
      hold = later(u_env.line_taken[i] - due, 0);
      if (u_env.line_page_start[i]) begin
        $display("page %0d: first line taken %0d cycles after it was due, %0d after its slot", page, hold,
                 u_env.line_taken[i] - slot);
        $display("FIGURE page_start_hold_cycles %0d", hold);
        worst_start = later(worst_start, hold);
        if (hold > limit) begin
          u_env.fail($sformatf("page %0d: first line held %0d cycles, more than %0d", page, hold, limit));
        end
      end else if (hold != 0) begin
        held_inside += hold;
        worst_inside = later(worst_inside, hold);
        u_env.fail($sformatf("line %0d of page %0d held %0d cycles after it was due, %0d after its slot", line_in_page,
                             page, hold, u_env.line_taken[i] - slot));
      end
    end
    if (u_env.gated_cycles != 0) begin
      u_env.fail($sformatf("a page start waited %0d cycles for the bench's commit", u_env.gated_cycles));
    end
    $display("FIGURE lines %0d", lines);
    $display("FIGURE line_pitch_cycles %0d", pitch);
    $display("FIGURE page_start_hold_worst %0d", worst_start);
    $display("FIGURE held_inside_worst %0d", worst_inside);
    $display("FIGURE held_inside_pages %0d", held_inside);
  endtask

  initial begin
    string       root;
    string       name;
    int unsigned pitch;
    bench_case   c;
    root = "tests/cases";
    name = "odd_last_row";
    void'($value$plusargs("cases=%s", root));
    void'($value$plusargs("case=%s", name));
    c = new(root, name);
    pitch = c.meta[7];
    void'($value$plusargs("pitch=%d", pitch));
    void'($value$plusargs("hold_limit=%d", hold_limit));
    void'($value$plusargs("even_limit=%d", even_limit));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    if (hold_limit <= 0) begin
      u_env.fail("no page start limit given (+hold_limit)");
    end
    $display("case %s: %0d lines of %0d beats from slots %0d cycles apart, clk_pix %0.2f ns", name, c.lines(),
             c.meta[9], pitch, pix_period_ns);
    if (pitch <= c.meta[9]) begin
      u_env.fail($sformatf("a pitch of %0d cycles leaves no idle cycle after a line of %0d beats", pitch, c.meta[9]));
    end
    u_env.source_slots = 1'b1;
    u_env.power_on();
    u_env.run_case(c, pitch);
    check_lines(c, pitch);
    u_env.finish("line_slots");
  end

  initial begin
    #20ms;
    $display("BENCH FAIL line_slots: watchdog at 20 ms");
    $finish;
  end

endmodule
