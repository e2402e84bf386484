`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam time HALF = 25ns;

  logic clk_pix = 1'b0;
  logic clk_reg = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // DEVICE
  // Functional inputs sit at their idle values. Resets stay high, and with scan_mode high
  // they reach the flops straight from the ports.
  seg dut (
    .clk_pix(clk_pix),
    .rst_pix_n(1'b1),
    .clk_reg(clk_reg),
    .rst_reg_n(1'b1),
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

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest;
  int span;

  initial begin
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      string name;
      name = $sformatf("chain_length%0d=%%d", i);
      if (!$value$plusargs(name, length[i]) || length[i] < 1) begin
        $fatal(1, "SCAN SHIFT FAIL: no length for chain %0d", i);
      end
      if (length[i] > longest) longest = length[i];
    end
    span = longest + 4;
  end

  // PATTERN
  // Every phase is one span long, so the chains are full of known bits before each pulse.
  int walk_one;
  int walk_zero;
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

  // SHIFT AND COMPARE
  // scan_out is read just before each rising edge, so it shows the bit that scan_in held
  // exactly length[i] edges earlier.
  logic [CHAINS-1:0] history [];
  int errors [CHAINS];
  int compared [CHAINS];
  int one_delay [CHAINS];
  int zero_delay [CHAINS];
  int failed;

  initial begin
    #1ns;
    walk_one = span;
    walk_zero = 3 * span + 1;
    random_start = walk_zero + span;
    random_end = random_start + 2 * longest;
    total = random_end + span;
    history = new[total];
    for (int i = 0; i < CHAINS; i++) begin
      errors[i] = 0;
      compared[i] = 0;
      one_delay[i] = -1;
      zero_delay[i] = -1;
    end

    for (int cycle = 0; cycle < total; cycle++) begin
      #(HALF - 1ns);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i]) begin
          compared[i]++;
          if (scan_out[i] !== history[cycle - length[i]][i]) begin
            errors[i]++;
            if (errors[i] <= 4) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", i, cycle, scan_out[i],
                       history[cycle - length[i]][i]);
            end
          end
        end
        if (cycle > walk_one && cycle <= walk_one + span && one_delay[i] < 0 && scan_out[i] === 1'b1) begin
          one_delay[i] = cycle - walk_one;
        end
        if (cycle > walk_zero && cycle <= walk_zero + span && zero_delay[i] < 0 && scan_out[i] === 1'b0) begin
          zero_delay[i] = cycle - walk_zero;
        end
      end

      history[cycle] = pattern(cycle);
      scan_in = history[cycle];
      #1ns;
      clk_pix = 1'b1;
      clk_reg = 1'b1;
      #HALF;
      clk_pix = 1'b0;
      clk_reg = 1'b0;
    end

    // RESULTS
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      string verdict;
      verdict = (errors[i] != 0 || one_delay[i] != length[i] || zero_delay[i] != length[i]) ? "FAIL" : "ok";
      if (verdict == "FAIL") failed++;
      $display("chain %0d length %0d walking one %0d walking zero %0d compared %0d mismatches %0d %s", i, length[i],
               one_delay[i], zero_delay[i], compared[i], errors[i], verdict);
    end
    $display("shifted %0d cycles", total);
    if (failed != 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end
endmodule
