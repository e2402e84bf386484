module idle_ports_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import seg_bench_pkg::*;

  // CLOCKS
  logic clk_pix = 1'b0;
  logic clk_reg = 1'b0;

  initial forever #6.25 clk_pix = ~clk_pix;

  initial begin
    #3.7;
    forever #12.5 clk_reg = ~clk_reg;
  end

  seg_bench_harness u_env (
    .clk_pix (clk_pix),
    .clk_reg (clk_reg)
  );

  // IDLE READ PORTS
  // After a reset and a page, each RAM that reads on port 0 only must hold its port-1 select high
  // in the macro's input register, and its clk1 must not have risen since the first edge after the
  // reset: the macro registers the select only on a rising edge of clk1.
  logic [3:0] select_q;
  logic [3:0] clock;
  string      names[4] = '{"u_cells.u_pair_ram", "u_labeler.u_row_ram0", "u_labeler.u_row_ram1",
                           "u_tagger.u_block_ram"};
  int         late_edges[4];
  bit         released = 1'b0;

  assign select_q = {u_env.dut.u_tagger.u_block_ram.u_macro.csb1_q, u_env.dut.u_labeler.u_row_ram1.u_macro.csb1_q,
                     u_env.dut.u_labeler.u_row_ram0.u_macro.csb1_q, u_env.dut.u_cells.u_pair_ram.u_macro.csb1_q};
  assign clock = {u_env.dut.u_tagger.u_block_ram.u_macro.clk1, u_env.dut.u_labeler.u_row_ram1.u_macro.clk1,
                  u_env.dut.u_labeler.u_row_ram0.u_macro.clk1, u_env.dut.u_cells.u_pair_ram.u_macro.clk1};

  for (genvar i = 0; i < 4; i++) begin : g_port
    logic seen = 1'b0;

    always @(posedge clock[i]) begin
      if (released) begin
        if (seen) late_edges[i]++;
        seen <= 1'b1;
      end
    end
  end

  initial begin
    bench_case c;
    string     root;
    root = "tests/cases";
    void'($value$plusargs("cases=%s", root));
    c = new(root, "pages_tiny");
    u_env.power_on();
    released = 1'b1;
    u_env.run_case(c, c.meta[7]);
    foreach (names[i]) begin
      $display("%s: port-1 select %b, clk1 edges after the first since the reset %0d", names[i], select_q[i],
               late_edges[i]);
      if (select_q[i] !== 1'b1) begin
        u_env.fail($sformatf("%s: port-1 select register %b, not deselected", names[i], select_q[i]));
      end
      if (late_edges[i] != 0) begin
        u_env.fail($sformatf("%s: clk1 rose %0d times after the first edge", names[i], late_edges[i]));
      end
    end
    u_env.finish("idle_ports");
  end

  initial begin
    #20ms;
    $display("BENCH FAIL idle_ports: watchdog at 20 ms");
    $finish;
  end

endmodule
