// One 256x32 two-port SRAM macro with its read data registered beside it.
module seg_sram_256x32 #(
  parameter bit P0_READ = 1'b1,             // port 0 read data used
  parameter bit P1_READ = 1'b1              // port 1 read data used
) (
  input  logic        clk,
  input  logic        rst_n,                // used only where port 1 is idle
  input  logic        p0_enable,
  input  logic        p0_write,
  input  logic [3:0]  p0_mask,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_enable,
  input  logic [7:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic [31:0] p0_dout;
  logic [31:0] p1_dout;

  // UNUSED READ PORT
  // Where port 1's read data is unused, the port takes clock edges only in reset and at the first
  // edge after it, with its select high, and its clock is then held low. The macro registers the
  // select only on a rising edge of clk1, so a port that is never clocked keeps the select that it
  // powered up with. Runs r35 and r37 found these clk1 pins, clocked every cycle, alone on far
  // leaves of gated trees and among the latest sinks of clk_pix.
  logic p1_clk;
  logic p1_select_n;

  if (P1_READ) begin : g_p1_clock
    assign p1_clk      = clk;
    assign p1_select_n = ~p1_enable;
  end else begin : g_p1_idle
    logic p1_pending;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        p1_pending <= 1'b1;
      end else begin
        p1_pending <= 1'b0;
      end
    end

    seg_clock_gate u_port1_gate (
      .clk         (clk),
      .enable      (p1_pending),
      .test_enable (1'b0),
      .gated_clk   (p1_clk)
    );

    assign p1_select_n = 1'b1;
  end

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~p0_enable),
    .web0   (~p0_write),
    .wmask0 (p0_mask),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_dout),
    .clk1   (p1_clk),
    .csb1   (p1_select_n),
    .addr1  (p1_addr),
    .dout1  (p1_dout)
  );

  // READ CAPTURE
  // Read data is valid only from the falling edge to the next rising edge, so it is
  // taken at the rising edge after the access and held until the next read.
  if (P0_READ) begin : g_p0_capture
    logic p0_read_q;

    always_ff @(posedge clk) begin
      p0_read_q <= p0_enable & ~p0_write;
    end

    always_ff @(posedge clk) begin
      if (p0_read_q) begin
        p0_rdata <= p0_dout;
      end
    end
  end else begin : g_p0_unread
    assign p0_rdata = 32'h0;
  end

  if (P1_READ) begin : g_p1_capture
    logic p1_read_q;

    always_ff @(posedge clk) begin
      p1_read_q <= p1_enable;
    end

    always_ff @(posedge clk) begin
      if (p1_read_q) begin
        p1_rdata <= p1_dout;
      end
    end
  end else begin : g_p1_unread
    assign p1_rdata = 32'h0;
  end

endmodule
