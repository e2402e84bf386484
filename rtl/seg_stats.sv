// Statistics records of the live labels, updated per cell and merged, cleared and closed on command.
module seg_stats #(
  parameter int LIVE_LABELS = 512
) (
  input  logic        clk,
  // The checks sample the reset as well, which is harmless.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,

  input  logic        upd_valid,
  input  logic [8:0]  upd_label,
  input  logic [11:0] upd_x,
  input  logic [11:0] upd_y,
  input  logic [2:0]  upd_edges,
  input  logic        upd_halftone,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [1:0]  cmd_op,
  input  logic [8:0]  cmd_label,
  input  logic [8:0]  cmd_child,
  input  logic        cmd_incomplete,
  input  logic        cmd_page_end,

  output logic        close_valid,
  input  logic        close_ready,
  output logic [8:0]  close_label,
  output logic        close_incomplete,
  output logic        close_page_end,
  output logic [95:0] close_record
);

  localparam logic [1:0] OP_CLEAR = 2'd0;
  localparam logic [1:0] OP_MERGE = 2'd1;
  localparam logic [1:0] OP_CLOSE = 2'd2;

  // Pipeline operations. A merge runs as TAKE (read and empty the child) then ADD.
  localparam logic [2:0] KIND_UPDATE = 3'd0;
  localparam logic [2:0] KIND_CLEAR = 3'd1;
  localparam logic [2:0] KIND_CLOSE = 3'd2;
  localparam logic [2:0] KIND_TAKE = 3'd3;
  localparam logic [2:0] KIND_ADD = 3'd4;

  localparam logic [95:0] EMPTY_RECORD = {48'd0, 12'd0, 12'hfff, 12'd0, 12'hfff};

  logic        gated_clk;
  logic        clock_enable;

  // update queue
  logic [8:0]  queue_label [2];
  logic [11:0] queue_x [2];
  logic [11:0] queue_y [2];
  logic [2:0]  queue_edges [2];
  logic        queue_halftone [2];
  logic        queue_write;
  logic        queue_read;
  logic [1:0]  queue_count;
  logic [1:0]  queue_count_next;
  logic        queue_issue;

  // commands
  logic        command_accept;
  logic        add_pending;
  logic        add_pending_next;
  logic [8:0]  add_label;
  logic        close_pending;
  logic        close_pending_next;
  logic        close_taken;

  // issue stage
  logic        issue_valid;
  logic [2:0]  issue_kind;
  logic [8:0]  issue_address;
  logic        s0_valid;
  logic [2:0]  s0_kind;
  logic [8:0]  s0_address;
  logic [11:0] s0_x;
  logic [11:0] s0_y;
  logic [2:0]  s0_edges;
  logic        s0_halftone;
  logic        s0_incomplete;
  logic        s0_page_end;
  logic        s0_hit3;
  logic        s0_hit4;
  logic        s0_hit5;

  // read wait stage
  logic        s1_valid;
  logic [2:0]  s1_kind;
  logic [8:0]  s1_address;
  logic [11:0] s1_x;
  logic [11:0] s1_y;
  logic [2:0]  s1_edges;
  logic        s1_halftone;
  logic        s1_incomplete;
  logic        s1_page_end;
  logic        s1_hit3;
  logic        s1_hit4;
  logic        s1_hit5;
  logic [14:0] s1_hash;   // hash bits 15:1
  logic [14:0] s1_key;

  // compute stage
  logic        s2_valid;
  logic [2:0]  s2_kind;
  logic [8:0]  s2_address;
  logic [11:0] s2_x;
  logic [11:0] s2_y;
  logic [2:0]  s2_edges;
  logic        s2_halftone;
  logic        s2_incomplete;
  logic        s2_page_end;
  logic        s2_hit3;
  logic        s2_hit4;
  logic        s2_hit5;
  logic [14:0] s2_key;
  logic [95:0] read_record;
  logic [95:0] current;
  logic [95:0] updated;
  logic [95:0] merged;
  logic [95:0] result;
  logic [95:0] child;
  logic [14:0] child_hash;                     // hash bits 15:1, since bit 0 is always shifted out

  // write stage and forwarding copies
  logic        s3_valid;
  logic [8:0]  s3_address;
  logic [95:0] s3_record;
  logic [95:0] s4_record;
  logic [95:0] s5_record;
  logic        write_enable;
  logic        read_enable;

  // CLOCK GATE
  // Inputs wake the unit, and every stage holding work keeps it running.
  assign clock_enable = upd_valid | cmd_valid | (queue_count != 2'd0) | add_pending | s0_valid
                      | s1_valid | s2_valid | s3_valid | close_valid;

  seg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // UPDATE QUEUE
  // Updates wait here while a command takes the issue slot. A command is accepted only with the
  // queue empty and takes at most two slots, so two entries are enough.
  always_ff @(posedge gated_clk) begin
    if (upd_valid) begin
      queue_label[queue_write] <= upd_label;
      queue_x[queue_write] <= upd_x;
      queue_y[queue_write] <= upd_y;
      queue_edges[queue_write] <= upd_edges;
      queue_halftone[queue_write] <= upd_halftone;
    end
  end

  assign queue_count_next = queue_count + {1'b0, upd_valid} - {1'b0, queue_issue};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (upd_valid) begin
        queue_write <= ~queue_write;
      end
      if (queue_issue) begin
        queue_read <= ~queue_read;
      end
      queue_count <= queue_count_next;
    end
  end

  // COMMANDS
  // An accepted command enters the pipeline at once, behind every earlier update and ahead of
  // an update taken in the same cycle. A merge takes a second slot in the next cycle.
  assign command_accept = cmd_valid & cmd_ready;
  assign queue_issue = (queue_count != 2'd0) & ~command_accept & ~add_pending;
  assign close_taken = close_valid & close_ready;
  assign add_pending_next = command_accept & (cmd_op == OP_MERGE);
  assign close_pending_next = (command_accept & (cmd_op == OP_CLOSE)) | (close_pending & ~close_taken);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      add_pending <= 1'b0;
      close_pending <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      add_pending <= add_pending_next;
      close_pending <= close_pending_next;
      // One closed record at a time: the classifier relies on it to tell the records of a page
      // from those of the next.
      cmd_ready <= (queue_count_next == 2'd0) & ~add_pending_next & ~close_pending_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (add_pending_next) begin
      add_label <= cmd_label;
    end
  end

  // ISSUE
  always_comb begin
    issue_valid = queue_issue | add_pending;
    issue_kind = add_pending ? KIND_ADD : KIND_UPDATE;
    issue_address = add_pending ? add_label : queue_label[queue_read];
    if (command_accept) begin
      issue_valid = 1'b1;
      issue_address = cmd_label;
      case (cmd_op)
        OP_MERGE: begin
          issue_kind = KIND_TAKE;
          issue_address = cmd_child;
        end
        OP_CLOSE: begin
          issue_kind = KIND_CLOSE;
        end
        OP_CLEAR: begin
          issue_kind = KIND_CLEAR;
        end
        default: begin
          issue_valid = 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s0_valid <= issue_valid;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s0_kind <= issue_kind;
    s0_address <= issue_address;
    s0_x <= queue_x[queue_read];
    s0_y <= queue_y[queue_read];
    s0_edges <= queue_edges[queue_read];
    s0_halftone <= queue_halftone[queue_read];
    s0_incomplete <= cmd_incomplete;
    s0_page_end <= cmd_page_end;
  end

  // READ
  // The three operations ahead are not yet in the RAM and are taken from the stage registers
  // instead. Skipping the read then also keeps it off an address that port 0 writes now.
  assign s0_hit3 = s1_valid & (s1_address == s0_address);
  assign s0_hit4 = s2_valid & (s2_address == s0_address);
  assign s0_hit5 = s3_valid & (s3_address == s0_address);
  assign read_enable = s0_valid & (s0_kind != KIND_CLEAR) & ~(s0_hit3 | s0_hit4 | s0_hit5);

  always_ff @(posedge gated_clk) begin
    s1_kind <= s0_kind;
    s1_address <= s0_address;
    s1_x <= s0_x;
    s1_y <= s0_y;
    s1_edges <= s0_edges;
    s1_halftone <= s0_halftone;
    s1_incomplete <= s0_incomplete;
    s1_page_end <= s0_page_end;
    s1_hit3 <= s0_hit3;
    s1_hit4 <= s0_hit4;
    s1_hit5 <= s0_hit5;
  end

  // SAMPLING KEY
  // The hash depends on the position only, so it is formed a stage ahead of the arithmetic. Key
  // bit i is hash bit 15 - i, so exponent e tests the low e bits of the key.
  assign s1_hash = 15'(({4'd0, s1_x} * 16'h2f1d + {4'd0, s1_y} * 16'h9b75) >> 1);

  for (genvar i = 0; i < 15; i++) begin : g_key
    assign s1_key[i] = s1_hash[14 - i];
  end

  always_ff @(posedge gated_clk) begin
    s2_kind <= s1_kind;
    s2_address <= s1_address;
    s2_x <= s1_x;
    s2_y <= s1_y;
    s2_edges <= s1_edges;
    s2_halftone <= s1_halftone;
    s2_incomplete <= s1_incomplete;
    s2_page_end <= s1_page_end;
    s2_hit3 <= s1_hit3;
    s2_hit4 <= s1_hit4;
    s2_hit5 <= s1_hit5;
    s2_key <= s1_key;
  end

  // COMPUTE
  always_comb begin
    current = read_record;
    if (s2_hit3) begin
      current = s3_record;
    end else if (s2_hit4) begin
      current = s4_record;
    end else if (s2_hit5) begin
      current = s5_record;
    end
  end

  seg_stats_update u_update (
    .record        (current),
    .cell_x        (s2_x),
    .cell_y        (s2_y),
    .sample_key    (s2_key),
    .cell_edges    (s2_edges),
    .cell_halftone (s2_halftone),
    .result        (updated)
  );

  seg_stats_merge u_merge (
    .into      (current),
    .from      (child),
    .from_hash ({child_hash, 1'b0}),
    .result    (merged)
  );

  always_comb begin
    case (s2_kind)
      KIND_UPDATE: result = updated;
      KIND_ADD: result = merged;
      default: result = EMPTY_RECORD;
    endcase
  end

  // The merged record's corner hash is formed as it is taken, a cycle ahead of the add.
  always_ff @(posedge gated_clk) begin
    if (s2_valid && s2_kind == KIND_TAKE) begin
      child <= current;
      child_hash <= 15'(({4'd0, current[23:12]} * 16'h2f1d + {4'd0, current[47:36]} * 16'h9b75) >> 1);
    end
  end

  // WRITE
  // A write is dropped when the next operation rewrites the same record a cycle later.
  assign write_enable = s3_valid & ~(s2_valid & s2_hit3);

  always_ff @(posedge gated_clk) begin
    s3_address <= s2_address;
    s3_record <= result;
    s4_record <= s3_record;
    s5_record <= s4_record;
  end

  seg_sram_512x32 #(
    .P0_READ (1'b0)
  ) u_stat_ram0 (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .p0_enable (write_enable),
    .p0_write  (1'b1),
    .p0_mask   (4'hf),
    .p0_addr   (s3_address),
    .p0_wdata  (s3_record[31:0]),
    .p0_rdata  (),
    .p1_enable (read_enable),
    .p1_addr   (s0_address),
    .p1_rdata  (read_record[31:0])
  );

  seg_sram_512x32 #(
    .P0_READ (1'b0)
  ) u_stat_ram1 (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .p0_enable (write_enable),
    .p0_write  (1'b1),
    .p0_mask   (4'hf),
    .p0_addr   (s3_address),
    .p0_wdata  (s3_record[63:32]),
    .p0_rdata  (),
    .p1_enable (read_enable),
    .p1_addr   (s0_address),
    .p1_rdata  (read_record[63:32])
  );

  seg_sram_512x32 #(
    .P0_READ (1'b0)
  ) u_stat_ram2 (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .p0_enable (write_enable),
    .p0_write  (1'b1),
    .p0_mask   (4'hf),
    .p0_addr   (s3_address),
    .p0_wdata  (s3_record[95:64]),
    .p0_rdata  (),
    .p1_enable (read_enable),
    .p1_addr   (s0_address),
    .p1_rdata  (read_record[95:64])
  );

  // CLOSE OUTPUT
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
    end else if (s2_valid && s2_kind == KIND_CLOSE) begin
      close_valid <= 1'b1;
    end else if (close_ready) begin
      close_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (s2_valid && s2_kind == KIND_CLOSE) begin
      close_label <= s2_address;
      close_incomplete <= s2_incomplete;
      close_page_end <= s2_page_end;
      close_record <= current;
    end
  end

  // CHECKS
  label_in_range: assert property (@(posedge gated_clk) disable iff (!rst_n)
    !upd_valid || 32'(upd_label) < LIVE_LABELS);
  queue_room: assert property (@(posedge gated_clk) disable iff (!rst_n)
    queue_count != 2'd2 || !upd_valid || queue_issue);
  close_free: assert property (@(posedge gated_clk) disable iff (!rst_n)
    !(s2_valid && s2_kind == KIND_CLOSE && close_valid));

endmodule
