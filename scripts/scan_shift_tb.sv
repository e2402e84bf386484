`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam time HALF = 25ns;
  localparam time PERIOD = 2 * HALF;

  logic clk_pix = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_pix_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // DEVICE
  // Functional inputs sit at their idle values. scan_mode stays high, so the resets reach the
  // flops straight from the ports. scan_en is tied high as well: with it driven, the clock gates'
  // latches take part in this zero-delay simulation, and flops behind a gated clock then took the
  // new value of the flop before them (chains up to 11 flops short).
  seg dut (
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .s_pix_tvalid(1'b0),
    .s_pix_tready(),
    .s_pix_tdata(16'h0000),
    .s_pix_tuser(2'b00),
    .s_pix_tlast(1'b0),
    .m_rec_tvalid(),
    .m_rec_tready(1'b1),
    .m_rec_tdata(),
    .m_rec_tlast(),
    .m_tag_tvalid(),
    .m_tag_tready(1'b1),
    .m_tag_tdata(),
    .m_tag_tlast(),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(8'h00),
    .reg_wdata(32'h0000_0000),
    .reg_ack(),
    .reg_rdata(),
    .reg_irq(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CHAIN LENGTHS AND RESET FLOPS
  int length [CHAINS];
  int reset_flops [CHAINS];
  int longest;
  int span;
  string fault;

  initial begin
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", i), length[i]) || length[i] < 1) begin
        $fatal(1, "SCAN SHIFT FAIL: no length for chain %0d", i);
      end
      if (!$value$plusargs($sformatf("reset_flops%0d=%%d", i), reset_flops[i])) begin
        $fatal(1, "SCAN SHIFT FAIL: no reset flop count for chain %0d", i);
      end
      if (length[i] > longest) longest = length[i];
    end
    span = longest + 4;
    if (!$value$plusargs("fault=%s", fault)) fault = "";
  end

  // PROTOCOL
  // The resets change only with both clocks stopped, a period or more after the last edge and
  // before the next one, since no reset path is timed in scan mode.
  int  violations = 0;
  time last_edge = 0;
  time released = 0;

  function automatic void violation(string text);
    violations++;
    if (violations <= 4) $display("protocol at %0t: %s", $time, text);
  endfunction

  always @(rst_pix_n or rst_reg_n) begin
    if (last_edge != 0 && $time - last_edge < PERIOD) violation("reset changed within one period after a clock edge");
  end

  always @(posedge rst_pix_n or posedge rst_reg_n) released = $time;

  always @(posedge clk_pix or posedge clk_reg) begin
    last_edge = $time;
    if (!(rst_pix_n && rst_reg_n)) violation("clock edge while a reset is low");
    else if (released != 0 && $time - released < PERIOD) violation("clock edge within one period of a reset release");
  end

  // SHIFT AND COMPARE
  // scan_out is read just before each rising edge, so it shows the bit that scan_in held
  // exactly length[i] edges earlier. Bits loaded before the last reset show its effect instead
  // and are kept for the unload check.
  logic [CHAINS-1:0] history [$];
  int load_start = 0;
  int walk_one;
  int walk_zero;
  int one_delay [CHAINS];
  int zero_delay [CHAINS];
  int errors [CHAINS];
  int compared [CHAINS];
  logic unload [CHAINS][$];

  task automatic shift(input logic [CHAINS-1:0] bits);
    int cycle;
    cycle = history.size();
    #(HALF - 1ns);
    for (int i = 0; i < CHAINS; i++) begin
      if (cycle - length[i] >= load_start) begin
        compared[i]++;
        if (scan_out[i] !== history[cycle - length[i]][i]) begin
          errors[i]++;
          if (errors[i] <= 4) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", i, cycle, scan_out[i], history[cycle - length[i]][i]);
          end
        end
      end else if (cycle >= load_start && load_start > 0) begin
        unload[i].push_back(scan_out[i]);
      end
      if (cycle > walk_one && cycle <= walk_one + span && one_delay[i] < 0 && scan_out[i] === 1'b1) begin
        one_delay[i] = cycle - walk_one;
      end
      if (cycle > walk_zero && cycle <= walk_zero + span && zero_delay[i] < 0 && scan_out[i] === 1'b0) begin
        zero_delay[i] = cycle - walk_zero;
      end
    end
    history.push_back(bits);
    scan_in = bits;
    #1ns;
    clk_pix = 1'b1;
    clk_reg = 1'b1;
    #HALF;
    clk_pix = 1'b0;
    clk_reg = 1'b0;
  endtask

  // RESET BETWEEN LOADS
  // With the clocks stopped low after the last edge, both resets fall a period after it, rise a
  // period later, and the next load starts its first edge a period after that. The fault keeps
  // the resets low over the first two edges of the next load.
  task automatic reset_between_loads();
    #(PERIOD - HALF);
    rst_pix_n = 1'b0;
    rst_reg_n = 1'b0;
    if (fault == "reset_in_shift") begin
      load_start = history.size();
      shift('0);
      shift('0);
      rst_pix_n = 1'b1;
      rst_reg_n = 1'b1;
      return;
    end
    #PERIOD;
    rst_pix_n = 1'b1;
    rst_reg_n = 1'b1;
    #(PERIOD - HALF);
    load_start = history.size();
  endtask

  // PATTERN
  // Every phase is one span long, so the chains are full of known bits before each pulse.
  int random_start;
  int random_end;
  int total;

  function automatic logic [CHAINS-1:0] pattern(int cycle);
    if (cycle < span) return '0;
    if (cycle == walk_one) return '1;
    if (cycle < 2 * span + 1) return '0;
    if (cycle < walk_zero) return '1;
    if (cycle == walk_zero) return '0;
    if (cycle < walk_zero + span) return '1;
    if (cycle < random_end) return CHAINS'($urandom);
    return '0;
  endfunction

  logic after_zeros [CHAINS][$];
  int constant [CHAINS];
  int inverted [CHAINS];
  int failed;

  initial begin
    #1ns;
    walk_one = span;
    walk_zero = 3 * span + 1;
    random_start = walk_zero + span;
    random_end = random_start + 2 * longest;
    total = random_end + span;
    for (int i = 0; i < CHAINS; i++) begin
      errors[i] = 0;
      compared[i] = 0;
      one_delay[i] = -1;
      zero_delay[i] = -1;
    end

    // shift test, ending with zeros in every flop
    for (int cycle = 0; cycle < total; cycle++) begin
      shift(pattern(cycle));
    end

    // Each flop holds zeros, then ones, when the resets pulse. A flop with a reset or set shows
    // the same value after both, and any other flop shows what it held.
    reset_between_loads();
    repeat (span) shift('1);
    for (int i = 0; i < CHAINS; i++) begin
      after_zeros[i] = unload[i];
      unload[i] = {};
    end
    reset_between_loads();
    repeat (span) shift('0);

    // RESULTS
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      string verdict;
      constant[i] = 0;
      inverted[i] = 0;
      for (int p = 0; p < length[i] && p < after_zeros[i].size() && p < unload[i].size(); p++) begin
        if (after_zeros[i][p] === unload[i][p]) constant[i]++;
        else if (after_zeros[i][p] === 1'b1) inverted[i]++;
      end
      verdict = (errors[i] != 0 || one_delay[i] != length[i] || zero_delay[i] != length[i] || unload[i].size() != length[i]
                 || inverted[i] != 0 || constant[i] != reset_flops[i]) ? "FAIL" : "ok";
      if (verdict == "FAIL") failed++;
      $display("chain %0d length %0d walking one %0d walking zero %0d compared %0d mismatches %0d reset %0d of %0d %s", i,
               length[i], one_delay[i], zero_delay[i], compared[i], errors[i], constant[i], reset_flops[i], verdict);
      if (inverted[i] != 0) $display("chain %0d: %0d flops show the complement of what they held", i, inverted[i]);
    end
    $display("shifted %0d cycles, %0d protocol violations", history.size(), violations);
    if (failed != 0 || violations != 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains%s", failed, CHAINS, violations != 0 ? ", protocol broken" : "");
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end
endmodule
