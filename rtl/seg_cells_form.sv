// One 2x2-pixel cell from the feature bits of its two beats.
module seg_cells_form (
  input  logic [5:0] upper,                   // {trans, edge, fg} of the first line
  input  logic [5:0] lower,                   // same for the second line
  input  logic [2:0] halftone_transitions,
  output logic [4:0] cell_bits                // {halftone, edges, fg}
);

  logic       fg;
  logic [2:0] edges;
  logic [2:0] transitions;

  assign fg = |{upper[1:0], lower[1:0]};
  assign edges = {2'd0, upper[2]} + {2'd0, upper[3]} + {2'd0, lower[2]} + {2'd0, lower[3]};
  assign transitions = {2'd0, upper[4]} + {2'd0, upper[5]} + {2'd0, lower[4]} + {2'd0, lower[5]};
  assign cell_bits = {fg & (transitions >= halftone_transitions), edges, fg};

endmodule
