// Clock edges at the 256x32 macro, which is the labeler's equivalence table and runs on the
// labeler's gated clock. The testbench reads them through this package, since it sees the block
// at its ports only.
package sram_256x32_clock_pkg;
  int     instances = 0;
  longint rising_edges = 0;
endpackage

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  int          edges = 0;             // clock edges seen
  logic [31:0] mem [0:255];

  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [7:0]  addr0_q;
  logic [31:0] din0_q;
  logic        csb1_q;
  logic [7:0]  addr1_q;

  initial begin
    sram_256x32_clock_pkg::instances++;
  end

  always @(posedge clk0) begin
    sram_256x32_clock_pkg::rising_edges++;
  end

  // INPUT REGISTERS
  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
  end

  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
    if (edges < 8) begin
      edges <= edges + 1;
    end
  end

  // PORT 0, WRITE OR READ AT THE FALLING EDGE
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (int i = 0; i < 4; i++) begin
        if (wmask0_q[i]) begin
          mem[addr0_q][8*i +: 8] <= din0_q[8*i +: 8];
        end
      end
    end
    if (!csb0_q && web0_q) begin
      dout0 <= mem[addr0_q];
    end
  end

  // PORT 1, READ AT THE FALLING EDGE
  always @(negedge clk1) begin
    if (!csb1_q) begin
      dout1 <= mem[addr1_q];
    end
  end

  // The silicon gives no defined data when both ports meet one word in a cycle. The first
  // edges are left out, since they sample whatever the flops held before reset acted.
  always @(negedge clk1) begin
    assert (edges < 8 || csb0_q || web0_q || csb1_q || addr0_q != addr1_q)
      else $error("%m: port 0 writes and port 1 reads address %0d in one cycle", addr1_q);
  end

endmodule
