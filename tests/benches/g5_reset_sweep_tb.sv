module g5_reset_sweep_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import seg_pkg::*;
  import seg_bench_pkg::*;

  localparam int WINDOW_CYCLES = 20;         // clk_reg cycles after the COMMIT write that the sweep covers
  localparam int RESET_CYCLES = 4;           // clk_reg cycles that rst_reg_n stays low
  localparam int SETTLE_CYCLES = 40;         // clk_reg cycles after the release before the next access
  localparam int PAGE_IDLE = 1500;           // pixel cycles without an output beat that end a page's wait
  localparam int FRAME_LINES = 20;           // lines of the page that both configurations hold in a page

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

  realtime pix_rise_last = 0.0;

  always @(posedge clk_pix) begin
    pix_rise_last = $realtime;
  end

  // Whether a rising edge of clk_pix falls at this time, from the clock's own timing, since the
  // order of processes woken in one time step is not defined.
  function automatic bit pixel_edge_now();
    longint rises;
    real    residual;
    rises = longint'(($realtime - pix_period_ns / 2.0) / pix_period_ns);
    residual = $realtime - pix_period_ns / 2.0 - rises * pix_period_ns;
    return residual < 0.001 && residual > -0.001;
  endfunction

  // Index of the rising edge of clk_reg at this time, which is 0 at 16.2 ns.
  function automatic longint reg_edge_now();
    return longint'(($realtime - 16.2) / 25.0);
  endfunction

  seg_bench_harness u_env (
    .clk_pix (clk_pix),
    .clk_reg (clk_reg)
  );

  // ONE RESET
  // rst_reg_n falls 0.1 ns after edge `target` of either clock, counting the rising edge of clk_reg
  // at which the COMMIT write's ack rose as edge 0, and rises RESET_CYCLES later.
  realtime commit_edge;
  realtime commit_phase;                     // commit edge after the last clk_pix rising edge
  realtime reset_time;
  int      reset_pix_edges;                  // clk_pix rising edges from the commit edge to the reset
  string   reset_between;                    // the clock whose edge came last before the reset
  bit      reset_down;

  task automatic reset_at_edge(int target);
    int seen;
    @(u_env.commit_acked);
    commit_edge = $realtime;
    commit_phase = commit_edge - pix_rise_last;
    seen = 0;
    reset_pix_edges = 0;
    reset_between = "clk_reg";
    while (seen < target) begin
      @(posedge clk_pix or posedge clk_reg);
      seen++;
      reset_between = pixel_edge_now() ? "clk_pix" : "clk_reg";
      if (reset_between == "clk_pix") begin
        reset_pix_edges++;
      end
    end
    #0.1;
    reset_time = $realtime;
    reset_down = 1'b1;
    u_env.reg_reset_assert();
    repeat (RESET_CYCLES) @(negedge clk_reg);
    u_env.reg_reset_release();
  endtask

  // The host writes COMMIT and polls it as software would, until the reset comes. A poll that
  // read busy clear before the reset means the pixel side already held the new bundle.
  bit clear_seen;

  task automatic commit_and_poll();
    logic [31:0] value;
    bit          cut;
    u_env.reg_transfer(1'b1, ADDR_COMMIT, 32'h1, value, cut);
    while (!reset_down) begin
      u_env.reg_transfer(1'b0, ADDR_COMMIT, 32'h0, value, cut);
      if (!cut && !value[0] && u_env.ack_rose_at < (reset_down ? reset_time : $realtime + 1.0)) begin
        clear_seen = 1'b1;
      end
    end
  endtask

  // PAGES
  bench_case configs[2];
  int        current;                        // the configuration the pixel side holds

  // Sends the page and tells which configuration it ran on: 0 or 1, or -1 for neither.
  task automatic page_outcome(output int outcome);
    int differ[2];
    int longest_rec;
    int longest_tag;
    longest_rec = configs[0].rec.size() > configs[1].rec.size() ? configs[0].rec.size() : configs[1].rec.size();
    longest_tag = configs[0].tag.size() > configs[1].tag.size() ? configs[0].tag.size() : configs[1].tag.size();
    u_env.send_case(configs[0], 0, 1, longest_rec + 1, longest_tag + 1, PAGE_IDLE);
    for (int i = 0; i < 2; i++) begin
      differ[i] = u_env.compare_case(configs[i], 1'b0);
    end
    outcome = differ[0] == 0 ? 0 : (differ[1] == 0 ? 1 : -1);
    if (outcome < 0) begin
      $display("the page matches neither configuration; differences from each follow");
      void'(u_env.compare_case(configs[0], 1'b1));
      void'(u_env.compare_case(configs[1], 1'b1));
    end
  endtask

  // Commits a whole configuration and requires the next page to run on it.
  task automatic commit_and_check(int index);
    int outcome;
    u_env.configure(configs[index]);
    page_outcome(outcome);
    if (outcome != index) begin
      u_env.fail($sformatf("page after committing %s ran on %s", configs[index].name,
                           outcome < 0 ? "neither configuration" : configs[outcome].name));
    end
    current = index;
  endtask

  // SWEEP
  int steps = 0;
  int old_outcomes = 0;
  int new_outcomes = 0;
  realtime last_old = -1.0;                 // latest reset that left the old configuration, ns after the commit edge
  realtime first_new = -1.0;                // earliest reset that gave the new one
  bit window_done = 1'b0;

  task automatic sweep_step(int target, int phases, int phase, output realtime offset);
    int      old_index;
    int      new_index;
    int      outcome;
    string   verdict;
    old_index = current;
    new_index = 1 - current;
    u_env.write_config(configs[new_index].regs);

    // The COMMIT request goes up at the next falling edge, and its ack rises two rising edges on.
    do begin
      @(posedge clk_reg);
    end while ((reg_edge_now() + 2) % phases != phase);
    reset_down = 1'b0;
    clear_seen = 1'b0;
    fork
      reset_at_edge(target);
      commit_and_poll();
    join
    offset = reset_time - commit_edge;
    u_env.shadow_reset();
    repeat (SETTLE_CYCLES) @(negedge clk_reg);

    page_outcome(outcome);
    steps++;
    if (outcome == old_index) begin
      old_outcomes++;
      if (offset > last_old) begin
        last_old = offset;
      end
      verdict = "old";
    end else if (outcome == new_index) begin
      new_outcomes++;
      if (first_new < 0.0 || offset < first_new) begin
        first_new = offset;
      end
      verdict = "new";
    end else begin
      verdict = "MIXED";
      u_env.fail($sformatf("rst_reg_n %0.1f ns after the COMMIT write: the page ran on neither whole configuration",
                           offset));
    end
    if (clear_seen && outcome != new_index) begin
      u_env.fail($sformatf("rst_reg_n %0.1f ns after the COMMIT write: commit busy had read 0, but the page ran on %s",
                           offset, verdict));
    end
    $display("step %0d: commit edge %0.2f ns after clk_pix, reset %0.1f ns after it (%0d clk_pix edges, after a %s edge), busy clear seen %0d, page on %s configuration",
             target, commit_phase, offset, reset_pix_edges, reset_between, clear_seen, verdict);
    if (offset >= WINDOW_CYCLES * 25.0 && clear_seen) begin
      window_done = 1'b1;
    end

    // The block must take the next commit and run the page after it on that configuration.
    commit_and_check(outcome == new_index ? old_index : new_index);
  endtask

  initial begin
    string   root;
    int      phases;
    realtime offset;
    root = "tests/cases";
    phases = 1;
    void'($value$plusargs("cases=%s", root));
    void'($value$plusargs("phases=%d", phases));
    configs[0] = new(root, "reset_sweep_a");
    configs[1] = new(root, "reset_sweep_b");
    for (int i = 0; i < 2; i++) begin
      foreach (configs[i].problems[k]) begin
        u_env.fail($sformatf("case %s: %s", configs[i].name, configs[i].problems[k]));
      end
    end
    if (configs[0].beats != configs[1].beats) begin
      u_env.fail("the two configurations' cases hold different pages");
    end
    u_env.frame_height_limit = FRAME_LINES;
    u_env.power_on();

    // Each configuration's page as the model gives it, before any reset.
    commit_and_check(0);
    commit_and_check(1);

    for (int phase = 0; phase < phases; phase++) begin
      for (int target = 0; ; target++) begin
        sweep_step(target, phases, phase, offset);
        if (offset >= WINDOW_CYCLES * 25.0) begin
          break;
        end
      end
    end

    // The sweep must start before the handshake and end after it.
    if (old_outcomes == 0 || new_outcomes == 0) begin
      u_env.fail($sformatf("the sweep saw %0d old and %0d new outcomes, so it did not span the handshake", old_outcomes,
                           new_outcomes));
    end
    if (!window_done) begin
      u_env.fail("no step of the window's end saw commit busy read 0 before its reset");
    end
    $display("FIGURE steps %0d", steps);
    $display("FIGURE old_outcomes %0d", old_outcomes);
    $display("FIGURE new_outcomes %0d", new_outcomes);
    $display("FIGURE last_old_ns %0.1f", last_old);
    $display("FIGURE first_new_ns %0.1f", first_new);
    $display("FIGURE transfers_through_reset %0d", u_env.cut_transfers);
    $display("FIGURE commit_cycles_worst %0d", u_env.commit_cycles_worst);
    u_env.finish("g5_reset_sweep");
  end

  initial begin
    #60ms;
    $display("BENCH FAIL g5_reset_sweep: watchdog at 60 ms after %0d steps", steps);
    $finish;
  end

endmodule
