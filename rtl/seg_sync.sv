// Reset synchronizers and the configuration and status handshakes between clk_reg and clk_pix.
module seg_sync
  import seg_pkg::*;
(
  // CLOCKS, RESETS AND TEST
  input  logic                 clk_pix,
  input  logic                 rst_pix_n,
  input  logic                 clk_reg,
  input  logic                 rst_reg_n,
  input  logic                 scan_mode,
  output logic                 pix_rst_n,
  output logic                 reg_rst_n,

  // REGISTER SIDE
  input  config_t              reg_cfg,
  input  logic                 reg_commit,
  output logic                 reg_commit_busy,
  output status_t              reg_status,
  output logic                 reg_status_valid,

  // PIXEL SIDE
  output config_t              cfg,
  output logic                 cfg_ready,
  input  logic                 start_held,
  input  logic                 cfg_apply,
  input  logic                 page_done_pulse,
  input  logic                 record_sent_pulse,
  input  logic                 overflow_cell_pulse,
  input  logic [ERR_COUNT-1:0] error_pulse,
  input  logic [7:0]           background,
  input  logic                 busy
);

  // RESETS
  seg_reset_sync u_pix_reset (
    .clk       (clk_pix),
    .rst_in_n  (rst_pix_n),
    .scan_mode (scan_mode),
    .rst_out_n (pix_rst_n)
  );

  seg_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_out_n (reg_rst_n)
  );

  // HANDSHAKE RESETS
  // Either reset clears both ends of every handshake. A handshake is a loop of two synchronizers and
  // an inversion, so a reset of one end alone would leave extra edges circulating in it for good, and
  // the held data could then change while the far side still sees its request up. The copies,
  // counters and events stay on their own domain's reset.
  logic link_rst_n;
  logic pix_link_rst_n;
  logic reg_link_rst_n;

  assign link_rst_n = rst_pix_n & rst_reg_n;

  seg_reset_sync u_pix_link_reset (
    .clk       (clk_pix),
    .rst_in_n  (link_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (pix_link_rst_n)
  );

  seg_reset_sync u_reg_link_reset (
    .clk       (clk_reg),
    .rst_in_n  (link_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (reg_link_rst_n)
  );

  // No transfer starts while the link is in reset, so events and commits wait for it.
  logic pix_link_up;
  logic reg_link_up;

  always_ff @(posedge clk_pix or negedge pix_link_rst_n) begin
    if (!pix_link_rst_n) begin
      pix_link_up <= 1'b0;
    end else begin
      pix_link_up <= 1'b1;
    end
  end

  always_ff @(posedge clk_reg or negedge reg_link_rst_n) begin
    if (!reg_link_rst_n) begin
      reg_link_up <= 1'b0;
    end else begin
      reg_link_up <= 1'b1;
    end
  end

  // HANDSHAKE LEVELS
  logic cfg_req;            // clk_reg, held bundle on offer
  logic cfg_req_seen;       // clk_pix
  logic cfg_ack;            // clk_pix
  logic cfg_ack_seen;       // clk_reg
  logic fetch_req;          // clk_pix, fresh copy wanted
  logic fetch_req_seen;     // clk_reg
  logic fetch_ack;          // clk_reg
  logic fetch_ack_seen;     // clk_pix
  logic status_req;         // clk_pix, status bundle on offer
  logic status_req_seen;    // clk_reg
  logic status_ack;         // clk_reg
  logic status_ack_seen;    // clk_pix

  seg_sync_bit u_cfg_req_sync (
    .clk   (clk_pix),
    .rst_n (pix_link_rst_n),
    .d     (cfg_req),
    .q     (cfg_req_seen)
  );

  seg_sync_bit u_cfg_ack_sync (
    .clk   (clk_reg),
    .rst_n (reg_link_rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_seen)
  );

  seg_sync_bit u_fetch_req_sync (
    .clk   (clk_reg),
    .rst_n (reg_link_rst_n),
    .d     (fetch_req),
    .q     (fetch_req_seen)
  );

  seg_sync_bit u_fetch_ack_sync (
    .clk   (clk_pix),
    .rst_n (pix_link_rst_n),
    .d     (fetch_ack),
    .q     (fetch_ack_seen)
  );

  seg_sync_bit u_status_req_sync (
    .clk   (clk_reg),
    .rst_n (reg_link_rst_n),
    .d     (status_req),
    .q     (status_req_seen)
  );

  seg_sync_bit u_status_ack_sync (
    .clk   (clk_pix),
    .rst_n (pix_link_rst_n),
    .d     (status_ack),
    .q     (status_ack_seen)
  );

  // CONFIGURATION, REGISTER SIDE
  // rst_pix_n clears the link flip-flops at any time, so every decision that reads them is taken into
  // one flip-flop on the register reset (cfg_start, commit_sending, fetch_pending), and the held bundle
  // follows that flip-flop. A start decided just before such a reset still loads the whole bundle, which
  // the pixel side then fetches after its release.
  // cfg_start is decided from the commit about to be pending, so a commit from idle still starts in
  // the cycle after its write.
  config_t held_cfg;        // loaded only by a commit, never reset
  logic    held_valid;
  logic    commit_pending;
  logic    commit_sending;
  logic    fetch_pending;
  logic    cfg_idle;
  logic    cfg_start;       // transfer starts in this cycle
  logic    cfg_start_next;
  logic    commit_pending_next;
  logic    commit_sending_next;

  assign cfg_idle = !cfg_req && !cfg_ack_seen;
  assign commit_pending_next = reg_commit || (commit_pending && !cfg_start);
  assign cfg_start_next = reg_link_up && cfg_idle && !cfg_start && (commit_pending_next || fetch_pending);

  always_comb begin
    commit_sending_next = commit_sending;
    if (cfg_start) begin
      commit_sending_next = commit_pending;
    end else if (cfg_idle) begin
      commit_sending_next = 1'b0;
    end
  end

  assign reg_commit_busy = commit_pending || commit_sending;

  always_ff @(posedge clk_reg or negedge reg_link_rst_n) begin
    if (!reg_link_rst_n) begin
      fetch_ack <= 1'b0;
      cfg_req <= 1'b0;
    end else begin
      fetch_ack <= fetch_req_seen;
      if (cfg_start) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_seen) begin
        cfg_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      cfg_start <= 1'b0;
      fetch_pending <= 1'b0;
      commit_pending <= 1'b0;
      commit_sending <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      cfg_start <= cfg_start_next;
      fetch_pending <= (fetch_req_seen && !fetch_ack) || (fetch_pending && !cfg_start);
      commit_pending <= commit_pending_next;
      commit_sending <= commit_sending_next;
      if (cfg_start && commit_pending) begin
        held_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_reg) begin
    if (cfg_start && commit_pending) begin
      held_cfg <= reg_cfg;
    end
  end

  // CONFIGURATION, PIXEL SIDE
  // The valid bit is taken one cycle ahead of the bundle. A register reset can clear it during the
  // transfer, and the registered copy then decides for every bit of the bundle at once.
  config_t received_cfg;
  config_t start_cfg;       // received copy of the last page start
  logic    cfg_take;
  logic    cfg_taken;
  logic    taken_valid;

  assign cfg_take = cfg_req_seen && !cfg_ack;

  always_ff @(posedge clk_pix or negedge pix_link_rst_n) begin
    if (!pix_link_rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_seen;
    end
  end

  always_ff @(posedge clk_pix or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      cfg_taken <= 1'b0;
      taken_valid <= 1'b0;
      cfg_ready <= 1'b0;
      received_cfg <= CONFIG_RESET;
      cfg <= CONFIG_RESET;
    end else begin
      cfg_taken <= cfg_take;
      if (cfg_take) begin
        taken_valid <= held_valid;
      end
      if (cfg_taken) begin
        cfg_ready <= 1'b1;
      end
      if (cfg_taken && taken_valid) begin
        received_cfg <= held_cfg;
      end
      if (cfg_apply) begin
        cfg <= start_cfg;
      end
    end
  end

  // The start copy trails the received one by a cycle and stops while a cutting page start is held, so
  // it is the received copy of the cycle that took the page's first beat when cfg_apply loads it. A
  // bundle that arrives during the hold waits in the received copy for the page after.
  always_ff @(posedge clk_pix) begin
    if (!start_held) begin
      start_cfg <= received_cfg;
    end
  end

  // FRESH COPY REQUEST
  // The request is repeated until a copy arrives, because a register reset can drop the answer.
  always_ff @(posedge clk_pix or negedge pix_link_rst_n) begin
    if (!pix_link_rst_n) begin
      fetch_req <= 1'b0;
    end else if (fetch_req) begin
      fetch_req <= !fetch_ack_seen;
    end else begin
      fetch_req <= !cfg_ready && !fetch_ack_seen;
    end
  end

  // STATUS, PIXEL SIDE
  logic [31:0]          pages;
  logic [31:0]          records;
  logic [31:0]          overflow_cells;
  logic                 page_done_pending;
  logic [ERR_COUNT-1:0] error_pending;
  status_t              held_status;
  logic                 snapshot;       // snapshot taken in this cycle
  logic                 snapshot_next;

  // rst_reg_n clears the link flip-flops of this side at any time, so the snapshot is decided a cycle
  // ahead in one flip-flop on the pixel reset, and the whole snapshot follows it.
  assign snapshot_next = pix_link_up && !status_req && !status_ack_seen && !snapshot;

  always_ff @(posedge clk_pix or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pages <= '0;
      records <= '0;
      overflow_cells <= '0;
    end else begin
      if (page_done_pulse) begin
        pages <= pages + 32'd1;
      end
      if (record_sent_pulse) begin
        records <= records + 32'd1;
      end
      if (overflow_cell_pulse) begin
        overflow_cells <= overflow_cells + 32'd1;
      end
    end
  end

  always_ff @(posedge clk_pix or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      snapshot <= 1'b0;
    end else begin
      snapshot <= snapshot_next;
    end
  end

  always_ff @(posedge clk_pix or negedge pix_link_rst_n) begin
    if (!pix_link_rst_n) begin
      status_req <= 1'b0;
    end else if (snapshot) begin
      status_req <= 1'b1;
    end else if (status_ack_seen) begin
      status_req <= 1'b0;
    end
  end

  // Events of the snapshot cycle stay pending for the next bundle.
  always_ff @(posedge clk_pix or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      page_done_pending <= 1'b0;
      error_pending <= '0;
    end else if (snapshot) begin
      page_done_pending <= page_done_pulse;
      error_pending <= error_pulse;
    end else begin
      page_done_pending <= page_done_pending || page_done_pulse;
      error_pending <= error_pending | error_pulse;
    end
  end

  always_ff @(posedge clk_pix) begin
    if (snapshot) begin
      held_status.pages <= pages;
      held_status.records <= records;
      held_status.overflow_cells <= overflow_cells;
      held_status.background <= background;
      held_status.busy <= busy;
      held_status.configured <= cfg_ready;
      held_status.page_done <= page_done_pending;
      held_status.errors <= error_pending;
    end
  end

  // STATUS, REGISTER SIDE
  // As on the pixel side, the snapshot is taken one cycle after its request is seen, so that one
  // flip-flop decides for all of it while rst_pix_n can clear the request.
  logic status_take;
  logic status_taken;

  assign status_take = status_req_seen && !status_ack;

  always_ff @(posedge clk_reg or negedge reg_link_rst_n) begin
    if (!reg_link_rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_seen;
    end
  end

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      status_taken <= 1'b0;
      reg_status_valid <= 1'b0;
      reg_status <= '0;
    end else begin
      status_taken <= status_take;
      reg_status_valid <= status_taken;
      if (status_taken) begin
        reg_status <= held_status;
      end
    end
  end

endmodule
