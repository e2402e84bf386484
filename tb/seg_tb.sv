module seg_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import seg_pkg::*;

  localparam int LIVE_LABELS = 512;          // the block as built
  localparam int ACK_LATENCY = 2;            // register cycles from the request's first sample to the ack
  localparam int MAX_REPORTS = 12;           // mismatch lines printed per stream and case
  localparam int IDLE_SETTLE = 20000;        // pixel cycles for the labeler to finish after a case
  localparam int IDLE_WINDOW = 1000;         // pixel cycles its gated clock must then stay stopped
  localparam logic [31:0] PAGE_SIZE_RESET = 32'h19C8_1400;

  // CLOCKS
  real  pix_half_ns = 6.25;
  logic clk_pix = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    real period_ns;
    period_ns = 12.5;
    void'($value$plusargs("period_ns=%f", period_ns));
    pix_half_ns = period_ns / 2.0;
    forever #(pix_half_ns) clk_pix = ~clk_pix;
  end

  // The register clock starts off the pixel clock's edges, as the two are asynchronous.
  initial begin
    #3.7;
    forever #12.5 clk_reg = ~clk_reg;
  end

  // DEVICE UNDER TEST
  logic        rst_pix_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b1;
  bit          armed = 1'b0;         // the power-on reset has begun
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

  // OUTPUT STREAMS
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
  int    errors = 0;
  string test_name = "";
  string case_root = "tests/cases";
  string case_name = "";

  function automatic void fail(string text);
    errors++;
    $display("ERROR %s", text);
  endfunction

  // CONFIGURATION AS THE BLOCK HOLDS IT
  // The bench follows the register file, the bundle held by the last commit and the copy
  // the pixel side received, so it knows the height of the page the block applies.
  logic [31:0] shadow [1:6];
  logic [31:0] held_page_size = PAGE_SIZE_RESET;
  bit          held_valid = 1'b0;
  logic [31:0] received_page_size = PAGE_SIZE_RESET;

  function automatic void shadow_reset();
    shadow[1] = PAGE_SIZE_RESET;
    shadow[2] = 32'h0000_F020;
    shadow[3] = 32'h0003_2830;
    shadow[4] = 32'h0400_00C8;
    shadow[5] = 32'h0000_4040;
    shadow[6] = 32'h0018_3008;
  endfunction

  function automatic int page_height(logic [31:0] page_size);
    int height;
    height = int'(page_size[28:16]);
    return height < 1 ? 1 : (height > 6600 ? 6600 : height);
  endfunction

  // REGISTER HOST
  // Requests change at the falling edge of clk_reg. A request stays up through the rising
  // edge at which the ack is seen, and the next one may follow at once.
  bit  host_busy = 1'b0;
  bit  host_now = 1'b0;              // start in the current cycle, right after a reset release
  int  longest_ack_wait = 0;
  int  first_ack_wait = 0;           // of the last burst's first transfer
  logic irq_at_ack = 1'b0;           // reg_irq in the last acknowledge cycle
  logic [31:0] last_rdata = '0;

  task automatic reg_transfers(input logic [40:0] ops[$], output logic [31:0] results[$]);
    wait (!host_busy);
    host_busy = 1'b1;
    results = {};
    if (!host_now) begin
      @(negedge clk_reg);
    end
    foreach (ops[i]) begin
      int waited;
      bit released_late;
      waited = 0;
      released_late = host_now;
      reg_req = 1'b1;
      reg_write = ops[i][40];
      reg_addr = ops[i][39:32];
      reg_wdata = ops[i][31:0];
      do begin
        @(negedge clk_reg);
        waited++;
        if (!rst_reg_n) begin
          released_late = 1'b1;
        end
      end while (!reg_ack && waited < 64);
      if (!reg_ack) begin
        fail($sformatf("register access to 0x%02h (write %b) got no ack in 64 cycles", ops[i][39:32], ops[i][40]));
      end else if (!released_late && waited != ACK_LATENCY) begin
        fail($sformatf("register access to 0x%02h acked after %0d cycles, not %0d", ops[i][39:32], waited, ACK_LATENCY));
      end
      if (waited > longest_ack_wait) begin
        longest_ack_wait = waited;
      end
      if (i == 0) begin
        first_ack_wait = waited;
      end
      results.push_back(reg_rdata);
      irq_at_ack = reg_irq;
      if (ops[i][40]) begin
        note_write(ops[i][39:32], ops[i][31:0]);
        if (reg_ack && reg_rdata !== 32'h0) begin
          fail($sformatf("write to 0x%02h acked with read data %h, not 0", ops[i][39:32], reg_rdata));
        end
      end
      host_now = 1'b0;
      @(negedge clk_reg);
      if (reg_ack) begin
        fail($sformatf("reg_ack held for more than one cycle after an access to 0x%02h", ops[i][39:32]));
      end
    end
    reg_req = 1'b0;
    reg_write = 1'b0;
    host_busy = 1'b0;
  endtask

  function automatic void note_write(logic [7:0] addr, logic [31:0] data);
    if (addr >= ADDR_PAGE_SIZE && addr <= ADDR_TAG) begin
      shadow[addr] = data;
    end
    if (addr == ADDR_COMMIT) begin
      held_page_size = shadow[ADDR_PAGE_SIZE];
      held_valid = 1'b1;
      received_page_size = held_page_size;
    end
  endfunction

  task automatic reg_write1(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] results[$];
    reg_transfers('{{1'b1, addr, data}}, results);
  endtask

  task automatic reg_read1(input logic [7:0] addr, output logic [31:0] data);
    logic [31:0] results[$];
    reg_transfers('{{1'b0, addr, 32'h0}}, results);
    data = results[0];
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read1(addr, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register 0x%02h reads %h, expected %h (mask %h)", what, addr, data, value, mask));
    end
  endtask

  task automatic wait_commit_idle();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read1(ADDR_COMMIT, data);
      polls++;
    end while (data[0] && polls < 200);
    if (data[0]) begin
      fail("commit still busy after 200 polls");
    end
  endtask

  // An ack is seen only for a request. Read data holds between transfers, and all three
  // outputs are low in reset.
  always @(negedge clk_reg) begin
    if (armed && reg_ack && !host_busy) begin
      fail("reg_ack without a request");
    end
    if (armed && !rst_reg_n) begin
      if (reg_ack || reg_irq || reg_rdata !== 32'h0) begin
        fail($sformatf("during rst_reg_n: reg_ack %b reg_irq %b reg_rdata %h", reg_ack, reg_irq, reg_rdata));
      end
      last_rdata = '0;
    end else if (armed && reg_ack) begin
      last_rdata = reg_rdata;
    end else if (armed && reg_rdata !== last_rdata) begin
      fail($sformatf("reg_rdata changed from %h to %h between transfers", last_rdata, reg_rdata));
      last_rdata = reg_rdata;
    end
  end

  // PIXEL SOURCE
  logic [18:0] source_beats[$];      // {tlast, tuser, tdata}
  int          source_index = 0;
  bit          source_on = 1'b0;
  int unsigned source_pitch = 0;
  bit          config_in_flight = 1'b0;
  longint      pixel_cycle = 0;
  longint      next_line_cycle = 0;
  longint      line_start_cycle = -1;
  bit          source_in_line = 1'b0;
  int          source_lines = 0;
  longint      stall_cycles = 0;
  longint      widest_pitch = 0;
  int          line_beats = 0;
  int          widest_line = 0;
  longint      first_beat_cycle = 0;
  realtime     first_beat_ns = 0.0;
  longint      last_beat_cycle = 0;

  // Framing as the specification defines it, to know when a line is open.
  bit          frame_in_page = 1'b0;
  bit          frame_in_line = 1'b0;
  int          frame_lines = 0;
  int          frame_height = 1;
  bit          frame_reported = 1'b0;
  bit          frame_cut_taken = 1'b0;   // the last beat taken cut a page
  longint      frame_page_cycle = 0;     // when the current page began
  bit          tready_was_high = 1'b0;
  bit          tlast_taken = 1'b0;       // a line's last beat goes at the coming edge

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
      frame_page_cycle = pixel_cycle;
      frame_in_page = 1'b1;
      frame_lines = 0;
      frame_height = page_height(received_page_size);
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

      // input rule: s_pix_tready never falls inside a line, except right after a taken beat
      // that cut a page, while the cut page's end-of-page work is done
      if (frame_in_line && !s_pix_tready && tready_was_high && !frame_reported && !frame_cut_taken) begin
        fail($sformatf("s_pix_tready fell inside line %0d of the page (beat %0d of the stream)", frame_lines, source_index));
        frame_reported = 1'b1;
      end
      tready_was_high = s_pix_tready;
      if (tlast_taken && s_pix_tready) begin
        fail($sformatf("s_pix_tready high in the cycle after a line's last beat (beat %0d of the stream)", source_index - 1));
      end

      // offer the next beat, holding a line start back to keep the pitch
      offer = 1'b0;
      if (source_on && source_index < source_beats.size()) begin
        beat = source_beats[source_index];
        offer = source_in_line || pixel_cycle >= next_line_cycle;
        if (!source_in_line && beat[16] && source_index > 0 && config_in_flight) begin
          offer = 1'b0;
        end
      end
      s_pix_tvalid = offer;
      if (offer) begin
        {s_pix_tlast, s_pix_tuser, s_pix_tdata} = beat;
        if (!s_pix_tready) begin
          stall_cycles++;
        end
      end

      // the beat is taken at the next rising edge
      tlast_taken = offer && s_pix_tready && beat[18] && (frame_in_page || beat[16]);
      if (offer && s_pix_tready) begin
        if (!source_in_line) begin
          if (line_start_cycle >= 0 && pixel_cycle - line_start_cycle > widest_pitch) begin
            widest_pitch = pixel_cycle - line_start_cycle;
          end
          if (source_index == 0) begin
            first_beat_cycle = pixel_cycle;
            first_beat_ns = $realtime;
          end
          line_start_cycle = pixel_cycle;
          next_line_cycle = first_beat_cycle + longint'(source_lines + 1) * source_pitch;
          line_beats = 0;
        end
        last_beat_cycle = pixel_cycle;
        line_beats++;
        if (line_beats > widest_line) begin
          widest_line = line_beats;
        end
        source_in_line = !beat[18];
        if (beat[18]) begin
          source_lines++;
        end
        frame_beat(beat);
        source_index++;
      end
    end
  end

  function automatic void source_start(int unsigned pitch);
    source_index = 0;
    source_pitch = pitch;
    source_in_line = 1'b0;
    source_lines = 0;
    stall_cycles = 0;
    widest_pitch = 0;
    widest_line = 0;
    line_start_cycle = -1;
    next_line_cycle = 0;
    source_on = 1'b1;
  endfunction

  task automatic wait_pixel_cycles(int count);
    repeat (count) @(negedge clk_pix);
  endtask

  // The block may wait for a valid beat before it raises s_pix_tready, so a wait that runs
  // out only ends; a block that never takes the beat fails in wait_input_sent.
  task automatic wait_tready(int limit);
    int waited;
    waited = 0;
    while (!s_pix_tready && waited < limit) begin
      @(negedge clk_pix);
      waited++;
    end
  endtask

  // CASE FILES
  logic [63:0] case_regs[$];
  logic [63:0] case_regs_next[$];
  logic [63:0] case_beats[$];
  logic [63:0] case_rec[$];
  logic [63:0] case_tag[$];
  logic [63:0] case_meta[$];

  task automatic load_hex(input string file, output logic [63:0] values[$], input bit needed);
    int    fd;
    string line;
    logic [63:0] value;
    values = {};
    fd = $fopen({case_root, "/", case_name, "/", file}, "r");
    if (fd == 0) begin
      if (needed) begin
        fail($sformatf("case %s has no readable %s", case_name, file));
      end
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%h", value) == 1) begin
        values.push_back(value);
      end
    end
    $fclose(fd);
  endtask

  task automatic load_case();
    load_hex("regs.hex", case_regs, 1'b1);
    load_hex("regs_next.hex", case_regs_next, 1'b0);
    load_hex("beats.hex", case_beats, 1'b1);
    load_hex("rec.hex", case_rec, 1'b1);
    load_hex("tag.hex", case_tag, 1'b1);
    load_hex("meta.hex", case_meta, 1'b1);
    while (case_meta.size() < 11) begin
      case_meta.push_back(64'h0);
    end
    if (case_meta[0] != case_beats.size() || case_meta[1] != case_rec.size() || case_meta[2] != case_tag.size()) begin
      fail($sformatf("case %s: meta.hex gives %0d/%0d/%0d beats, the files hold %0d/%0d/%0d", case_name,
                     case_meta[0], case_meta[1], case_meta[2], case_beats.size(), case_rec.size(), case_tag.size()));
    end
    if (case_meta[8] != LIVE_LABELS) begin
      fail($sformatf("case %s was made for %0d live labels, the block has %0d", case_name, case_meta[8], LIVE_LABELS));
    end
    source_beats = {};
    foreach (case_beats[i]) begin
      source_beats.push_back(case_beats[i][18:0]);
    end
  endtask

  // CLASSES OF OTHER THRESHOLDS
  // The class is the only part of a record that the class thresholds change, and the
  // specification gives it from the record's own fields. A replay under thresholds of the
  // bench's choosing therefore expects the model's records with their class recomputed.
  function automatic logic [1:0] class_of(logic [95:0] record, logic [31:0] class_size, logic [31:0] class_share);
    int  width;
    int  height;
    longint cells;
    longint halftone;
    longint edges;
    bit  text;
    width = int'(record[23:12]) - int'(record[11:0]) + 1;
    height = int'(record[47:36]) - int'(record[35:24]) + 1;
    cells = record[65:52];
    halftone = record[79:66];
    edges = record[95:80];
    text = height <= int'(class_size[11:0]) && width <= int'(class_size[27:16]) && 64 * edges >= longint'(class_share[7:0]) * cells;
    if (text) begin
      return CLASS_TEXT;
    end
    return 256 * halftone >= longint'(class_share[15:8]) * cells ? CLASS_HALFTONE : CLASS_PHOTO;
  endfunction

  function automatic logic [95:0] expected_record(int r);
    return {case_rec[4 * r + 3][31:0], case_rec[4 * r + 2][31:0], case_rec[4 * r + 1][31:0]};
  endfunction

  // The first set puts the width limit one below the most frequent width of two cells or
  // more, and each share exactly on some component's; the second does the same with the
  // height limit and sets bit 8 of both size limits.
  task automatic choose_classes(input int kind);
    int          width_count[int];
    int          height_count[int];
    int          width;
    int          height;
    int          best_width;
    int          best_height;
    int          records;
    logic [95:0] record;
    longint      cells;
    logic [7:0]  edge_share;
    logic [7:0]  halftone_share;
    logic [31:0] class_size;
    logic [31:0] class_share;
    int          classes[4];
    records = case_rec.size() / 4;
    best_width = 2;
    best_height = 2;
    edge_share = 8'd64;
    halftone_share = 8'd64;
    for (int r = 0; r < records; r++) begin
      record = expected_record(r);
      width = int'(record[23:12]) - int'(record[11:0]) + 1;
      height = int'(record[47:36]) - int'(record[35:24]) + 1;
      width_count[width] = width_count.exists(width) ? width_count[width] + 1 : 1;
      height_count[height] = height_count.exists(height) ? height_count[height] + 1 : 1;
      if (width > 1 && (!width_count.exists(best_width) || width_count[width] > width_count[best_width])) begin
        best_width = width;
      end
      if (height > 1 && (!height_count.exists(best_height) || height_count[height] > height_count[best_height])) begin
        best_height = height;
      end
      cells = record[65:52];
      if (cells > 0 && (64 * longint'(record[95:80])) % cells == 0 && 64 * longint'(record[95:80]) / cells < 256) begin
        edge_share = 8'(64 * longint'(record[95:80]) / cells);
      end
      if (cells > 0 && record[79:66] != 0 && (256 * longint'(record[79:66])) % cells == 0
          && 256 * longint'(record[79:66]) / cells < 256) begin
        halftone_share = 8'(256 * longint'(record[79:66]) / cells);
      end
    end
    if (kind == 1) begin
      class_size = {4'h0, 12'(best_width - 1), 4'h0, 12'hFFF};
    end else begin
      class_size = {4'h0, 12'(256 + best_width - 1), 4'h0, 12'(best_height - 1)};
    end
    class_share = {16'h0, halftone_share, edge_share};
    case_regs.push_back({24'h0, ADDR_CLASS_SIZE, class_size});
    case_regs.push_back({24'h0, ADDR_CLASS_SHARE, class_share});

    // A full-width case also gets the widest width field, which the block limits to 5,120.
    if (kind == 2 && case_meta[9] == 2560) begin
      foreach (case_regs[i]) begin
        if (case_regs[i][39:32] == ADDR_PAGE_SIZE) begin
          case_regs[i][12:0] = 13'h1FFF;
        end
      end
    end
    classes = '{0, 0, 0, 0};
    for (int r = 0; r < records; r++) begin
      case_rec[4 * r][10:9] = class_of(expected_record(r), class_size, class_share);
      classes[case_rec[4 * r][10:9]]++;
    end
    $display("case %s: class thresholds CLASS_SIZE %h CLASS_SHARE %h of the bench's own, %0d text, %0d halftone, %0d photo",
             case_name, class_size, class_share, classes[1], classes[2], classes[3]);
  endtask

  // COMPARISON
  function automatic string record_text(logic [31:0] header, logic [95:0] record);
    return $sformatf("label %0d class %0d exponent %0d incomplete %0d page_end %0d override %0d spare %h | x %0d..%0d y %0d..%0d e %0d cells %0d halftone %0d edges %0d",
                     header[8:0], header[10:9], header[14:11], header[15], header[16], header[17], header[31:18],
                     record[11:0], record[23:12], record[35:24], record[47:36], record[51:48], record[65:52],
                     record[79:66], record[95:80]);
  endfunction

  function automatic void compare_records();
    logic [32:0] got[$];
    int expected_count;
    int got_count;
    int reports;
    got = u_rec_sink.beats;
    expected_count = case_rec.size();
    got_count = got.size();
    reports = 0;
    if (got_count != expected_count) begin
      fail($sformatf("case %s: %0d record beats, expected %0d", case_name, got_count, expected_count));
    end
    for (int r = 0; 4 * r < expected_count || 4 * r < got_count; r++) begin
      logic [32:0] want[4];
      logic [32:0] have[4];
      bit differ;
      bit want_some;
      bit have_some;
      differ = 1'b0;
      want_some = 1'b0;
      have_some = 1'b0;
      for (int b = 0; b < 4; b++) begin
        int i;
        i = 4 * r + b;
        want[b] = i < expected_count ? case_rec[i][32:0] : 33'h0;
        have[b] = i < got_count ? got[i] : 33'h0;
        want_some |= i < expected_count;
        have_some |= i < got_count;
        if (i >= expected_count || i >= got_count || want[b] !== have[b]) begin
          differ = 1'b1;
        end
      end
      if (differ) begin
        if (reports < MAX_REPORTS) begin
          errors++;
          $display("ERROR case %s record %0d (beats %0d..%0d) differs, tlast %b%b%b%b expected %b%b%b%b", case_name, r,
                   4 * r, 4 * r + 3, have[0][32], have[1][32], have[2][32], have[3][32],
                   want[0][32], want[1][32], want[2][32], want[3][32]);
          $display("  expected %s", want_some ? record_text(want[0][31:0], {want[3][31:0], want[2][31:0], want[1][31:0]}) : "nothing");
          $display("  got      %s", have_some ? record_text(have[0][31:0], {have[3][31:0], have[2][31:0], have[1][31:0]}) : "nothing");
        end else begin
          errors++;
        end
        reports++;
      end
    end
    if (reports > MAX_REPORTS) begin
      $display("ERROR case %s: %0d more records differ", case_name, reports - MAX_REPORTS);
    end
  endfunction

  function automatic void compare_tags();
    logic [32:0] got[$];
    int expected_count;
    int got_count;
    int reports;
    int row;
    int beat_in_row;
    got = u_tag_sink.beats;
    expected_count = case_tag.size();
    got_count = got.size();
    reports = 0;
    row = 0;
    beat_in_row = 0;
    if (got_count != expected_count) begin
      fail($sformatf("case %s: %0d tag beats, expected %0d", case_name, got_count, expected_count));
    end
    for (int i = 0; i < expected_count || i < got_count; i++) begin
      logic [32:0] want;
      logic [32:0] have;
      want = i < expected_count ? case_tag[i][32:0] : 33'h0;
      have = i < got_count ? got[i] : 33'h0;
      if (i >= expected_count || i >= got_count || want !== have) begin
        errors++;
        if (reports < MAX_REPORTS) begin
          string detail;
          detail = "";
          if (i >= got_count) begin
            detail = " (missing)";
          end else if (i >= expected_count) begin
            detail = " (extra)";
          end else begin
            for (int k = 0; k < 16; k++) begin
              if (want[2*k +: 2] !== have[2*k +: 2]) begin
                detail = {detail, $sformatf(" block %0d got %0d expected %0d,", 16 * beat_in_row + k, have[2*k +: 2], want[2*k +: 2])};
              end
            end
            if (want[32] !== have[32]) begin
              detail = {detail, " tlast differs"};
            end
          end
          $display("ERROR case %s tag beat %0d (row %0d, beat %0d of the row): got %h expected %h%s", case_name, i, row,
                   beat_in_row, have, want, detail);
        end
        reports++;
      end
      if (i < expected_count && want[32]) begin
        row++;
        beat_in_row = 0;
      end else begin
        beat_in_row++;
      end
    end
    if (reports > MAX_REPORTS) begin
      $display("ERROR case %s: %0d more tag beats differ", case_name, reports - MAX_REPORTS);
    end
  endfunction

  // OUTPUT WAIT
  // The wait ends when both streams have all the beats the case expects, or when neither
  // moved for idle_limit cycles.
  int idle_limit = 40000;

  task automatic wait_outputs();
    int idle;
    int seen;
    idle = 0;
    seen = -1;
    while (u_rec_sink.beats.size() < case_rec.size() || u_tag_sink.beats.size() < case_tag.size()) begin
      @(negedge clk_pix);
      if (u_rec_sink.beats.size() + u_tag_sink.beats.size() != seen || source_on && source_index < source_beats.size()
          || u_tag_sink.hold > 0 || u_rec_sink.hold > 0) begin
        seen = u_rec_sink.beats.size() + u_tag_sink.beats.size();
        idle = 0;
      end else begin
        idle++;
      end
      if (idle >= idle_limit) begin
        fail($sformatf("case %s: outputs stopped at %0d of %0d record beats and %0d of %0d tag beats", case_name,
                       u_rec_sink.beats.size(), case_rec.size(), u_tag_sink.beats.size(), case_tag.size()));
        break;
      end
    end
  endtask

  task automatic wait_input_sent(int limit);
    int idle;
    int sent;
    idle = 0;
    sent = -1;
    while (source_on && source_index < source_beats.size()) begin
      @(negedge clk_pix);
      if (source_index != sent || u_tag_sink.hold > 0 || u_rec_sink.hold > 0) begin
        sent = source_index;
        idle = 0;
      end else begin
        idle++;
      end
      if (idle >= limit) begin
        fail($sformatf("case %s: input stopped at beat %0d of %0d", case_name, source_index, source_beats.size()));
        break;
      end
    end
  endtask

  // ONE CASE
  typedef enum int {
    MIDDLE_NONE,
    MIDDLE_REG_RESET,                // rst_reg_n alone halfway through the beats
    MIDDLE_PIX_RESET                 // rst_pix_n alone halfway, which abandons the case
  } middle_t;

  int          pitch_override = -1;
  int          class_replay = 0;
  int          tag_hold = 0;
  int          rec_hold = 0;
  bit          expect_held = 1'b0;
  logic [31:0] base_pages;
  logic [31:0] base_records;
  logic [31:0] base_overflow;
  int          cases_passed = 0;
  int          idle_settle_worst = 0;    // longest wait for the labeler's clock to stop
  int          cases_abandoned = 0;

  task automatic write_config(input logic [63:0] writes[$]);
    logic [40:0] ops[$];
    logic [31:0] results[$];
    ops = {};
    foreach (writes[i]) begin
      ops.push_back({1'b1, writes[i][39:32], writes[i][31:0]});
    end
    ops.push_back({1'b1, ADDR_COMMIT, 32'h1});
    reg_transfers(ops, results);
    wait_commit_idle();
  endtask

  task automatic run_case(input string name, input bit fresh, input bit straddle, input middle_t middle);
    int           errors_before;
    logic [31:0]  value;
    logic [31:0]  results[$];
    logic [63:0]  defaults[$];
    logic [63:0]  early[$];
    logic [63:0]  late[$];
    bit           registers_reset;
    int unsigned  error_bits;
    int unsigned  pages;
    int           waited;
    realtime      unready_ns;
    int           polls_after;
    bit           first_wait_over;
    longint       edges_before;

    case_name = name;
    edges_before = sram_256x32_clock_pkg::rising_edges;
    errors_before = errors + u_rec_sink.errors + u_tag_sink.errors;
    registers_reset = 1'b0;
    load_case();
    if (class_replay != 0) begin
      if (case_regs_next.size() > 0) begin
        fail($sformatf("case %s changes its configuration, so its classes cannot be replayed", name));
      end
      choose_classes(class_replay);
    end
    $display("case %s: %0d beats, %0d records, %0d tag beats, %0d pages, pitch %0d", name, case_beats.size(),
             case_rec.size() / 4, case_tag.size(), case_meta[3], pitch_override >= 0 ? pitch_override : case_meta[7]);
    early = {};
    late = case_regs_next;
    config_in_flight = case_regs_next.size() > 0;

    if (fresh) begin
      // rst_pix_n is still low: the counters restart from zero, and the block must fetch
      // the held configuration by itself
      base_pages = 0;
      base_records = 0;
      base_overflow = 0;
      reg_write1(ADDR_ERRORS, 32'h3F);
      reg_write1(ADDR_IRQ_STATUS, 32'h3);
      u_rec_sink.beats = {};
      u_tag_sink.beats = {};

      // the first beat and a register read come in the first cycle after the release
      @(posedge clk_pix);
      #0.5 rst_pix_n = 1'b1;
      source_start(pitch_override >= 0 ? pitch_override : case_meta[7]);
      u_tag_sink.hold = tag_hold;
      u_rec_sink.hold = rec_hold;
      unready_ns = -1.0;
      first_wait_over = 1'b0;
      fork
        begin
          wait (!host_busy);
          host_now = 1'b1;
          reg_transfers('{{1'b0, ADDR_STATUS, 32'h0}}, results);
          if (results[0][0]) begin
            fail($sformatf("STATUS reads %h in the first cycle after rst_pix_n", results[0]));
          end

          // A read without the configuration bit shows a snapshot taken at most 16 register
          // cycles before its acknowledge, 18 before the transfer returns here, and no beat may
          // have been taken before that snapshot. Reading goes on for eight transfers past the
          // first beat, which covers that age.
          polls_after = 0;
          while (polls_after < 8 && !first_wait_over) begin
            reg_transfers('{{1'b0, ADDR_STATUS, 32'h0}}, results);
            if (!results[0][2]) begin
              unready_ns = $realtime;
            end
            if (source_index > 0) begin
              polls_after++;
            end
          end
        end
        begin
          waited = 0;
          while (source_index == 0 && waited < 50000) begin
            @(negedge clk_pix);
            waited++;
          end
          first_wait_over = source_index == 0;
        end
      join
      if (waited < 3) begin
        fail($sformatf("a beat was taken %0d cycles after rst_pix_n was released", waited));
      end
      if (unready_ns >= 0.0 && first_beat_ns < unready_ns - 18 * 25.0) begin
        fail($sformatf("the first beat was taken at %0.1f ns, before a snapshot that STATUS at %0.1f ns showed without a configuration",
                       first_beat_ns, unready_ns));
      end
      $display("rst_pix_n released: first beat taken after %0d cycles", waited);
    end else begin
      shadow_reset();
      for (int addr = ADDR_PAGE_SIZE; addr <= ADDR_TAG; addr++) begin
        defaults.push_back({24'h0, 8'(addr), shadow[addr]});
      end
      write_config({defaults, case_regs});
      reg_read1(ADDR_PAGES, base_pages);
      reg_read1(ADDR_RECORDS, base_records);
      reg_read1(ADDR_OVERFLOW, base_overflow);
      reg_write1(ADDR_ERRORS, 32'h3F);
      reg_write1(ADDR_IRQ_STATUS, 32'h3);
      wait_tready(5000);

      // writes for the second page, half of them before the first beat when they straddle it
      if (straddle) begin
        while (early.size() < late.size()) begin
          early.push_back(late.pop_front());
        end
        foreach (early[i]) begin
          reg_write1(early[i][39:32], early[i][31:0]);
        end
      end
      u_rec_sink.beats = {};
      u_tag_sink.beats = {};
      source_start(pitch_override >= 0 ? pitch_override : case_meta[7]);
      u_tag_sink.hold = tag_hold;
      u_rec_sink.hold = rec_hold;
    end

    fork
      begin
        if (case_regs_next.size() > 0) begin
          wait (source_index > 0 || !source_on);
          write_config(late);
          config_in_flight = 1'b0;
        end
      end
      begin
        wait (source_index >= source_beats.size() / 2 || !source_on);
        if (middle == MIDDLE_REG_RESET) begin
          register_reset_in_page();
          registers_reset = 1'b1;
        end else if (middle == MIDDLE_PIX_RESET) begin
          pixel_reset_in_page();
        end else begin
          status_in_page();
        end
      end
      begin
        wait_input_sent(idle_limit);
      end
    join

    if (middle == MIDDLE_PIX_RESET) begin
      $display("case %s: abandoned by rst_pix_n after beat %0d", name, source_index);
      source_on = 1'b0;
      cases_abandoned++;
      return;
    end

    wait_outputs();
    source_on = 1'b0;

    // counters, errors and background as the register side last received them
    pages = case_meta[3];
    if (pages > 0) begin
      int polls;
      polls = 0;
      do begin
        reg_read1(ADDR_PAGES, value);
        polls++;
      end while ((value < base_pages || value - base_pages < pages) && polls < 300);
    end else begin
      repeat (100) @(negedge clk_reg);
    end
    wait_pixel_cycles(200);
    if (u_rec_sink.beats.size() != case_rec.size() || u_tag_sink.beats.size() != case_tag.size()) begin
      wait_pixel_cycles(2000);
    end
    compare_records();
    compare_tags();

    error_bits = case_meta[5];
    reg_read1(ADDR_PAGES, value);
    if (value - base_pages != pages) begin
      fail($sformatf("case %s: PAGES rose by %0d, expected %0d", name, value - base_pages, pages));
    end
    reg_read1(ADDR_RECORDS, value);
    if (value - base_records != case_rec.size() / 4) begin
      fail($sformatf("case %s: RECORDS rose by %0d, expected %0d", name, value - base_records, case_rec.size() / 4));
    end
    reg_read1(ADDR_OVERFLOW, value);
    if (value - base_overflow != case_meta[4]) begin
      fail($sformatf("case %s: OVERFLOW rose by %0d, expected %0d", name, value - base_overflow, case_meta[4]));
    end
    reg_read1(ADDR_ERRORS, value);
    if (registers_reset ? (value & ~error_bits) != 0 : value != error_bits) begin
      fail($sformatf("case %s: ERRORS reads %h, expected %h", name, value, error_bits));
    end
    reg_read1(ADDR_STATUS, value);
    if (value[15:8] != case_meta[6][7:0]) begin
      fail($sformatf("case %s: background level %0d, expected %0d", name, value[15:8], case_meta[6][7:0]));
    end
    if (value[1] != frame_in_page || !value[2] || value[0]) begin
      fail($sformatf("case %s: STATUS reads %h, expected busy %0d, configuration held and no commit busy", name, value,
                     frame_in_page));
    end
    reg_read1(ADDR_IRQ_STATUS, value);
    if (!registers_reset && value[1:0] != {error_bits != 0, pages > 0}) begin
      fail($sformatf("case %s: IRQ_STATUS reads %h, expected %h", name, value, {error_bits != 0, pages > 0}));
    end

    if (expect_held && stall_cycles == 0) begin
      fail($sformatf("case %s: the input was never held, so the labeler's lag was not reached", name));
    end
    labeler_idle_check(edges_before);

    $display("case %s: %0d record beats and %0d tag beats checked, %0d stall cycles, widest pitch %0d, %s", name,
             u_rec_sink.beats.size(), u_tag_sink.beats.size(), stall_cycles, widest_pitch,
             errors + u_rec_sink.errors + u_tag_sink.errors == errors_before ? "pass" : "FAIL");
    if (errors + u_rec_sink.errors + u_tag_sink.errors == errors_before) begin
      cases_passed++;
    end
  endtask

  // LABELER IDLE
  // With the case done and no beat offered, the labeler's gated clock, seen at the clock pin of
  // its table macro, must stop within IDLE_SETTLE cycles and then stay stopped for IDLE_WINDOW.
  // The labeler may still be on the page's last rows when the last output is taken, so the
  // window cannot start at once. A clock that never ran in the case fails too, since the check
  // would then watch the wrong pin.
  task automatic labeler_idle_check(input longint edges_before);
    longint last;
    int     quiet;
    int     waited;
    last = sram_256x32_clock_pkg::rising_edges;
    if (last == edges_before) begin
      fail($sformatf("case %s: the labeler's table saw no clock edge while the case ran", case_name));
    end
    quiet = 0;
    waited = 0;
    while (quiet < IDLE_WINDOW && waited < IDLE_SETTLE + IDLE_WINDOW) begin
      @(negedge clk_pix);
      waited++;
      quiet = sram_256x32_clock_pkg::rising_edges == last ? quiet + 1 : 0;
      last = sram_256x32_clock_pkg::rising_edges;
    end
    if (quiet < IDLE_WINDOW) begin
      fail($sformatf("case %s: the labeler's gated clock did not stop for %0d cycles within %0d cycles after the case",
                     case_name, IDLE_WINDOW, IDLE_SETTLE + IDLE_WINDOW));
    end else if (waited - quiet > idle_settle_worst) begin
      idle_settle_worst = waited - quiet;
    end
  endtask

  // RESETS IN A PAGE
  // rst_reg_n alone: the page goes on, the register file reads its reset values and a
  // request in the first cycle after the release is served.
  task automatic register_reset_in_page();
    logic [31:0] results[$];
    wait (!host_busy);
    host_busy = 1'b1;
    @(negedge clk_reg);
    #2.1 rst_reg_n = 1'b0;
    repeat (4) @(negedge clk_reg);
    held_valid = 1'b0;
    shadow_reset();
    @(posedge clk_reg);
    #0.5 rst_reg_n = 1'b1;
    host_now = 1'b1;
    host_busy = 1'b0;
    reg_transfers('{{1'b0, ADDR_PAGE_SIZE, 32'h0}, {1'b0, ADDR_BACKGROUND, 32'h0}, {1'b0, ADDR_PIXEL, 32'h0},
                    {1'b0, ADDR_CLASS_SIZE, 32'h0}, {1'b0, ADDR_CLASS_SHARE, 32'h0}, {1'b0, ADDR_TAG, 32'h0},
                    {1'b0, ADDR_IRQ_ENABLE, 32'h0}, {1'b0, ADDR_ID, 32'h0}}, results);
    for (int i = 0; i < 6; i++) begin
      if (results[i] !== shadow[i + 1]) begin
        fail($sformatf("after rst_reg_n register 0x%02h reads %h, expected its reset value %h", i + 1, results[i], shadow[i + 1]));
      end
    end
    if (results[6] !== 32'h0 || results[7] !== ID_VALUE) begin
      fail($sformatf("after rst_reg_n IRQ_ENABLE reads %h and ID %h", results[6], results[7]));
    end
    // The request rose with the release, just after a rising edge. Two synchronizer edges
    // later the register side leaves reset and samples it at the third.
    if (first_ack_wait != ACK_LATENCY + 3) begin
      fail($sformatf("a request raised with the rst_reg_n release was acked after %0d cycles, not %0d", first_ack_wait,
                     ACK_LATENCY + 3));
    end
    $display("rst_reg_n pulsed at pixel beat %0d, register reset values checked", source_index);
  endtask

  // STATUS halfway through a case. The snapshot may be 16 register cycles old, so busy is
  // expected only when the page began well before the read and goes on after it.
  task automatic status_in_page();
    logic [31:0] value;
    longint      asked;
    bit          page_long;
    asked = pixel_cycle;
    page_long = frame_in_page && asked - frame_page_cycle > 100;
    reg_read1(ADDR_STATUS, value);
    if (page_long && frame_in_page && frame_page_cycle < asked && !value[1]) begin
      fail($sformatf("STATUS reads %h in the middle of a page, without busy", value));
    end
    if (!value[2] || value[0] && !config_in_flight) begin
      fail($sformatf("STATUS reads %h in the middle of a case", value));
    end
  endtask

  // rst_pix_n alone: every valid and s_pix_tready drop while it is low. Both outputs are
  // held first, so that records or tags are waiting when the reset comes.
  task automatic pixel_reset_in_page();
    int waited;
    u_rec_sink.mode = 2;
    u_tag_sink.mode = 2;
    waited = 0;
    while (!(m_rec_tvalid || m_tag_tvalid) && waited < 20000) begin
      @(negedge clk_pix);
      waited++;
    end
    $display("rst_pix_n at beat %0d with m_rec_tvalid %b and m_tag_tvalid %b", source_index, m_rec_tvalid, m_tag_tvalid);
    @(negedge clk_pix);
    #1.3 rst_pix_n = 1'b0;
    source_on = 1'b0;
    repeat (3) begin
      @(negedge clk_pix);
      if (s_pix_tready || m_rec_tvalid || m_tag_tvalid) begin
        fail($sformatf("during rst_pix_n: s_pix_tready %b m_rec_tvalid %b m_tag_tvalid %b", s_pix_tready, m_rec_tvalid,
                       m_tag_tvalid));
      end
    end
    u_rec_sink.mode = 0;
    u_tag_sink.mode = 0;
    received_page_size = held_valid ? held_page_size : PAGE_SIZE_RESET;
  endtask

  // A width written without a commit, then rst_pix_n alone, left low for the case to release.
  // The pixel side must ask for the bundle of the last commit, not the register file.
  task automatic pixel_reset_after_edit();
    logic [31:0] edited;
    edited = shadow[ADDR_PAGE_SIZE];
    edited[12:0] = edited[12:0] + 13'd64;
    reg_write1(ADDR_PAGE_SIZE, edited);
    @(negedge clk_pix);
    #1.3 rst_pix_n = 1'b0;
    repeat (3) begin
      @(negedge clk_pix);
      if (s_pix_tready || m_rec_tvalid || m_tag_tvalid) begin
        fail($sformatf("during rst_pix_n: s_pix_tready %b m_rec_tvalid %b m_tag_tvalid %b", s_pix_tready, m_rec_tvalid,
                       m_tag_tvalid));
      end
    end
    received_page_size = held_valid ? held_page_size : PAGE_SIZE_RESET;
    $display("PAGE_SIZE written as %h without a commit, rst_pix_n pulled low", edited);
  endtask

  // rst_pix_n released while rst_reg_n is still low: no configuration can come, so the input
  // stays refused until the register side is back and has answered.
  task automatic pixel_reset_without_registers();
    wait (!host_busy);
    host_busy = 1'b1;
    @(negedge clk_reg);
    #2.1 rst_reg_n = 1'b0;
    held_valid = 1'b0;
    shadow_reset();
    @(negedge clk_pix);
    #1.3 rst_pix_n = 1'b0;
    repeat (4) @(negedge clk_pix);
    #1.1 rst_pix_n = 1'b1;
    received_page_size = PAGE_SIZE_RESET;
    for (int cycle = 0; cycle < 3000; cycle++) begin
      @(negedge clk_pix);
      if (s_pix_tready) begin
        fail($sformatf("s_pix_tready high %0d cycles after rst_pix_n, with rst_reg_n still low", cycle + 1));
        break;
      end
    end
    @(posedge clk_reg);
    #0.5 rst_reg_n = 1'b1;
    host_busy = 1'b0;
    wait_tready(2000);
    $display("rst_pix_n released under rst_reg_n: input refused for 3,000 cycles");
  endtask

  // REGISTER PORT
  task automatic register_checks();
    logic [31:0] results[$];
    logic [40:0] ops[$];
    logic [31:0] value;

    // reset values, read back to back, unmapped addresses among them
    reg_transfers('{{1'b0, ADDR_ID, 32'h0}, {1'b0, ADDR_PAGE_SIZE, 32'h0}, {1'b0, ADDR_BACKGROUND, 32'h0},
                    {1'b0, ADDR_PIXEL, 32'h0}, {1'b0, ADDR_CLASS_SIZE, 32'h0}, {1'b0, ADDR_CLASS_SHARE, 32'h0},
                    {1'b0, ADDR_TAG, 32'h0}, {1'b0, ADDR_COMMIT, 32'h0}, {1'b0, ADDR_ERRORS, 32'h0},
                    {1'b0, ADDR_IRQ_ENABLE, 32'h0}, {1'b0, ADDR_IRQ_STATUS, 32'h0}, {1'b0, ADDR_PAGES, 32'h0},
                    {1'b0, ADDR_RECORDS, 32'h0}, {1'b0, ADDR_OVERFLOW, 32'h0}, {1'b0, 8'h0F, 32'h0},
                    {1'b0, 8'h10, 32'h0}, {1'b0, 8'h87, 32'h0}, {1'b0, 8'hFF, 32'h0}}, results);
    begin
      logic [31:0] expected[18];
      expected = '{ID_VALUE, shadow[1], shadow[2], shadow[3], shadow[4], shadow[5], shadow[6], 32'h0, 32'h0, 32'h0, 32'h0,
                   32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
      for (int i = 0; i < 18; i++) begin
        if (results[i] !== expected[i]) begin
          fail($sformatf("reset value of access %0d reads %h, expected %h", i, results[i], expected[i]));
        end
      end
    end
    expect_reg(ADDR_STATUS, 32'hFFFF_00FB, 32'h0, "STATUS after reset");

    // writable bits: all ones, then zeros, each written and read back to back
    ops = {};
    for (int addr = ADDR_PAGE_SIZE; addr <= ADDR_TAG; addr++) begin
      ops.push_back({1'b1, 8'(addr), 32'hFFFF_FFFF});
      ops.push_back({1'b0, 8'(addr), 32'h0});
    end
    ops.push_back({1'b1, ADDR_IRQ_ENABLE, 32'hFFFF_FFFF});
    ops.push_back({1'b0, ADDR_IRQ_ENABLE, 32'h0});
    reg_transfers(ops, results);
    begin
      logic [31:0] masks[7];
      masks = '{32'h1FFF_1FFF, 32'h0000_FFFF, 32'h0007_FFFF, 32'h0FFF_0FFF, 32'h0000_FFFF, 32'h00FF_FFFF, 32'h0000_0003};
      for (int i = 0; i < 7; i++) begin
        if (results[2 * i + 1] !== masks[i]) begin
          fail($sformatf("register 0x%02h reads %h after writing ones, expected %h", ops[2 * i][39:32], results[2 * i + 1], masks[i]));
        end
      end
    end
    ops = {};
    for (int addr = ADDR_PAGE_SIZE; addr <= ADDR_TAG; addr++) begin
      ops.push_back({1'b1, 8'(addr), 32'h0});
    end
    ops.push_back({1'b1, ADDR_IRQ_ENABLE, 32'h0});
    for (int addr = ADDR_PAGE_SIZE; addr <= ADDR_TAG; addr++) begin
      ops.push_back({1'b0, 8'(addr), 32'h0});
    end
    ops.push_back({1'b0, ADDR_IRQ_ENABLE, 32'h0});
    reg_transfers(ops, results);
    for (int i = 7; i < 14; i++) begin
      if (results[i] !== 32'h0) begin
        fail($sformatf("register 0x%02h reads %h after writing zeros", ops[i][39:32], results[i]));
      end
    end

    // read-only and unmapped registers ignore writes
    reg_transfers('{{1'b1, ADDR_ID, 32'h0}, {1'b1, ADDR_STATUS, 32'hFFFF_FFFF}, {1'b1, ADDR_PAGES, 32'h1234},
                    {1'b1, ADDR_RECORDS, 32'h1234}, {1'b1, ADDR_OVERFLOW, 32'h1234}, {1'b1, 8'h0F, 32'hFFFF_FFFF},
                    {1'b1, 8'h40, 32'hFFFF_FFFF}, {1'b0, ADDR_ID, 32'h0}, {1'b0, ADDR_PAGES, 32'h0},
                    {1'b0, ADDR_RECORDS, 32'h0}, {1'b0, ADDR_OVERFLOW, 32'h0}, {1'b0, 8'h0F, 32'h0},
                    {1'b0, 8'h40, 32'h0}}, results);
    if (results[7] !== ID_VALUE || results[8] !== 0 || results[9] !== 0 || results[10] !== 0 || results[11] !== 0 || results[12] !== 0) begin
      fail($sformatf("read-only or unmapped registers took a write: ID %h PAGES %h RECORDS %h OVERFLOW %h 0x0F %h 0x40 %h",
                     results[7], results[8], results[9], results[10], results[11], results[12]));
    end

    // defaults again, committed, with alternating read and write back to back
    shadow_reset();
    ops = {};
    for (int addr = ADDR_PAGE_SIZE; addr <= ADDR_TAG; addr++) begin
      ops.push_back({1'b1, 8'(addr), shadow[addr]});
      ops.push_back({1'b0, 8'(addr), 32'h0});
    end
    reg_transfers(ops, results);
    for (int i = 0; i < 6; i++) begin
      if (results[2 * i + 1] !== shadow[i + 1]) begin
        fail($sformatf("register 0x%02h reads %h right after writing %h", i + 1, results[2 * i + 1], shadow[i + 1]));
      end
    end
    // commit busy reads 1 from the next transfer and clears within 16 cycles of the ack
    reg_transfers('{{1'b1, ADDR_COMMIT, 32'h0}, {1'b0, ADDR_COMMIT, 32'h0}, {1'b0, ADDR_STATUS, 32'h0},
                    {1'b0, ADDR_COMMIT, 32'h0}, {1'b0, ADDR_COMMIT, 32'h0}, {1'b0, ADDR_COMMIT, 32'h0},
                    {1'b0, ADDR_COMMIT, 32'h0}, {1'b0, ADDR_COMMIT, 32'h0}}, results);
    if (!results[1][0] || !results[2][0]) begin
      fail($sformatf("COMMIT reads %h and STATUS %h right after a commit", results[1], results[2]));
    end
    if (results[6][0] || results[7][0]) begin
      fail("commit busy still set 18 cycles after the COMMIT write was acknowledged");
    end
    wait_commit_idle();
    wait_tready(5000);

    // an outside-page beat raises its error, which clears by writing one
    source_beats = '{{1'b1, 2'b00, 16'hFFFF}};
    source_start(0);
    wait_input_sent(2000);
    source_on = 1'b0;
    wait_error(1 << ERR_OUTSIDE_PAGE);
    expect_reg(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h2, "IRQ_STATUS after an outside-page beat");
    if (reg_irq) begin
      fail("reg_irq high with IRQ_ENABLE clear");
    end
    reg_write1(ADDR_ERRORS, 32'h2F);
    expect_reg(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h10, "ERRORS after writing ones to other bits");
    reg_write1(ADDR_IRQ_ENABLE, 32'h2);
    if (!irq_at_ack) begin
      fail("reg_irq low in the acknowledge cycle of enabling a pending error");
    end
    reg_transfers('{{1'b1, ADDR_ERRORS, 32'h10}, {1'b1, ADDR_IRQ_STATUS, 32'h2}}, results);
    if (irq_at_ack) begin
      fail("reg_irq high in the acknowledge cycle of clearing IRQ_STATUS");
    end
    reg_transfers('{{1'b0, ADDR_ERRORS, 32'h0}, {1'b0, ADDR_IRQ_STATUS, 32'h0}}, results);
    if (results[0] !== 0 || results[1] !== 0) begin
      fail($sformatf("after clearing, ERRORS reads %h and IRQ_STATUS %h", results[0], results[1]));
    end
    if (reg_irq) begin
      fail("reg_irq still high after IRQ_STATUS was cleared");
    end

    // one white 16 x 1 page: a page-done event, one all-background tag beat
    reg_write1(ADDR_IRQ_ENABLE, 32'h1);
    reg_transfers('{{1'b1, ADDR_PAGE_SIZE, 32'h0001_0010}, {1'b1, ADDR_COMMIT, 32'h1}}, results);
    wait_commit_idle();
    for (int pass = 0; pass < 2; pass++) begin
      u_tag_sink.beats = {};
      u_rec_sink.beats = {};
      source_beats = {};
      for (int i = 0; i < 8; i++) begin
        source_beats.push_back({i == 7, i == 0, i == 0, 16'hFFFF});
      end
      wait_tready(5000);
      source_start(0);
      wait_input_sent(2000);
      source_on = 1'b0;
      wait_reg_cycles(300);
      if (u_tag_sink.beats.size() != 1 || u_tag_sink.beats[0] !== {1'b1, 32'h0} || u_rec_sink.beats.size() != 0) begin
        fail($sformatf("white 16 x 1 page gave %0d tag beats (first %h) and %0d record beats, expected one all-background tag beat",
                       u_tag_sink.beats.size(), u_tag_sink.beats.size() > 0 ? u_tag_sink.beats[0] : 33'h0,
                       u_rec_sink.beats.size()));
      end
      expect_reg(ADDR_PAGES, 32'hFFFF_FFFF, pass + 1, "PAGES after the white page");
      expect_reg(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h1, "IRQ_STATUS after the white page");
      if (reg_irq != (pass == 0)) begin
        fail($sformatf("reg_irq is %b after page %0d with IRQ_ENABLE %0d", reg_irq, pass + 1, pass == 0));
      end
      if (pass == 1) begin
        reg_write1(ADDR_IRQ_ENABLE, 32'h1);
        if (!irq_at_ack) begin
          fail("reg_irq low in the acknowledge cycle of enabling a pending page-done event");
        end
      end
      reg_write1(ADDR_IRQ_STATUS, 32'h1);
      if (irq_at_ack || reg_irq) begin
        fail("reg_irq still high after the page-done event was cleared");
      end
      reg_write1(ADDR_IRQ_ENABLE, 32'h0);
    end
    expect_reg(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS after the white pages");

    // a commit while one is in flight is queued, and the last configuration wins
    reg_transfers('{{1'b1, ADDR_COMMIT, 32'h1}, {1'b1, ADDR_COMMIT, 32'h1}, {1'b0, ADDR_COMMIT, 32'h0}}, results);
    if (!results[2][0]) begin
      fail("COMMIT reads not busy right after two commits");
    end
    wait_commit_idle();
    $display("register checks done, longest ack wait %0d cycles", longest_ack_wait);
  endtask

  task automatic wait_error(input logic [31:0] bits);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_read1(ADDR_ERRORS, value);
      polls++;
    end while (value != bits && polls < 100);
    if (value != bits) begin
      fail($sformatf("ERRORS reads %h, expected %h", value, bits));
    end
  endtask

  task automatic wait_reg_cycles(int count);
    repeat (count) @(negedge clk_reg);
  endtask

  // RUNS
  typedef struct {
    string   name;
    int      pitch;                  // overrides the case's pitch when not negative
    int      classes;                // class thresholds of the bench's own, 1 at boundaries, 2 above 256
    int      tag_hold;               // cycles m_tag_tready stays low from the first beat
    int      rec_hold;               // cycles m_rec_tready stays low from the first beat
    bit      reset_first;            // both resets before the case, rst_reg_n released last
    bit      edit_reset;             // a width written without commit, then rst_pix_n alone
    bit      expect_held;            // the input must be held at least once
    bit      straddle;
    middle_t middle;
    int      rec_mode;
    int      tag_mode;
  } step_t;

  step_t   steps[$];
  longint  watchdog_ns = 50_000_000;
  bit      workload_figures = 1'b0;
  bit      register_run = 1'b0;
  int      seed = 1;
  int      tag_long_stop = 40000;

  function automatic step_t step(string name, bit straddle = 0, middle_t middle = MIDDLE_NONE, int rec_mode = 0,
                                 int tag_mode = 0);
    step_t s;
    s.name = name;
    s.pitch = -1;
    s.classes = 0;
    s.tag_hold = 0;
    s.rec_hold = 0;
    s.reset_first = 0;
    s.edit_reset = 0;
    s.expect_held = 0;
    s.straddle = straddle;
    s.middle = middle;
    s.rec_mode = rec_mode;
    s.tag_mode = tag_mode;
    return s;
  endfunction

  function automatic bit plan(string test);
    case (test)
      "workload": begin
        steps.push_back(step("workload"));
        workload_figures = 1'b1;
      end
      "shapes": begin
        steps.push_back(step("shapes"));
        steps.push_back(step("path_compress"));
      end
      "exhaust": begin
        steps.push_back(step("exhaust"));
        steps.push_back(step("exhaust_upper"));
        steps.push_back(step("exhaust_chain"));
        steps.push_back(step("exhaust_pair"));
        steps.push_back(step("exhaust_close"));
      end
      "classes": begin
        // Replays with class thresholds of the bench's own, as fast as the block takes them.
        steps.push_back(step("workload"));
        steps.push_back(step("workload"));
        steps[0].classes = 1;
        steps[1].classes = 2;
        steps[0].pitch = 0;
        steps[1].pitch = 0;
      end
      "framing": begin
        // The second pass leaves time between lines, so that a page start can also arrive
        // while s_pix_tready is high.
        steps.push_back(step("framing"));
        steps.push_back(step("framing"));
        steps[1].pitch = 1500;
      end
      "pages": begin
        steps.push_back(step("pages"));
        steps.push_back(step("pages_tiny"));
        steps.push_back(step("page_turn"));
      end
      "shortlines": begin
        steps.push_back(step("shortlines", 0, MIDDLE_NONE, 0, 1));
        tag_long_stop = 3000;
      end
      "big": begin
        // The tag output is held until its buffer is full and the tagger must wait for room.
        steps.push_back(step("big"));
        steps.push_back(step("merge"));
        steps.push_back(step("merge_pieces"));
        steps[0].tag_hold = 120000;
      end
      "backpressure": begin
        steps.push_back(step("many", 0, MIDDLE_NONE, 1, 1));
        steps.push_back(step("pages", 0, MIDDLE_NONE, 1, 1));
        idle_limit = 100000;

        // The record output stays stopped over many passes, so that one pass ends with a close
        // still waiting in the statistics and the next pass has to hold its merges.
        steps.push_back(step("pass_wait"));
        steps[2].rec_hold = 30000;

        // The record output stops until shortly before the first line of cell row 24 is due, so
        // that the pass before row 23 waits for room with its dots. The labeler then starts row
        // 23 late, and its searches along the arches' chains stall it for over a line.
        steps.push_back(step("labeler_lag"));
        steps[3].rec_hold = 68300;
        steps[3].expect_held = 1'b1;
      end
      "commit": begin
        steps.push_back(step("commit", 1));
      end
      "resets": begin
        steps.push_back(step("framing", 0, MIDDLE_PIX_RESET));
        steps.push_back(step("framing"));
        steps.push_back(step("framing"));
        steps.push_back(step("commit", 0, MIDDLE_REG_RESET));
        steps.push_back(step("pages_tiny"));
        steps[2].edit_reset = 1'b1;
        steps[4].reset_first = 1'b1;
      end
      "regs": begin
        register_run = 1'b1;
        steps.push_back(step("pages_tiny"));
      end
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  initial begin
    string only;
    shadow_reset();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    if (!plan(test_name)) begin
      $display("BENCH FAIL unknown test '%s'", test_name);
      $finish;
    end
    if ($value$plusargs("case=%s", only)) begin
      foreach (steps[i]) begin
        steps[i].name = only;
      end
    end
    u_rec_sink.name = "m_rec";
    u_tag_sink.name = "m_tag";
    u_rec_sink.seed = 32'h1234_5677 + seed;
    u_tag_sink.seed = 32'h8765_4321 + seed;
    u_tag_sink.long_stop = tag_long_stop;

    // POWER-ON RESET
    // A flop behind a clock gate sees no clock edge while reset is low, so a reset that is
    // low from time zero never reaches it in simulation. Both resets therefore fall at 1 ns,
    // before the first clock edge, and reach every flop at once through the scan-mode bypass
    // of the synchronizers; scan_mode drops 1 ns later while they are held.
    #1 rst_pix_n = 1'b0;
    rst_reg_n = 1'b0;
    armed = 1'b1;
    #1 scan_mode = 1'b0;
    repeat (4) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_pix);
    rst_pix_n = 1'b1;
    wait_tready(5000);
    if (sram_256x32_clock_pkg::instances != 1) begin
      fail($sformatf("%0d instances of the 256x32 macro, expected the labeler's table alone",
                     sram_256x32_clock_pkg::instances));
    end

    if (register_run) begin
      register_checks();
    end
    foreach (steps[i]) begin
      u_rec_sink.mode = steps[i].rec_mode;
      u_tag_sink.mode = steps[i].tag_mode;
      pitch_override = steps[i].pitch;
      class_replay = steps[i].classes;
      tag_hold = steps[i].tag_hold;
      rec_hold = steps[i].rec_hold;
      expect_held = steps[i].expect_held;
      if (steps[i].reset_first) begin
        pixel_reset_without_registers();
      end
      if (steps[i].edit_reset) begin
        pixel_reset_after_edit();
      end
      run_case(steps[i].name, i > 0 && steps[i - 1].middle == MIDDLE_PIX_RESET || steps[i].edit_reset, steps[i].straddle,
               steps[i].middle);
      u_rec_sink.mode = 0;
      u_tag_sink.mode = 0;
    end

    if (workload_figures) begin
      $display("FIGURE stall_cycles %0d", stall_cycles);
      $display("FIGURE line_pitch_cycles %0d", widest_pitch);
      $display("FIGURE line_pixels %0d", 2 * widest_line);
      $display("FIGURE lines %0d", source_lines);
      $display("FIGURE workload_start_ns %0d", longint'(first_beat_cycle * 2.0 * pix_half_ns));
      $display("FIGURE workload_end_ns %0d", longint'((u_rec_sink.last_beat_cycle > u_tag_sink.last_beat_cycle ?
                                                        u_rec_sink.last_beat_cycle : u_tag_sink.last_beat_cycle) * 2.0 * pix_half_ns));
    end
    errors += u_rec_sink.errors + u_tag_sink.errors;
    $display("%s: %0d of %0d cases passed, longest stops %0d (m_rec) and %0d (m_tag) cycles, labeler stopped %0d cycles after a case at most",
             test_name, cases_passed, steps.size() - cases_abandoned, u_rec_sink.longest_stop, u_tag_sink.longest_stop,
             idle_settle_worst);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #1;
    #(watchdog_ns * 1.0);
    $display("BENCH FAIL %s: watchdog at %0d ns, case %s, beat %0d of %0d, %0d record and %0d tag beats", test_name, watchdog_ns,
             case_name, source_index, source_beats.size(), u_rec_sink.beats.size(), u_tag_sink.beats.size());
    $finish;
  end

endmodule
