module seg_tb_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tvalid,
  output logic        tready,
  input  logic [31:0] tdata,
  input  logic        tlast
);

  timeunit 1ns;
  timeprecision 1ps;

  // SETTINGS, WRITTEN BY THE BENCH
  int unsigned mode = 0;             // 0 always ready, 1 random with stops, 2 never ready
  int unsigned seed = 1;
  int unsigned long_stop = 20000;    // cycles, upper end of a long stop
  int unsigned hold = 0;             // cycles held low before the pattern resumes
  string       name = "stream";

  // RESULTS
  logic [32:0] beats[$];             // {tlast, tdata} as taken
  int          errors = 0;
  longint      cycle = 0;
  longint      last_beat_cycle = 0;
  int unsigned longest_stop = 0;
  longint      stopped_cycles = 0;

  // PATTERN STATE
  logic        phase_run = 1'b1;
  int unsigned phase_left = 0;
  int unsigned stop_length = 0;
  logic        held = 1'b0;
  logic [32:0] held_beat;

  initial tready = 1'b0;

  function automatic int unsigned next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int unsigned pick(int unsigned low, int unsigned high);
    return low + next_random() % (high - low + 1);
  endfunction

  // Runs of mostly-ready cycles alternate with stops; one stop in three is long enough
  // to fill the block's output buffer and reach back to the input.
  function automatic logic pattern_ready();
    if (hold > 0) begin
      hold--;
      return 1'b0;
    end
    if (mode != 1) begin
      return mode == 0;
    end
    if (phase_left == 0) begin
      phase_run = !phase_run;
      if (phase_run) begin
        phase_left = pick(100, 3000);
      end else if (pick(0, 2) == 0) begin
        phase_left = pick(long_stop / 4, long_stop);
      end else begin
        phase_left = pick(4, 300);
      end
    end
    phase_left--;
    return phase_run ? (pick(0, 3) != 0) : 1'b0;
  endfunction

  // TRANSFERS
  // Inputs change at the falling edge, so the decision made here is the one the
  // block sees at the next rising edge.
  always @(negedge clk) begin
    cycle++;
    if (!rst_n) begin
      held = 1'b0;
      tready = 1'b0;
      stop_length = 0;
    end else begin
      if (held && !(tvalid && {tlast, tdata} == held_beat)) begin
        errors++;
        $display("ERROR %s: beat %0d changed or was withdrawn before it was taken (held %h, now valid %b data %h)",
                 name, beats.size(), held_beat, tvalid, {tlast, tdata});
      end
      tready = pattern_ready();
      if (tready) begin
        stop_length = 0;
      end else begin
        stop_length++;
        stopped_cycles++;
        if (stop_length > longest_stop) begin
          longest_stop = stop_length;
        end
      end
      if (tvalid && tready) begin
        beats.push_back({tlast, tdata});
        last_beat_cycle = cycle;
      end
      held = tvalid && !tready;
      held_beat = {tlast, tdata};
    end
  end

endmodule
