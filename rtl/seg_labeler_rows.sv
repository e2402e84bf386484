// Row store of the previous cell row's labels, read ahead and rewritten in place, with the merge parents above it.
module seg_labeler_rows (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        row_start,
  input  logic        row_first,        // no previous row: every upper value is background
  input  logic [11:0] columns,
  output logic        upper_valid,
  output logic [9:0]  upper_value,
  input  logic        upper_take,
  input  logic        put_valid,        // current row value of the next column
  input  logic [9:0]  put_value,
  input  logic        put_last,
  input  logic        merge_valid,      // merge parent bits 7:0 of a label linked in this row
  input  logic [8:0]  merge_label,
  input  logic [7:0]  merge_parent,
  output logic        merge_room,
  input  logic        pass_read,        // the resolver's read of two labels' merge parents
  input  logic [7:0]  pass_word,
  output logic [15:0] pass_data,
  output logic        idle,
  output logic [1:0]  ram_enable,
  output logic [1:0]  ram_write,
  output logic [3:0]  ram_mask [2],
  output logic [8:0]  ram_addr [2],
  output logic [31:0] ram_wdata [2],
  input  logic [31:0] ram_rdata [2]
);

  // The merge parents take the 64 words above the row in each RAM, a byte a label.
  localparam logic [8:0] MERGE_BASE = 9'd427;

  // READ STATE
  logic        first_q;
  logic [9:0]  read_word;
  logic [11:0] read_column;
  logic        read_issue;
  logic        flight1_valid;
  logic        flight1_ram;
  logic        flight2_valid;
  logic        flight2_ram;
  logic [29:0] buffer_data [2];
  logic [1:0]  buffer_count;
  logic [1:0]  field;
  logic [11:0] out_column;
  logic        out_load;
  logic        need_word;
  logic [9:0]  head_value;
  logic        buffer_push;
  logic        buffer_pop;
  logic [1:0]  outstanding;

  // WRITE STATE
  logic [29:0] pack_data;
  logic [1:0]  pack_field;
  logic [9:0]  pack_word;
  logic        write_valid;
  logic [9:0]  write_word;
  logic [29:0] write_data;
  logic [29:0] pack_next;

  // MERGE PARENT QUEUE
  localparam int MERGE_DEPTH = 4;
  logic [16:0] merge_data [MERGE_DEPTH];
  logic [2:0]  merge_count;
  logic        merge_pop;
  logic        merge_ram;
  logic [8:0]  merge_head;

  assign merge_room = merge_count != 3'(MERGE_DEPTH);
  assign merge_head = merge_data[0][16:8];
  assign merge_ram = merge_head[2];

  // READ REQUESTS
  // A pending write owns its RAM for the cycle, so a read to the same RAM waits. A merge parent
  // takes a RAM that the row leaves free.
  assign outstanding = {1'b0, flight1_valid} + {1'b0, flight2_valid} + buffer_count;
  assign read_issue = !first_q
                    && read_column < columns
                    && outstanding < 2'd2
                    && !(write_valid && write_word[0] == read_word[0]);

  always_comb begin
    logic row_busy [2];
    merge_pop = 1'b0;
    for (int k = 0; k < 2; k++) begin
      row_busy[k] = (write_valid && write_word[0] == 1'(k)) || (read_issue && read_word[0] == 1'(k));
      ram_write[k] = write_valid && write_word[0] == 1'(k);
      ram_enable[k] = row_busy[k];
      ram_addr[k] = ram_write[k] ? write_word[9:1] : read_word[9:1];
      ram_mask[k] = 4'b1111;
      ram_wdata[k] = {2'b00, write_data};
      if (pass_read && pass_word[1] == 1'(k)) begin
        ram_enable[k] = 1'b1;
        ram_write[k] = 1'b0;
        ram_addr[k] = MERGE_BASE + {3'd0, pass_word[7:2]};
      end else if (!row_busy[k] && merge_count != 3'd0 && merge_ram == 1'(k)) begin
        merge_pop = 1'b1;
        ram_enable[k] = 1'b1;
        ram_write[k] = 1'b1;
        ram_addr[k] = MERGE_BASE + {3'd0, merge_head[8:3]};
        ram_mask[k] = 4'b0001 << merge_head[1:0];
        ram_wdata[k] = {4{merge_data[0][7:0]}};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_count <= '0;
    end else begin
      merge_count <= merge_count + {2'b00, merge_valid} - {2'b00, merge_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < MERGE_DEPTH; i++) begin
      if (merge_valid && 3'(i) == merge_count - {2'b00, merge_pop}) begin
        merge_data[i] <= {merge_label, merge_parent};
      end else if (merge_pop) begin
        merge_data[i] <= (i == MERGE_DEPTH - 1) ? merge_data[i] : merge_data[i + 1];
      end
    end
  end

  // PASS READ DATA
  logic [1:0] pass_flight;
  logic [1:0] pass_select;

  always_ff @(posedge clk) begin
    pass_flight <= pass_word[1:0];
    pass_select <= pass_flight;
  end

  assign pass_data = pass_select[0] ? ram_rdata[pass_select[1]][31:16] : ram_rdata[pass_select[1]][15:0];

  // READ PIPELINE
  assign buffer_push = flight2_valid;
  assign need_word = !first_q && out_column < columns;
  assign out_load = (!upper_valid || upper_take) && (!need_word || buffer_count != 2'd0);
  assign buffer_pop = out_load && need_word && field == 2'd2;

  always_comb begin
    case (field)
      2'd0: head_value = buffer_data[0][9:0];
      2'd1: head_value = buffer_data[0][19:10];
      default: head_value = buffer_data[0][29:20];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= 1'b1;
      read_word <= '0;
      read_column <= '0;
      flight1_valid <= 1'b0;
      flight1_ram <= 1'b0;
      flight2_valid <= 1'b0;
      flight2_ram <= 1'b0;
      buffer_count <= '0;
      field <= '0;
      out_column <= '0;
      upper_valid <= 1'b0;
      upper_value <= '0;
    end else if (row_start) begin
      first_q <= row_first;
      read_word <= '0;
      read_column <= '0;
      flight1_valid <= 1'b0;
      flight2_valid <= 1'b0;
      buffer_count <= '0;
      field <= '0;
      out_column <= '0;
      upper_valid <= 1'b0;
    end else begin
      flight1_valid <= read_issue;
      flight1_ram <= read_word[0];
      flight2_valid <= flight1_valid;
      flight2_ram <= flight1_ram;
      if (read_issue) begin
        read_word <= read_word + 10'd1;
        read_column <= read_column + 12'd3;
      end
      buffer_count <= buffer_count + {1'b0, buffer_push} - {1'b0, buffer_pop};
      if (out_load) begin
        upper_valid <= 1'b1;
        upper_value <= need_word ? head_value : 10'd0;
        out_column <= out_column + 12'd1;
        if (need_word) begin
          field <= (field == 2'd2) ? 2'd0 : field + 2'd1;
        end
      end else if (upper_take) begin
        upper_valid <= 1'b0;
      end
    end
  end

  // Word buffer, two deep, shifted on a pop.
  always_ff @(posedge clk) begin
    if (buffer_pop) begin
      buffer_data[0] <= buffer_data[1];
    end
    if (buffer_push) begin
      if (buffer_count == 2'd0 || (buffer_count == 2'd1 && buffer_pop)) begin
        buffer_data[0] <= ram_rdata[flight2_ram][29:0];
      end else begin
        buffer_data[1] <= ram_rdata[flight2_ram][29:0];
      end
    end
  end

  // WRITE BEHIND
  always_comb begin
    pack_next = pack_data;
    case (pack_field)
      2'd0: pack_next = {20'd0, put_value};
      2'd1: pack_next[19:10] = put_value;
      default: pack_next[29:20] = put_value;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_data <= '0;
      pack_field <= '0;
      pack_word <= '0;
      write_valid <= 1'b0;
      write_word <= '0;
      write_data <= '0;
    end else begin
      write_valid <= 1'b0;
      if (row_start) begin
        pack_field <= '0;
        pack_word <= '0;
      end else if (put_valid) begin
        pack_data <= pack_next;
        if (pack_field == 2'd2 || put_last) begin
          write_valid <= 1'b1;
          write_word <= pack_word;
          write_data <= pack_next;
          pack_field <= '0;
          pack_word <= put_last ? 10'd0 : pack_word + 10'd1;
        end else begin
          pack_field <= pack_field + 2'd1;
        end
      end
    end
  end

  assign idle = !write_valid && merge_count == 3'd0;

endmodule
