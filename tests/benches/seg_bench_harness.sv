module seg_bench_harness (
  input logic clk_pix,
  input logic clk_reg
);

  timeunit 1ns;
  timeprecision 1ps;

  import seg_pkg::*;
  import seg_bench_pkg::*;

  localparam int ACK_LATENCY = 2;            // clk_reg falling edges from raising a request to seeing its ack
  localparam int RELEASE_ACK_EDGES = 4;      // clk_reg rising edges from a release to the ack of a request held through it
  localparam int MAX_REPORTS = 8;            // mismatch lines printed per stream and check
  localparam logic [31:0] PAGE_SIZE_RESET = 32'h19C8_1400;

  // DEVICE UNDER TEST
  logic        rst_pix_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        s_pix_tvalid = 1'b0;
  logic        s_pix_tready;
  logic [15:0] s_pix_tdata = '0;
  logic [1:0]  s_pix_tuser = '0;
  logic        s_pix_tlast = 1'b0;
  logic        m_rec_tvalid;
  logic        m_rec_tready;
  logic [31:0] m_rec_tdata;
  logic        m_rec_tlast;
  logic        m_tag_tvalid;
  logic        m_tag_tready;
  logic [31:0] m_tag_tdata;
  logic        m_tag_tlast;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  bit          armed = 1'b0;

  seg dut (
    .clk_pix      (clk_pix),
    .rst_pix_n    (rst_pix_n),
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .s_pix_tvalid (s_pix_tvalid),
    .s_pix_tready (s_pix_tready),
    .s_pix_tdata  (s_pix_tdata),
    .s_pix_tuser  (s_pix_tuser),
    .s_pix_tlast  (s_pix_tlast),
    .m_rec_tvalid (m_rec_tvalid),
    .m_rec_tready (m_rec_tready),
    .m_rec_tdata  (m_rec_tdata),
    .m_rec_tlast  (m_rec_tlast),
    .m_tag_tvalid (m_tag_tvalid),
    .m_tag_tready (m_tag_tready),
    .m_tag_tdata  (m_tag_tdata),
    .m_tag_tlast  (m_tag_tlast),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_irq      (reg_irq)
  );

  seg_tb_sink u_rec_sink (
    .clk    (clk_pix),
    .rst_n  (rst_pix_n && armed),
    .tvalid (m_rec_tvalid),
    .tready (m_rec_tready),
    .tdata  (m_rec_tdata),
    .tlast  (m_rec_tlast)
  );

  seg_tb_sink u_tag_sink (
    .clk    (clk_pix),
    .rst_n  (rst_pix_n && armed),
    .tvalid (m_tag_tvalid),
    .tready (m_tag_tready),
    .tdata  (m_tag_tdata),
    .tlast  (m_tag_tlast)
  );

  // RESULTS
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR %s", text);
  endfunction

  function automatic int error_count();
    return errors + u_rec_sink.errors + u_tag_sink.errors;
  endfunction

  // Ends the run with one verdict line.
  task automatic finish(string bench);
    if (error_count() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", bench, error_count());
    end
    $finish;
  endtask

  // POWER-ON RESET
  // Both resets fall before the first clock edge with scan_mode high, so that they reach every
  // flop straight away, including those behind clock gates, which see no edge while in reset.
  task automatic power_on();
    #1 rst_pix_n = 1'b0;
    rst_reg_n = 1'b0;
    armed = 1'b1;
    #1 scan_mode = 1'b0;
    repeat (4) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_pix);
    rst_pix_n = 1'b1;
    repeat (8) @(negedge clk_reg);
  endtask

  // REGISTER-SIDE RESET
  realtime reg_reset_fell = 0.0;
  int      rises_since_release = 1000;

  task automatic reg_reset_assert();
    rst_reg_n = 1'b0;
  endtask

  // Released just after a rising edge of clk_reg, so that edge 1 of the release is a whole cycle on.
  task automatic reg_reset_release();
    @(posedge clk_reg);
    #0.5 rst_reg_n = 1'b1;
  endtask

  always @(posedge rst_reg_n) begin
    rises_since_release = 0;
  end

  always @(posedge clk_reg) begin
    if (rst_reg_n) begin
      rises_since_release++;
    end
  end

  // The port's outputs drop as soon as rst_reg_n falls and stay low at every edge of either clock.
  always @(negedge rst_reg_n) begin
    if (armed) begin
      reg_reset_fell = $realtime;
      #0.05;
      if (reg_ack !== 1'b0 || reg_irq !== 1'b0 || reg_rdata !== 32'h0) begin
        fail($sformatf("50 ps after rst_reg_n fell: reg_ack %b reg_irq %b reg_rdata %h", reg_ack, reg_irq, reg_rdata));
      end
    end
  end

  always @(posedge clk_pix or posedge clk_reg) begin
    if (armed && !rst_reg_n && (reg_ack !== 1'b0 || reg_irq !== 1'b0 || reg_rdata !== 32'h0)) begin
      fail($sformatf("during rst_reg_n at %0.3f ns: reg_ack %b reg_irq %b reg_rdata %h", $realtime, reg_ack, reg_irq,
                     reg_rdata));
    end
  end

  // REGISTER HOST
  // A request goes up at a falling edge of clk_reg and stays up until its ack is seen at a falling
  // edge. The next one may go up a cycle later, so back-to-back transfers take three cycles. A read
  // that rst_reg_n cuts short stays up and is served after the release. A write whose ack rose
  // before the reset took it away counts as done, because the write was performed at that edge, and
  // repeating it would write the reset register file.
  bit          host_busy = 1'b0;
  bit          ack_rose = 1'b0;
  realtime     ack_rose_at = 0.0;
  realtime     last_ack_edge = 0.0;      // rising edge of clk_reg at which the last ack rose
  bit          commit_watch = 1'b0;      // a COMMIT write is up
  event        commit_acked;             // its ack rose
  logic [31:0] last_rdata = '0;
  logic [31:0] shadow [1:6];
  logic [31:0] received_page_size = PAGE_SIZE_RESET;
  int          cut_transfers = 0;        // transfers that rst_reg_n cut short
  realtime     host_free_at = -1.0;      // falling edge at which the last transfer ended

  always @(posedge reg_ack) begin
    ack_rose = 1'b1;
    ack_rose_at = $realtime;
    if (commit_watch) begin
      -> commit_acked;
    end
  end

  always @(negedge clk_reg) begin
    if (armed && reg_ack && !host_busy) begin
      fail("reg_ack without a request");
    end
    if (armed && !rst_reg_n) begin
      last_rdata = '0;
    end else if (armed && reg_ack) begin
      last_rdata = reg_rdata;
    end else if (armed && reg_rdata !== last_rdata) begin
      fail($sformatf("reg_rdata changed from %h to %h between transfers", last_rdata, reg_rdata));
      last_rdata = reg_rdata;
    end
  end

  function automatic void shadow_reset();
    shadow[1] = PAGE_SIZE_RESET;
    shadow[2] = 32'h0000_F020;
    shadow[3] = 32'h0003_2830;
    shadow[4] = 32'h0400_00C8;
    shadow[5] = 32'h0000_4040;
    shadow[6] = 32'h0018_3008;
  endfunction

  initial shadow_reset();

  task automatic reg_transfer(input bit write, input logic [7:0] addr, input logic [31:0] data, output logic [31:0] rdata,
                              output bit cut);
    int  waited;
    bit  done;
    wait (!host_busy);
    host_busy = 1'b1;
    if ($realtime != host_free_at) begin
      @(negedge clk_reg);
    end
    ack_rose = 1'b0;
    commit_watch = write && addr == ADDR_COMMIT;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    waited = 0;
    cut = 1'b0;
    done = 1'b0;
    rdata = '0;
    while (!done) begin
      @(negedge clk_reg);
      waited++;
      if (!rst_reg_n) begin
        cut = 1'b1;
      end
      if (reg_ack) begin
        done = 1'b1;
        rdata = reg_rdata;
        if (!cut && waited != ACK_LATENCY) begin
          fail($sformatf("access to 0x%02h (write %b) acked after %0d cycles, not %0d", addr, write, waited, ACK_LATENCY));
        end
        if (cut && rises_since_release != RELEASE_ACK_EDGES) begin
          fail($sformatf("access to 0x%02h held through rst_reg_n acked at edge %0d after the release, not %0d", addr,
                         rises_since_release, RELEASE_ACK_EDGES));
        end
        if (write && reg_rdata !== 32'h0) begin
          fail($sformatf("write to 0x%02h acked with read data %h", addr, reg_rdata));
        end
      end else if (write && cut && ack_rose && ack_rose_at < reg_reset_fell) begin
        done = 1'b1;
      end else if (waited > 400) begin
        fail($sformatf("access to 0x%02h (write %b) got no ack in 400 cycles", addr, write));
        done = 1'b1;
      end
    end
    last_ack_edge = ack_rose_at;
    cut_transfers += cut;
    if (write) begin
      note_write(addr, data);
    end
    reg_req = 1'b0;
    reg_write = 1'b0;
    commit_watch = 1'b0;
    @(negedge clk_reg);
    if (reg_ack) begin
      fail($sformatf("reg_ack high for more than one cycle after an access to 0x%02h", addr));
    end
    host_free_at = $realtime;
    host_busy = 1'b0;
  endtask

  function automatic void note_write(logic [7:0] addr, logic [31:0] data);
    if (addr >= ADDR_PAGE_SIZE && addr <= ADDR_TAG) begin
      shadow[addr] = data;
    end
    if (addr == ADDR_COMMIT) begin
      received_page_size = shadow[ADDR_PAGE_SIZE];
    end
  endfunction

  task automatic reg_write1(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit          cut;
    reg_transfer(1'b1, addr, data, rdata, cut);
  endtask

  task automatic reg_read1(input logic [7:0] addr, output logic [31:0] data);
    bit cut;
    reg_transfer(1'b0, addr, 32'h0, data, cut);
  endtask

  // Writes every configuration register, first the reset values and then the given writes.
  task automatic write_config(input logic [63:0] writes[$]);
    logic [63:0] all[$];
    shadow_reset();
    for (int addr = ADDR_PAGE_SIZE; addr <= ADDR_TAG; addr++) begin
      all.push_back({24'h0, 8'(addr), shadow[addr]});
    end
    foreach (writes[i]) begin
      all.push_back(writes[i]);
    end
    foreach (all[i]) begin
      reg_write1(all[i][39:32], all[i][31:0]);
    end
  endtask

  // COMMIT, then polls until busy clears. Gives the clk_reg cycles from the write's ack to the ack
  // of the first poll that read busy clear, and whether the first poll read busy.
  task automatic commit(output int cycles, output bit first_busy);
    logic [31:0] value;
    realtime     write_ack;
    int          polls;
    reg_write1(ADDR_COMMIT, 32'h1);
    write_ack = last_ack_edge;
    polls = 0;
    do begin
      reg_read1(ADDR_COMMIT, value);
      if (polls == 0) begin
        first_busy = value[0];
      end
      polls++;
    end while (value[0] && polls < 300);
    if (value[0]) begin
      fail("commit still busy after 300 polls");
    end
    cycles = int'((last_ack_edge - write_ack) / reg_period());
  endtask

  // Period of clk_reg, measured between its last two rising edges.
  realtime reg_rise_prev = 0.0;
  realtime reg_rise_last = 0.0;

  always @(posedge clk_reg) begin
    reg_rise_prev = reg_rise_last;
    reg_rise_last = $realtime;
  end

  function automatic realtime reg_period();
    return reg_rise_last - reg_rise_prev;
  endfunction

  function automatic int page_height(logic [31:0] page_size);
    int height;
    height = int'(page_size[28:16]);
    return height < 1 ? 1 : (height > 6600 ? 6600 : height);
  endfunction

  // PIXEL SOURCE
  // A line start is offered no earlier than pitch cycles after the previous line start was taken,
  // and the beats of a line follow back to back. With source_slots set, line k is offered from its
  // slot, k pitches after the first line was taken, so that a late line eats into the idle cycles of
  // the lines after it. While source_gate is set a page start waits.
  logic [18:0] source_beats[$];
  int          source_index = 0;
  bit          source_on = 1'b0;
  int unsigned source_pitch = 0;
  bit          source_slots = 1'b0;
  bit          source_gate = 1'b0;
  bit          source_in_line = 1'b0;
  longint      next_offer = 0;
  longint      offered_since = -1;
  longint      gated_cycles = 0;
  longint      stall_cycles = 0;
  longint      pixel_cycle = 0;
  longint      line_offered[$];          // first cycle each line start was offered
  longint      line_taken[$];            // cycle it was taken
  bit          line_page_start[$];       // it carried tuser[0]
  int          frame_height_limit = 0;   // when set, lines past it are not held to the line rule

  // Framing as the specification defines it, to know when a line is open.
  bit          frame_in_page = 1'b0;
  bit          frame_in_line = 1'b0;
  int          frame_lines = 0;
  int          frame_height = 1;
  bit          frame_reported = 1'b0;
  bit          frame_cut_taken = 1'b0;
  bit          tready_was_high = 1'b0;
  bit          tlast_taken = 1'b0;

  function automatic void frame_reset();
    frame_in_page = 1'b0;
    frame_in_line = 1'b0;
    frame_lines = 0;
    frame_reported = 1'b0;
    frame_cut_taken = 1'b0;
  endfunction

  function automatic void frame_beat(logic [18:0] beat);
    if (!frame_in_page && !beat[16]) begin
      return;
    end
    frame_cut_taken = frame_in_page && !frame_in_line && beat[16];
    if (!frame_in_line && beat[16]) begin
      frame_in_page = 1'b1;
      frame_lines = 0;
      frame_height = page_height(received_page_size);
      if (frame_height_limit > 0 && frame_height > frame_height_limit) begin
        frame_height = frame_height_limit;
      end
    end
    frame_in_line = !beat[18];
    if (beat[18]) begin
      frame_lines++;
      frame_reported = 1'b0;
      if (frame_lines >= frame_height) begin
        frame_in_page = 1'b0;
      end
    end
  endfunction

  always @(negedge clk_pix) begin
    pixel_cycle++;
    if (!rst_pix_n || !armed) begin
      s_pix_tvalid = 1'b0;
      tlast_taken = 1'b0;
      source_in_line = 1'b0;
      frame_reset();
      tready_was_high = 1'b0;
    end else begin
      logic [18:0] beat;
      bit          offer;

      // s_pix_tready never falls inside a line, but after a taken beat that cut a page, and it is
      // low in the cycle after a line's last beat
      if (frame_in_line && !s_pix_tready && tready_was_high && !frame_reported && !frame_cut_taken) begin
        fail($sformatf("s_pix_tready fell inside line %0d of a page (beat %0d of the stream)", frame_lines, source_index));
        frame_reported = 1'b1;
      end
      tready_was_high = s_pix_tready;
      if (tlast_taken && s_pix_tready) begin
        fail($sformatf("s_pix_tready high in the cycle after a line's last beat (beat %0d of the stream)", source_index - 1));
      end

      offer = 1'b0;
      if (source_on && source_index < source_beats.size()) begin
        beat = source_beats[source_index];
        if (source_in_line) begin
          offer = 1'b1;
        end else if (pixel_cycle >= next_offer) begin
          if (beat[16] && source_index > 0 && source_gate) begin
            gated_cycles++;
          end else begin
            offer = 1'b1;
          end
        end
      end
      s_pix_tvalid = offer;
      if (offer) begin
        {s_pix_tlast, s_pix_tuser, s_pix_tdata} = beat;
        if (!source_in_line && offered_since < 0) begin
          offered_since = pixel_cycle;
        end
        if (!s_pix_tready) begin
          stall_cycles++;
        end
      end

      // the beat is taken at the next rising edge
      tlast_taken = offer && s_pix_tready && beat[18] && (frame_in_page || beat[16]);
      if (offer && s_pix_tready) begin
        if (!source_in_line) begin
          line_offered.push_back(offered_since);
          line_taken.push_back(pixel_cycle);
          line_page_start.push_back(beat[16]);
          offered_since = -1;
          if (source_slots) begin
            next_offer = line_taken[0] + longint'(line_taken.size()) * source_pitch;
          end else begin
            next_offer = pixel_cycle + source_pitch;
          end
        end
        source_in_line = !beat[18];
        frame_beat(beat);
        source_index++;
      end
    end
  end

  task automatic source_start(input logic [18:0] beats[$], input int unsigned pitch);
    source_beats = beats;
    source_index = 0;
    source_pitch = pitch;
    source_in_line = 1'b0;
    next_offer = 0;
    offered_since = -1;
    gated_cycles = 0;
    stall_cycles = 0;
    line_offered = {};
    line_taken = {};
    line_page_start = {};
    source_on = 1'b1;
  endtask

  // Ends when every beat is taken, or fails when none is taken for limit cycles.
  task automatic wait_input_sent(int limit);
    int idle;
    int sent;
    idle = 0;
    sent = -1;
    while (source_on && source_index < source_beats.size()) begin
      @(negedge clk_pix);
      if (source_index != sent) begin
        sent = source_index;
        idle = 0;
      end else begin
        idle++;
      end
      if (idle >= limit) begin
        fail($sformatf("input stopped at beat %0d of %0d", source_index, source_beats.size()));
        break;
      end
    end
    source_on = 1'b0;
  endtask

  // Ends when both streams hold the given beats, or when neither has moved for idle_limit cycles.
  task automatic wait_outputs(int records, int tags, int idle_limit);
    int idle;
    int seen;
    idle = 0;
    seen = -1;
    while (u_rec_sink.beats.size() < records || u_tag_sink.beats.size() < tags) begin
      @(negedge clk_pix);
      if (u_rec_sink.beats.size() + u_tag_sink.beats.size() != seen) begin
        seen = u_rec_sink.beats.size() + u_tag_sink.beats.size();
        idle = 0;
      end else begin
        idle++;
      end
      if (idle >= idle_limit) begin
        break;
      end
    end
  endtask

  // ONE CASE
  // The counters are read as a base before the beats, and the figures after them, so that one
  // run of a page can be compared with several cases.
  logic [31:0] base_pages;
  logic [31:0] base_records;
  logic [31:0] base_overflow;
  logic [31:0] got_pages;
  logic [31:0] got_records;
  logic [31:0] got_overflow;
  logic [31:0] got_errors;
  logic [31:0] got_status;
  logic [31:0] got_irq;
  bit          got_in_page;
  int          commit_cycles_worst = 0;
  int          case_commits = 0;

  task automatic read_base();
    reg_read1(ADDR_PAGES, base_pages);
    reg_read1(ADDR_RECORDS, base_records);
    reg_read1(ADDR_OVERFLOW, base_overflow);
    reg_write1(ADDR_ERRORS, 32'h3F);
    reg_write1(ADDR_IRQ_STATUS, 32'h3);
  endtask

  // Sends a case's beats on the configuration in place, with regs_next written and committed once
  // the first beat is taken. Then waits until the streams hold the given beats or stop, and for
  // PAGES to rise by pages.
  task automatic send_case(bench_case c, int unsigned pitch, int pages, int records, int tags, int idle_limit);
    int polls;
    read_base();
    u_rec_sink.beats = {};
    u_tag_sink.beats = {};
    source_gate = c.regs_next.size() > 0;
    source_start(c.beats, pitch);
    fork
      begin
        if (c.regs_next.size() > 0) begin
          int  cycles;
          bit  busy;
          wait (source_index > 0 || !source_on);
          foreach (c.regs_next[i]) begin
            reg_write1(c.regs_next[i][39:32], c.regs_next[i][31:0]);
          end
          commit(cycles, busy);
          note_commit(cycles, busy);
          source_gate = 1'b0;
        end
      end
      begin
        wait_input_sent(idle_limit);
      end
    join
    wait_outputs(records, tags, idle_limit);
    polls = 0;
    do begin
      reg_read1(ADDR_PAGES, got_pages);
      polls++;
    end while (got_pages - base_pages < pages && polls < 400);
    repeat (200) @(negedge clk_pix);
    got_in_page = frame_in_page;
    reg_read1(ADDR_PAGES, got_pages);
    reg_read1(ADDR_RECORDS, got_records);
    reg_read1(ADDR_OVERFLOW, got_overflow);
    reg_read1(ADDR_ERRORS, got_errors);
    reg_read1(ADDR_STATUS, got_status);
    reg_read1(ADDR_IRQ_STATUS, got_irq);
  endtask

  // Commit busy must read 1 in the transfer after the write and clear within 16 clk_reg cycles of the
  // write's ack. Polls every three cycles see that by the 18th, since each reads the cycle before its ack.
  bit check_commit_time = 1'b1;

  function automatic void note_commit(int cycles, bit first_busy);
    case_commits++;
    if (cycles > commit_cycles_worst) begin
      commit_cycles_worst = cycles;
    end
    if (!first_busy) begin
      fail("commit busy read 0 in the transfer after the COMMIT write");
    end
    if (check_commit_time && cycles > 18) begin
      fail($sformatf("commit busy cleared %0d clk_reg cycles after the COMMIT write's ack, more than 18", cycles));
    end
  endfunction

  // Writes the case's configuration, commits it, and waits for the input to be ready.
  task automatic configure(bench_case c);
    int cycles;
    bit busy;
    write_config(c.regs);
    commit(cycles, busy);
    note_commit(cycles, busy);
  endtask

  // COMPARISON
  // Differences between the last run and a case: record and tag beats, then the register figures.
  // Lines are printed only when report is set.
  function automatic int compare_case(bench_case c, bit report);
    int differ;
    differ = compare_stream("record", u_rec_sink.beats, c.rec, c.name, report);
    differ += compare_stream("tag", u_tag_sink.beats, c.tag, c.name, report);
    differ += compare_figure("PAGES rise", got_pages - base_pages, c.meta[3], c.name, report);
    differ += compare_figure("RECORDS rise", got_records - base_records, c.rec.size() / 4, c.name, report);
    differ += compare_figure("OVERFLOW rise", got_overflow - base_overflow, c.meta[4], c.name, report);
    differ += compare_figure("ERRORS", got_errors, c.meta[5], c.name, report);
    differ += compare_figure("background level", got_status[15:8], c.meta[6][7:0], c.name, report);
    differ += compare_figure("STATUS busy", got_status[1], got_in_page, c.name, report);
    differ += compare_figure("STATUS configured", got_status[2], 1, c.name, report);
    differ += compare_figure("STATUS commit busy", got_status[0], 0, c.name, report);
    differ += compare_figure("IRQ_STATUS", got_irq[1:0], {c.meta[5] != 0, c.meta[3] != 0}, c.name, report);
    return differ;
  endfunction

  function automatic int compare_figure(string what, longint got, longint expected, string name, bit report);
    if (got == expected) begin
      return 0;
    end
    if (report) begin
      fail($sformatf("case %s: %s %0d (0x%0h), expected %0d (0x%0h)", name, what, got, got, expected, expected));
    end
    return 1;
  endfunction

  function automatic int compare_stream(string what, logic [32:0] got[$], logic [32:0] expected[$], string name,
                                        bit report);
    int differ;
    int group;
    differ = 0;
    group = what == "record" ? 4 : 1;
    if (got.size() != expected.size()) begin
      differ++;
      if (report) begin
        fail($sformatf("case %s: %0d %s beats, expected %0d", name, got.size(), what, expected.size()));
      end
    end
    for (int i = 0; i < got.size() || i < expected.size(); i++) begin
      if (i >= got.size() || i >= expected.size() || got[i] !== expected[i]) begin
        differ++;
        if (report && differ <= MAX_REPORTS) begin
          fail($sformatf("case %s: %s beat %0d (%s %0d) got %s expected %s", name, what, i, what, i / group,
                         i < got.size() ? $sformatf("%h", got[i]) : "nothing",
                         i < expected.size() ? $sformatf("%h", expected[i]) : "nothing"));
        end
      end
    end
    if (report && differ > MAX_REPORTS) begin
      fail($sformatf("case %s: %0d more %s beats differ", name, differ - MAX_REPORTS, what));
    end
    return differ;
  endfunction

  // Runs a case from its configuration to the comparison, failing on any difference.
  task automatic run_case(bench_case c, int unsigned pitch);
    int errors_before;
    errors_before = error_count();
    foreach (c.problems[i]) begin
      fail($sformatf("case %s: %s", c.name, c.problems[i]));
    end
    configure(c);
    send_case(c, pitch, c.meta[3], c.rec.size(), c.tag.size(), 40000);
    void'(compare_case(c, 1'b1));
    $display("case %s: %0d record beats and %0d tag beats, %0d stall cycles, %s", c.name, u_rec_sink.beats.size(),
             u_tag_sink.beats.size(), stall_cycles, error_count() == errors_before ? "pass" : "FAIL");
  endtask

endmodule
