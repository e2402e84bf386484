--- a/rtl/seg_class_decide.sv
+++ b/rtl/seg_class_decide.sv
@@ -19,10 +19,12 @@
 
   logic        height_fits;
   logic        width_fits;
+  logic        tall;
   logic [21:0] edge_scaled;
   logic [21:0] edge_limit;
   logic [21:0] halftone_scaled;
   logic [21:0] halftone_limit;
+  logic        text_shape;
   logic        text_like;
   logic        halftone_like;
 
@@ -30,6 +32,7 @@
   // Compared as max + 1 <= min + limit, which also holds for an empty box as plain integers would.
   assign height_fits = ({1'b0, y_max} + 13'd1) <= ({1'b0, y_min} + {1'b0, text_max_height});
   assign width_fits = ({1'b0, x_max} + 13'd1) <= ({1'b0, x_min} + {1'b0, text_max_width});
+  assign tall = {1'b0, y_max} >= ({1'b0, y_min} + 13'd64);
 
   // SHARES
   assign edge_scaled = {edges, 6'd0};
@@ -37,7 +40,9 @@
   assign halftone_scaled = {halftone, 8'd0};
   assign halftone_limit = {14'd0, halftone_share} * {8'd0, cells};
 
-  assign text_like = height_fits & width_fits & (edge_scaled >= edge_limit);
+  // A component over 64 cell rows high is never text, and the header flags where that changed the class.
+  assign text_shape = height_fits & width_fits & (edge_scaled >= edge_limit);
+  assign text_like = text_shape & ~tall;
   assign halftone_like = halftone_scaled >= halftone_limit;
 
   // CLASS
@@ -51,6 +56,6 @@
     end
   end
 
-  assign class_override = 1'b0;
+  assign class_override = text_shape & tall;
 
 endmodule
