module g6_clocks_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import seg_bench_pkg::*;

  localparam int PHASE_BINS = 50;            // bins of the clk_pix period for the phase of clk_reg's edges

  // CLOCKS
  // Half periods are rounded to the picosecond, so a drifting pair must differ by at least 2 ps.
  real  pix_period_ns = 12.5;
  real  reg_period_ns = 25.0;
  real  reg_phase_ns = 3.7;
  logic clk_pix = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    void'($value$plusargs("pix_ns=%f", pix_period_ns));
    void'($value$plusargs("reg_ns=%f", reg_period_ns));
    void'($value$plusargs("reg_phase_ns=%f", reg_phase_ns));
  end

  initial begin
    #0;
    forever #(pix_period_ns / 2.0) clk_pix = ~clk_pix;
  end

  initial begin
    #0;
    #(reg_phase_ns);
    forever #(reg_period_ns / 2.0) clk_reg = ~clk_reg;
  end

  // Phase of every rising edge of clk_reg after the last rising edge of clk_pix.
  realtime pix_rise_last = 0.0;
  int      phase_hits[PHASE_BINS];
  int      coincident = 0;

  always @(posedge clk_pix) begin
    pix_rise_last = $realtime;
  end

  always @(posedge clk_reg) begin
    real phase;
    #0.001;
    phase = ($realtime - 0.001 - pix_rise_last) / pix_period_ns;
    if (phase >= 1.0) begin
      phase -= 1.0;
    end
    if (phase < 0.00001) begin
      coincident++;
    end
    phase_hits[int'($floor(phase * PHASE_BINS)) % PHASE_BINS]++;
  end

  seg_bench_harness u_env (
    .clk_pix (clk_pix),
    .clk_reg (clk_reg)
  );

  initial begin
    string     root;
    string     names[$];
    bench_case c;
    bit        drift;
    int        bins_hit;
    root = "tests/cases";
    void'($value$plusargs("cases=%s", root));
    drift = $test$plusargs("drift");
    names = '{"commit", "pages_tiny", "framing", "pages"};
    #0;
    $display("clk_pix %0.4f ns, clk_reg %0.4f ns from %0.3f ns%s", pix_period_ns, reg_period_ns, reg_phase_ns,
             drift ? ", drifting" : "");

    // The commit figure of the interface is given at its own clocks, and a faster clk_reg counts
    // more of its cycles for the pixel side's part, so it is checked only at 25 ns or slower.
    u_env.check_commit_time = reg_period_ns >= 25.0 - 0.01;
    u_env.power_on();
    foreach (names[i]) begin
      c = new(root, names[i]);
      u_env.run_case(c, c.meta[7]);
    end

    bins_hit = 0;
    foreach (phase_hits[i]) begin
      bins_hit += phase_hits[i] > 0;
    end
    if (drift && bins_hit != PHASE_BINS) begin
      u_env.fail($sformatf("the clocks drifted over %0d of %0d phase bins only", bins_hit, PHASE_BINS));
    end
    $display("FIGURE phase_bins_hit %0d", bins_hit);
    $display("FIGURE coincident_edges %0d", coincident);
    $display("FIGURE commits %0d", u_env.case_commits);
    $display("FIGURE commit_cycles_worst %0d", u_env.commit_cycles_worst);
    u_env.finish("g6_clocks");
  end

  initial begin
    #40ms;
    $display("BENCH FAIL g6_clocks: watchdog at 40 ms");
    $finish;
  end

endmodule
