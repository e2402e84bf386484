`timescale 1ns/1ps

module xcheck_tb;
  localparam time PIX_HALF = 6.25ns;
  localparam time REG_HALF = 12.5ns;
  localparam int RESET_CYCLES = 8;      // clk_reg cycles with both resets low
  localparam int RUN_CYCLES = 1500;     // clk_pix cycles after the release

  // CLOCKS
  logic clk_pix = 1'b0;
  logic clk_reg = 1'b0;
  always #PIX_HALF clk_pix = ~clk_pix;
  always #REG_HALF clk_reg = ~clk_reg;

  // DEVICE
  logic        rst_pix_n;
  logic        rst_reg_n;
  logic        s_pix_tvalid;
  logic [15:0] s_pix_tdata;
  logic [1:0]  s_pix_tuser;
  logic        s_pix_tlast;
  logic        m_rec_tready;
  logic        m_tag_tready;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;

  wire        s_pix_tready;
  wire        m_rec_tvalid;
  wire [31:0] m_rec_tdata;
  wire        m_rec_tlast;
  wire        m_tag_tvalid;
  wire [31:0] m_tag_tdata;
  wire        m_tag_tlast;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire        reg_irq;
  wire [7:0]  scan_out;

  seg dut (.*);

  // CONTROL OUTPUTS
  // Entries 0 to 4 run on clk_pix, 5 and 6 on clk_reg.
  localparam int OUTPUTS = 7;
  localparam int PIX_OUTPUTS = 5;
  wire [OUTPUTS-1:0] control = {reg_irq, reg_ack, m_tag_tlast, m_tag_tvalid, m_rec_tlast, m_rec_tvalid, s_pix_tready};
  string name [OUTPUTS] = '{"s_pix_tready", "m_rec_tvalid", "m_rec_tlast", "m_tag_tvalid", "m_tag_tlast",
                            "reg_ack", "reg_irq"};

  // IDLE INPUTS AND RESET
  // Nothing is driven in the first nanosecond, and every control output must still be
  // unknown then, which shows that the run starts from X.
  logic released = 1'b0;
  time release_time = 0;
  int start_known = 0;

  initial begin
    #1ns;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (!$isunknown(control[i])) start_known++;
    end

    rst_pix_n = 1'b0;
    rst_reg_n = 1'b0;
    s_pix_tvalid = 1'b0;
    s_pix_tdata = '0;
    s_pix_tuser = '0;
    s_pix_tlast = 1'b0;
    m_rec_tready = 1'b1;
    m_tag_tready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    repeat (RESET_CYCLES) @(negedge clk_reg);
    rst_pix_n = 1'b1;
    rst_reg_n = 1'b1;
    released = 1'b1;
    release_time = $time;
  end

  // CHECKS
  // In reset the outputs that the interface sends low at once must read 0 from the second
  // falling edge on. After the release every control output must be known at each falling
  // edge of its clock, and the data outputs wherever their valid or acknowledge is high.
  int unknown [OUTPUTS];
  int samples [OUTPUTS];
  int reset_faults = 0;
  int data_faults = 0;
  int rec_beats = 0;
  int tag_beats = 0;
  int acks = 0;
  int pix_edges = 0;
  int reg_edges = 0;
  time ready_rise = 0;

  function automatic void sample(int first, int last);
    for (int i = first; i <= last; i++) begin
      samples[i]++;
      if ($isunknown(control[i])) begin
        unknown[i]++;
        if (unknown[i] == 1) $display("%t: %s is %b after reset", $time, name[i], control[i]);
      end
    end
  endfunction

  always @(negedge clk_pix) begin
    pix_edges++;
    if (rst_pix_n === 1'b0 && pix_edges > 1 && {s_pix_tready, m_rec_tvalid, m_tag_tvalid} !== 3'b000) begin
      reset_faults++;
      $display("%t: in reset s_pix_tready %b m_rec_tvalid %b m_tag_tvalid %b", $time, s_pix_tready, m_rec_tvalid,
               m_tag_tvalid);
    end
    if (released) begin
      sample(0, PIX_OUTPUTS - 1);
      if (m_rec_tvalid === 1'b1) begin
        rec_beats++;
        if ($isunknown(m_rec_tdata)) data_faults++;
      end
      if (m_tag_tvalid === 1'b1) begin
        tag_beats++;
        if ($isunknown(m_tag_tdata)) data_faults++;
      end
      if (s_pix_tready === 1'b1 && ready_rise == 0) ready_rise = $time;
    end
  end

  always @(negedge clk_reg) begin
    reg_edges++;
    if (rst_reg_n === 1'b0 && reg_edges > 1 && {reg_ack, reg_irq} !== 2'b00) begin
      reset_faults++;
      $display("%t: in reset reg_ack %b reg_irq %b", $time, reg_ack, reg_irq);
    end
    if (released) begin
      sample(PIX_OUTPUTS, OUTPUTS - 1);
      if (reg_ack === 1'b1) begin
        acks++;
        if ($isunknown(reg_rdata)) data_faults++;
      end
    end
  end

  // RESULT
  initial begin
    int failed;
    wait (released);
    repeat (RUN_CYCLES) @(posedge clk_pix);

    failed = start_known + reset_faults + data_faults;
    $display("control outputs known before reset %0d", start_known);
    $display("faults in reset %0d", reset_faults);
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("%s samples %0d unknown %0d", name[i], samples[i], unknown[i]);
      failed += unknown[i];
    end
    $display("record beats %0d, tag beats %0d, acknowledges %0d, data unknown in %0d", rec_beats, tag_beats, acks,
             data_faults);
    if (ready_rise == 0) $display("s_pix_tready stayed low");
    else $display("s_pix_tready rose %0d ns after the release", (ready_rise - release_time) / 1ns);

    if (failed != 0) $fatal(1, "XCHECK FAIL");
    $display("XCHECK PASS");
    $finish;
  end
endmodule
