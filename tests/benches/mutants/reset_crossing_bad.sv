// Two-domain handshake with the load faults that the reset crossing check must flag.
module reset_crossing_bad_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign rst_out_n = stage[1];

endmodule

module reset_crossing_bad (
  input  logic       clk_a,
  input  logic       rst_a_n,
  input  logic       clk_b,
  input  logic       rst_b_n,
  input  logic       send,
  input  logic [7:0] data,
  output logic [7:0] copy,
  output logic [7:0] copy_bad,
  output logic [1:0] pending_pair
);

  // RESETS
  logic a_rst_n;
  logic b_rst_n;
  logic link_rst_n;
  logic a_link_rst_n;
  logic b_link_rst_n;

  assign link_rst_n = rst_a_n & rst_b_n;

  reset_crossing_bad_sync u_a_reset (.clk (clk_a), .rst_in_n (rst_a_n), .rst_out_n (a_rst_n));
  reset_crossing_bad_sync u_b_reset (.clk (clk_b), .rst_in_n (rst_b_n), .rst_out_n (b_rst_n));
  reset_crossing_bad_sync u_a_link (.clk (clk_a), .rst_in_n (link_rst_n), .rst_out_n (a_link_rst_n));
  reset_crossing_bad_sync u_b_link (.clk (clk_b), .rst_in_n (link_rst_n), .rst_out_n (b_link_rst_n));

  // SENDING SIDE
  // The start term is made of link flops, and the bundle and pending flag load on it.
  logic       req;
  logic       ack_seen;
  logic       link_up;
  logic       pending;
  logic       start;
  logic [7:0] bundle;

  assign start = link_up && !req && !ack_seen && pending;

  always_ff @(posedge clk_a or negedge a_link_rst_n) begin
    if (!a_link_rst_n) begin
      link_up <= 1'b0;
      req <= 1'b0;
    end else begin
      link_up <= 1'b1;
      if (start) begin
        req <= 1'b1;
      end else if (ack_seen) begin
        req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_a or negedge a_rst_n) begin
    if (!a_rst_n) begin
      pending <= 1'b0;
      pending_pair <= 2'b00;
    end else begin
      pending <= send || (pending && !start);
      pending_pair <= {pending_pair[0], start};
    end
  end

  always_ff @(posedge clk_a) begin
    if (start) begin
      bundle <= data;
    end
  end

  // RECEIVING SIDE
  // The first stage of the request synchronizer is reset by its own domain alone, an ordinary
  // crossing. The take term loads copy_bad straight, and copy through the registered decision.
  logic [1:0] req_stage;
  logic [1:0] req_link_stage;
  logic       ack;
  logic       take;
  logic       taken;

  always_ff @(posedge clk_b or negedge b_rst_n) begin
    if (!b_rst_n) begin
      req_stage <= 2'b00;
    end else begin
      req_stage <= {req_stage[0], req};
    end
  end

  always_ff @(posedge clk_b or negedge b_link_rst_n) begin
    if (!b_link_rst_n) begin
      req_link_stage <= 2'b00;
      ack <= 1'b0;
    end else begin
      req_link_stage <= {req_link_stage[0], req};
      ack <= req_link_stage[1];
    end
  end

  assign take = req_link_stage[1] && !ack;

  always_ff @(posedge clk_b or negedge b_rst_n) begin
    if (!b_rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= take && req_stage[1];
    end
  end

  always_ff @(posedge clk_b) begin
    if (taken) begin
      copy <= bundle;
    end
    if (take) begin
      copy_bad <= bundle;
    end
  end

  logic [1:0] ack_stage;

  always_ff @(posedge clk_a or negedge a_link_rst_n) begin
    if (!a_link_rst_n) begin
      ack_stage <= 2'b00;
    end else begin
      ack_stage <= {ack_stage[0], ack};
    end
  end

  assign ack_seen = ack_stage[1];

endmodule
