--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1599,6 +1599,27 @@
                    later, page_beats(images[1][:later.page_height()]))
 
 
+def case_tall_text():
+    rng = np.random.default_rng(771)
+    columns, rows = 128, 100
+    cells = np.zeros((rows, columns), bool)
+
+    # Bars three cells wide around the 64-row limit, a screened bar, a tall block too wide for text
+    # and a short mark. With text_edge 0 every component narrow enough is text-shaped.
+    cells[10:76, 2:5] = True        # 66 rows: photo, override
+    cells[2:66, 10:13] = True       # 64 rows: text
+    cells[30:95, 18:21] = True      # 65 rows: photo, override
+    cells[5:83, 26:32] = True       # 78 rows, screened: halftone, override
+    cells[2:81, 40:61] = True       # 79 rows, 21 wide: photo
+    cells[2:6, 70:73] = True        # 4 rows: text
+    image = cells_to_pixels(rng, cells, partial=False)
+    image[10:166, 53:64:2] = PAPER
+    config = Config(width=2 * columns, height=2 * rows, band_lines=64, text_max_height=200, text_max_width=12,
+                    text_edge=0, halftone_share=64, halftone_transitions=3)
+    write_case("tall_text", "text-shaped components below, at and over the 64-row limit, screened and solid, "
+               "for the height rule and its override bit", config, page_beats(image))
+
+
 CASE_LIST = {
     "workload": case_workload,
     "pages": case_pages,
@@ -1636,6 +1657,7 @@
     "search_worst_mixed": case_search_worst_mixed,
     "search_worst_zipper": case_search_worst_zipper,
     "search_worst_rung": case_search_worst_rung,
+    "tall_text": case_tall_text,
 }
 
 
--- a/model/seg_model.py
+++ b/model/seg_model.py
@@ -187,21 +187,36 @@
         self.edges = edge_pixels
 
 
-def classify(record, config):
+TALL_ROWS = 64
+
+
+def text_shape(record, config):
     height = record.y_max - record.y_min + 1
     width = record.x_max - record.x_min + 1
-    text_like = (height <= config.text_max_height and width <= config.text_max_width
-                 and 64 * record.edges >= config.text_edge * record.cells)
-    if text_like:
+    return (height <= config.text_max_height and width <= config.text_max_width
+            and 64 * record.edges >= config.text_edge * record.cells)
+
+
+def tall(record):
+    return record.y_max - record.y_min + 1 > TALL_ROWS
+
+
+def classify(record, config):
+    if text_shape(record, config) and not tall(record):
         return CLASS_TEXT
     if 256 * record.halftone >= config.halftone_share * record.cells:
         return CLASS_HALFTONE
     return CLASS_PHOTO
 
 
+def class_override(record, config):
+    """A component over 64 cell rows high that the base revision classes text."""
+    return text_shape(record, config) and tall(record)
+
+
 def record_beats(label, record, incomplete, page_end, config):
     header = (label | classify(record, config) << 9 | record.exponent << 11
-              | int(incomplete) << 15 | int(page_end) << 16)
+              | int(incomplete) << 15 | int(page_end) << 16 | int(class_override(record, config)) << 17)
     packed = record.pack()
     words = [header, packed & 0xFFFFFFFF, packed >> 32 & 0xFFFFFFFF, packed >> 64 & 0xFFFFFFFF]
     return [(int(index == 3), word) for index, word in enumerate(words)]
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -121,8 +121,8 @@
      - short, long and one-beat lines, missing line start and ``tlast``, page cuts, beats outside a page, error bits; the second pass at a 1,500-cycle pitch, so that a cutting page start is also taken while ``s_pix_tready`` is high
      -
    * - shapes
-     - shapes, path_compress
-     - relabelling hazard shapes and their variants, an upper label two links from its root
+     - shapes, path_compress, tall_text
+     - relabelling hazard shapes and their variants, an upper label two links from its root; text-shaped components of 4, 64, 65, 66, 78 and 79 cell rows for the ECO revision's height rule and override bit
      - R1
    * - exhaust
      - exhaust, exhaust_upper, exhaust_chain, exhaust_pair, exhaust_close
--- a/tb/seg_tb.sv
+++ b/tb/seg_tb.sv
@@ -1384,6 +1384,7 @@
       "shapes": begin
         steps.push_back(step("shapes"));
         steps.push_back(step("path_compress"));
+        steps.push_back(step("tall_text"));
       end
       "exhaust": begin
         steps.push_back(step("exhaust"));
