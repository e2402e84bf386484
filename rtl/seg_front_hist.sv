// Background histogram: two banks of 256 bins, the mode search and the bank clear.
module seg_front_hist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic [7:0]  sample_bin,
  input  logic        sample_bank,
  input  logic        search_start,
  input  logic        search_bank,
  input  logic        clear_start,
  input  logic        page_start,
  output logic        search_busy,
  output logic        mode_found,
  output logic [7:0]  mode_level,
  output logic        clean,
  output logic        hist_p0_enable,
  output logic [8:0]  hist_p0_addr,
  output logic [31:0] hist_p0_wdata,
  output logic        hist_p1_enable,
  output logic [8:0]  hist_p1_addr,
  input  logic [19:0] hist_p1_rdata
);

  localparam int COUNT_BITS = 20;              // 255 lines of 2,560 samples fit

  // COUNT PIPELINE
  logic [8:0]            sample_addr;
  logic                  read_conflict;
  logic                  h1_valid;
  logic [8:0]            h1_addr;
  logic                  h2_valid;
  logic [8:0]            h2_addr;
  logic                  h2_from_w1;
  logic                  h2_from_w2;
  logic                  w1_valid;
  logic [8:0]            w1_addr;
  logic [COUNT_BITS-1:0] w1_count;
  logic [COUNT_BITS-1:0] w2_count;
  logic [COUNT_BITS-1:0] h2_base;
  logic [COUNT_BITS-1:0] h2_count;
  logic                  count_idle;

  // MODE SEARCH AND CLEAR
  logic                  search_issue;
  logic                  search_issued_all;
  logic [7:0]            search_next;
  logic                  search_bank_q;
  logic                  s1_valid;
  logic [7:0]            s1_bin;
  logic                  s2_valid;
  logic [7:0]            s2_bin;
  logic [COUNT_BITS-1:0] best_count;
  logic                  clear_pending;
  logic                  clear_busy;
  logic [8:0]            clear_addr;

  assign sample_addr = {sample_bank, sample_bin};

  // The write of the sample two ahead lands in this cycle, so a read of the same bin is dropped
  // and the count is taken from the forwarding register instead.
  assign read_conflict = h2_valid & (h2_addr == sample_addr);

  assign count_idle = ~sample_valid & ~h1_valid & ~h2_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h1_valid <= 1'b0;
      h2_valid <= 1'b0;
      w1_valid <= 1'b0;
    end else begin
      h1_valid <= sample_valid;
      h2_valid <= h1_valid;
      w1_valid <= h2_valid;
    end
  end

  always_ff @(posedge clk) begin
    h1_addr <= sample_addr;
    h2_addr <= h1_addr;
    h2_from_w1 <= h2_valid & (h2_addr == h1_addr);
    h2_from_w2 <= w1_valid & (w1_addr == h1_addr);
    w1_addr <= h2_addr;
    w1_count <= h2_count;
    w2_count <= w1_count;
  end

  // Forwarding follows the two writes issued after this sample's read.
  always_comb begin
    if (h2_from_w1) begin
      h2_base = w1_count;
    end else if (h2_from_w2) begin
      h2_base = w2_count;
    end else begin
      h2_base = hist_p1_rdata;
    end
  end

  assign h2_count = h2_base + 1'b1;

  // MODE SEARCH
  // Reads only while the count pipeline is empty, so the last writes of the band have landed
  // before their bins are read.
  assign search_issue = search_busy & ~search_issued_all & count_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_busy <= 1'b0;
      search_issued_all <= 1'b0;
      search_next <= 8'd0;
      search_bank_q <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      best_count <= '0;
      mode_found <= 1'b0;
      mode_level <= 8'd0;
    end else begin
      s1_valid <= search_issue;
      s2_valid <= s1_valid;

      if (search_start) begin
        search_busy <= 1'b1;
        search_issued_all <= 1'b0;
        search_next <= 8'd0;
        search_bank_q <= search_bank;
        best_count <= '0;
        mode_found <= 1'b0;
      end else if (clear_start) begin
        search_busy <= 1'b0;
      end else begin
        if (search_issue) begin
          search_next <= search_next + 1'b1;
          search_issued_all <= (search_next == 8'd255);
        end
        if (s2_valid & (hist_p1_rdata > best_count)) begin
          best_count <= hist_p1_rdata;
          mode_level <= s2_bin;
          mode_found <= 1'b1;
        end
        if (s2_valid & (s2_bin == 8'd255)) begin
          search_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    s1_bin <= search_next;
    s2_bin <= s1_bin;
  end

  // BANK CLEAR
  // Both banks are cleared after reset and after every page end, once the count and search
  // pipelines have drained.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b1;
      clear_busy <= 1'b0;
      clear_addr <= 9'd0;
      clean <= 1'b0;
    end else begin
      if (clear_start) begin
        clear_pending <= 1'b1;
      end else if (clear_pending & count_idle & ~s1_valid & ~s2_valid) begin
        clear_pending <= 1'b0;
        clear_busy <= 1'b1;
        clear_addr <= 9'd0;
      end else if (clear_busy) begin
        clear_addr <= clear_addr + 1'b1;
        if (clear_addr == 9'd511) begin
          clear_busy <= 1'b0;
          clean <= 1'b1;
        end
      end

      if (page_start) begin
        clean <= 1'b0;
      end
    end
  end

  // RAM PORTS
  // Port 1 reads counts and search bins, and port 0 writes counts and zeros. The three writers never
  // overlap, because a search read excludes a count read two cycles earlier and the clear waits for
  // both pipelines.
  assign hist_p1_enable = (sample_valid & ~read_conflict) | search_issue;
  assign hist_p1_addr = sample_valid ? sample_addr : {search_bank_q, search_next};

  assign hist_p0_enable = h2_valid | s2_valid | clear_busy;

  always_comb begin
    if (h2_valid) begin
      hist_p0_addr = h2_addr;
      hist_p0_wdata = {{(32 - COUNT_BITS){1'b0}}, h2_count};
    end else if (s2_valid) begin
      hist_p0_addr = {search_bank_q, s2_bin};
      hist_p0_wdata = 32'd0;
    end else begin
      hist_p0_addr = clear_addr;
      hist_p0_wdata = 32'd0;
    end
  end

endmodule
