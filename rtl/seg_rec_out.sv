// Component record FIFO and the record output stream, four beats a record.
module seg_rec_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [31:0] rec_header,
  input  logic [95:0] rec_record,

  output logic        m_rec_tvalid,
  input  logic        m_rec_tready,
  output logic [31:0] m_rec_tdata,
  output logic        m_rec_tlast,
  output logic        record_sent
);

  localparam int DEPTH = 4;

  logic [31:0] entry_header [DEPTH];
  logic [95:0] entry_record [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic [1:0]  beat;

  logic        push;
  logic        pop;
  logic        load;
  logic [31:0] beat_data;

  // FIFO
  assign push = rec_valid & rec_ready;
  assign load = (count != 3'd0) & (~m_rec_tvalid | m_rec_tready);
  assign pop = load & (beat == 2'd3);
  assign count_next = count + {2'd0, push} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (push) begin
      entry_header[write_pointer] <= rec_header;
      entry_record[write_pointer] <= rec_record;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      beat <= 2'd0;
      rec_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (load) begin
        beat <= beat + 2'd1;
      end
      count <= count_next;
      rec_ready <= count_next != 3'(DEPTH);
    end
  end

  // OUTPUT STREAM
  always_comb begin
    case (beat)
      2'd0: beat_data = entry_header[read_pointer];
      2'd1: beat_data = entry_record[read_pointer][31:0];
      2'd2: beat_data = entry_record[read_pointer][63:32];
      default: beat_data = entry_record[read_pointer][95:64];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_rec_tvalid <= 1'b0;
      m_rec_tdata <= 32'd0;
      m_rec_tlast <= 1'b0;
      record_sent <= 1'b0;
    end else begin
      if (load) begin
        m_rec_tvalid <= 1'b1;
        m_rec_tdata <= beat_data;
        m_rec_tlast <= beat == 2'd3;
      end else if (m_rec_tready) begin
        m_rec_tvalid <= 1'b0;
      end
      record_sent <= m_rec_tvalid & m_rec_tready & m_rec_tlast;
    end
  end

endmodule
