diff -ruN a/rtl/batten_sqm.v b/rtl/batten_sqm.v
--- a/rtl/batten_sqm.v
+++ b/rtl/batten_sqm.v
@@ -295,6 +295,7 @@
         .scan_en          (scan_en),
         .unit_en          (unit_en),
         .epoch_active     (epoch_active),
+        .accum_ended      (accum_ended),
         .fe_valid         (fe_valid),
         .fe_accumulate    (fe_accumulate),
         .fe_first         (fe_first),
diff -ruN a/rtl/sqm_fold.v b/rtl/sqm_fold.v
--- a/rtl/sqm_fold.v
+++ b/rtl/sqm_fold.v
@@ -8,6 +8,7 @@
     input  wire        scan_en,
     input  wire        unit_en,
     input  wire        epoch_active,
+    input  wire        accum_ended,
 
     input  wire        fe_valid,
     input  wire [1:0]  fe_accumulate,
@@ -72,7 +73,10 @@
     // ------------------------------------------------------------------------
 
     // A visit runs over accumulating samples of one chip and one period, and
-    // invalid cycles inside it change nothing.
+    // invalid cycles inside it change nothing. Once accumulation has ended,
+    // a visit left open by a last sample in lane 1 is closed in the next
+    // cycle, with or without a valid cycle: that cycle acts as a valid cycle
+    // with no accumulating sample (version 3).
     wire lane0_on = fe_valid & fe_accumulate[0] & epoch_active;
     wire lane1_on = fe_valid & fe_accumulate[1] & epoch_active;
 
@@ -87,6 +91,8 @@
             track_open <= 1'b0;
         else if (!epoch_active)
             track_open <= 1'b0;
+        else if (accum_ended)
+            track_open <= 1'b0;
         else if (fe_valid)
             track_open <= lane1_on;
     end
@@ -118,7 +124,7 @@
             decode_valid <= 1'b0;
             decode_busy  <= 1'b0;
         end else begin
-            decode_valid <= fe_valid & epoch_active;
+            decode_valid <= (fe_valid & epoch_active) | (accum_ended & track_open);
             decode_busy  <= fe_valid & epoch_active & (lane0_on | lane1_on | track_open);
         end
     end
diff -ruN a/rtl/sqm_register_file.v b/rtl/sqm_register_file.v
--- a/rtl/sqm_register_file.v
+++ b/rtl/sqm_register_file.v
@@ -46,7 +46,7 @@
     localparam [3:0] ADDRESS_EPOCH_PERIODS = 4'hC;
     localparam [3:0] ADDRESS_EPOCH_FRAMES  = 4'hD;
 
-    localparam [31:0] BLOCK_ID = 32'h5351_4D02;
+    localparam [31:0] BLOCK_ID = 32'h5351_4D03;
 
     // ------------------------------------------------------------------------
     // Writable registers
