// Register file and request/acknowledge port in the clk_reg domain.
module seg_regs
  import seg_pkg::*;
(
  input  logic        clk_reg,
  input  logic        rst_n,
  input  logic        scan_en,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // CROSSING
  output config_t     reg_cfg,
  output logic        reg_commit,
  input  logic        reg_commit_busy,
  input  status_t     reg_status,
  input  logic        reg_status_valid
);

  // PORT REGISTERS
  logic        req_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [28:0] wdata_q;       // no register field above bit 28
  logic        ack_done;      // cycle after the acknowledge

  always_ff @(posedge clk_reg or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge clk_reg) begin
    write_q <= reg_write;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata[28:0];
  end

  // TRANSFER
  // The request is still sampled high in the acknowledge cycle and in the one after it, so both
  // samples belong to the finished transfer and are skipped.
  logic take;
  logic take_write;
  logic take_read;

  assign take = req_q && !reg_ack && !ack_done;
  assign take_write = take && write_q;
  assign take_read = take && !write_q;

  logic write_config;
  logic write_commit;
  logic write_errors;
  logic write_irq_enable;
  logic write_irq_status;

  assign write_config = take_write && (addr_q >= ADDR_PAGE_SIZE) && (addr_q <= ADDR_TAG);
  assign write_commit = take_write && (addr_q == ADDR_COMMIT);
  assign write_errors = take_write && (addr_q == ADDR_ERRORS);
  assign write_irq_enable = take_write && (addr_q == ADDR_IRQ_ENABLE);
  assign write_irq_status = take_write && (addr_q == ADDR_IRQ_STATUS);

  // REGISTER BANK
  // The bank clock also runs during reset. A reset that is low from power-up has no falling edge,
  // and the bank would otherwise only reset at its first write.
  logic bank_clk;
  logic bank_enable;
  logic [1:0] irq_enable;
  logic [1:0] irq_enable_next;

  assign bank_enable = take_write || !rst_n;

  seg_clock_gate u_bank_gate (
    .clk         (clk_reg),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  assign irq_enable_next = write_irq_enable ? wdata_q[1:0] : irq_enable;

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_cfg <= CONFIG_RESET;
      irq_enable <= '0;
    end else begin
      irq_enable <= irq_enable_next;
      if (write_config) begin
        case (addr_q)
          ADDR_PAGE_SIZE: begin
            reg_cfg.width <= wdata_q[12:0];
            reg_cfg.height <= wdata_q[28:16];
          end
          ADDR_BACKGROUND: begin
            reg_cfg.band_lines <= wdata_q[7:0];
            reg_cfg.background_init <= wdata_q[15:8];
          end
          ADDR_PIXEL: begin
            reg_cfg.fg_threshold <= wdata_q[7:0];
            reg_cfg.edge_threshold <= wdata_q[15:8];
            reg_cfg.halftone_transitions <= wdata_q[18:16];
          end
          ADDR_CLASS_SIZE: begin
            reg_cfg.text_max_height <= wdata_q[11:0];
            reg_cfg.text_max_width <= wdata_q[27:16];
          end
          ADDR_CLASS_SHARE: begin
            reg_cfg.text_edge <= wdata_q[7:0];
            reg_cfg.halftone_share <= wdata_q[15:8];
          end
          ADDR_TAG: begin
            reg_cfg.tag_background <= wdata_q[7:0];
            reg_cfg.tag_halftone <= wdata_q[15:8];
            reg_cfg.tag_text <= wdata_q[23:16];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // EVENTS AND INTERRUPT
  // An event that arrives with a clearing write stays set.
  logic [ERR_COUNT-1:0] errors;
  logic [ERR_COUNT-1:0] errors_next;
  logic [1:0]           irq_status;
  logic [1:0]           irq_status_next;
  logic [ERR_COUNT-1:0] error_events;
  logic [1:0]           irq_events;

  assign error_events = reg_status_valid ? reg_status.errors : '0;
  assign irq_events[0] = reg_status_valid && reg_status.page_done;
  assign irq_events[1] = reg_status_valid && (reg_status.errors != '0);

  always_comb begin
    errors_next = errors;
    if (write_errors) begin
      errors_next = errors & ~wdata_q[ERR_COUNT-1:0];
    end
    errors_next = errors_next | error_events;
  end

  always_comb begin
    irq_status_next = irq_status;
    if (write_irq_status) begin
      irq_status_next = irq_status & ~wdata_q[1:0];
    end
    irq_status_next = irq_status_next | irq_events;
  end

  always_ff @(posedge clk_reg or negedge rst_n) begin
    if (!rst_n) begin
      errors <= '0;
      irq_status <= '0;
      reg_irq <= 1'b0;
    end else begin
      errors <= errors_next;
      irq_status <= irq_status_next;
      reg_irq <= (irq_status_next & irq_enable_next) != '0;
    end
  end

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (addr_q)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_PAGE_SIZE: begin
        read_data[12:0] = reg_cfg.width;
        read_data[28:16] = reg_cfg.height;
      end
      ADDR_BACKGROUND: begin
        read_data[7:0] = reg_cfg.band_lines;
        read_data[15:8] = reg_cfg.background_init;
      end
      ADDR_PIXEL: begin
        read_data[7:0] = reg_cfg.fg_threshold;
        read_data[15:8] = reg_cfg.edge_threshold;
        read_data[18:16] = reg_cfg.halftone_transitions;
      end
      ADDR_CLASS_SIZE: begin
        read_data[11:0] = reg_cfg.text_max_height;
        read_data[27:16] = reg_cfg.text_max_width;
      end
      ADDR_CLASS_SHARE: begin
        read_data[7:0] = reg_cfg.text_edge;
        read_data[15:8] = reg_cfg.halftone_share;
      end
      ADDR_TAG: begin
        read_data[7:0] = reg_cfg.tag_background;
        read_data[15:8] = reg_cfg.tag_halftone;
        read_data[23:16] = reg_cfg.tag_text;
      end
      ADDR_COMMIT: read_data[0] = reg_commit_busy;
      ADDR_STATUS: begin
        read_data[0] = reg_commit_busy;
        read_data[1] = reg_status.busy;
        read_data[2] = reg_status.configured;
        read_data[15:8] = reg_status.background;
      end
      ADDR_ERRORS: read_data[ERR_COUNT-1:0] = errors;
      ADDR_IRQ_ENABLE: read_data[1:0] = irq_enable;
      ADDR_IRQ_STATUS: read_data[1:0] = irq_status;
      ADDR_PAGES: read_data = reg_status.pages;
      ADDR_RECORDS: read_data = reg_status.records;
      ADDR_OVERFLOW: read_data = reg_status.overflow_cells;
      default: begin
      end
    endcase
  end

  // ACKNOWLEDGE
  // A write acknowledges with zero read data.
  always_ff @(posedge clk_reg or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      ack_done <= 1'b0;
      reg_commit <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= take;
      ack_done <= reg_ack;
      reg_commit <= write_commit;
      if (take_read) begin
        reg_rdata <= read_data;
      end else if (take_write) begin
        reg_rdata <= '0;
      end
    end
  end

endmodule
