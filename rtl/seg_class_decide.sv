// Classes one closed component from its record and the page's thresholds.
module seg_class_decide
  import seg_pkg::*;
(
  input  logic [11:0] x_min,
  input  logic [11:0] x_max,
  input  logic [11:0] y_min,
  input  logic [11:0] y_max,
  input  logic [13:0] cells,
  input  logic [13:0] halftone,
  input  logic [15:0] edges,
  input  logic [11:0] text_max_height,
  input  logic [11:0] text_max_width,
  input  logic [7:0]  text_edge,
  input  logic [7:0]  halftone_share,
  output logic [1:0]  class_code,
  output logic        class_override
);

  logic        height_fits;
  logic        width_fits;
  logic [21:0] edge_scaled;
  logic [21:0] edge_limit;
  logic [21:0] halftone_scaled;
  logic [21:0] halftone_limit;
  logic        text_like;
  logic        halftone_like;

  // SIZE
  // Compared as max + 1 <= min + limit, which also holds for an empty box as plain integers would.
  assign height_fits = ({1'b0, y_max} + 13'd1) <= ({1'b0, y_min} + {1'b0, text_max_height});
  assign width_fits = ({1'b0, x_max} + 13'd1) <= ({1'b0, x_min} + {1'b0, text_max_width});

  // SHARES
  assign edge_scaled = {edges, 6'd0};
  assign edge_limit = {14'd0, text_edge} * {8'd0, cells};
  assign halftone_scaled = {halftone, 8'd0};
  assign halftone_limit = {14'd0, halftone_share} * {8'd0, cells};

  assign text_like = height_fits & width_fits & (edge_scaled >= edge_limit);
  assign halftone_like = halftone_scaled >= halftone_limit;

  // CLASS
  always_comb begin
    if (text_like) begin
      class_code = CLASS_TEXT;
    end else if (halftone_like) begin
      class_code = CLASS_HALFTONE;
    end else begin
      class_code = CLASS_PHOTO;
    end
  end

  assign class_override = 1'b0;

endmodule
