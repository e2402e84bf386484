// Votes for one tag value among the nine blocks of a neighbourhood.
module seg_tagger_tally (
  input  logic [17:0] tags,
  input  logic [8:0]  present,
  input  logic [1:0]  value,
  output logic [3:0]  count
);

  logic [8:0] hit;

  assign hit[0] = present[0] & (tags[1:0] == value);
  assign hit[1] = present[1] & (tags[3:2] == value);
  assign hit[2] = present[2] & (tags[5:4] == value);
  assign hit[3] = present[3] & (tags[7:6] == value);
  assign hit[4] = present[4] & (tags[9:8] == value);
  assign hit[5] = present[5] & (tags[11:10] == value);
  assign hit[6] = present[6] & (tags[13:12] == value);
  assign hit[7] = present[7] & (tags[15:14] == value);
  assign hit[8] = present[8] & (tags[17:16] == value);

  assign count = {3'd0, hit[0]} + {3'd0, hit[1]} + {3'd0, hit[2]} + {3'd0, hit[3]} + {3'd0, hit[4]}
               + {3'd0, hit[5]} + {3'd0, hit[6]} + {3'd0, hit[7]} + {3'd0, hit[8]};

endmodule
