// Tag row FIFO and the tag stream's output register.
module seg_tag_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tagw_valid,
  input  logic [31:0] tagw_data,
  input  logic        tagw_last,
  output logic        tag_room,
  output logic        m_tag_tvalid,
  input  logic        m_tag_tready,
  output logic [31:0] m_tag_tdata,
  output logic        m_tag_tlast
);

  localparam int DEPTH = 32;
  localparam int ROW_BEATS = 20;   // beats of a 5120-pixel tag row

  logic [32:0] entry [DEPTH];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [5:0]  level;
  logic [5:0]  level_next;
  logic        take;

  // STORAGE
  always_ff @(posedge clk) begin
    if (tagw_valid) begin
      entry[write_pointer] <= {tagw_last, tagw_data};
    end
  end

  // POINTERS AND LEVEL
  // The stream's tready reaches only the output load and the read side.
  assign take = (level != 6'd0) & (~m_tag_tvalid | m_tag_tready);
  assign level_next = level + {5'd0, tagw_valid} - {5'd0, take};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      tag_room <= 1'b1;
    end else begin
      if (tagw_valid) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (take) begin
        read_pointer <= read_pointer + 5'd1;
      end
      level <= level_next;
      tag_room <= level + {5'd0, tagw_valid} <= 6'(DEPTH - ROW_BEATS);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_tag_tvalid <= 1'b0;
    end else if (take) begin
      m_tag_tvalid <= 1'b1;
    end else if (m_tag_tready) begin
      m_tag_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_tag_tlast <= 1'b0;
      m_tag_tdata <= '0;
    end else if (take) begin
      m_tag_tlast <= entry[read_pointer][32];
      m_tag_tdata <= entry[read_pointer][31:0];
    end
  end

endmodule
