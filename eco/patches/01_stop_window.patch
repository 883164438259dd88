diff -ruN a/rtl/batten_sqm.v b/rtl/batten_sqm.v
--- a/rtl/batten_sqm.v
+++ b/rtl/batten_sqm.v
@@ -101,6 +101,7 @@
 
     wire        first_wrap_seen;
     wire        accum_ended;
+    wire        accum_closing;
     wire [11:0] period_count;
     wire        fold_saturated;
     wire        eye_saturated;
@@ -122,6 +123,7 @@
         .dump_active        (dump_active),
         .first_wrap_seen    (first_wrap_seen),
         .accum_ended        (accum_ended),
+        .accum_closing      (accum_closing),
         .fold_busy          (fold_busy),
         .eye_busy           (eye_busy),
         .transform_busy     (transform_busy),
@@ -238,6 +240,7 @@
         .incr_take       (incr_take),
         .first_wrap_seen (first_wrap_seen),
         .accum_ended     (accum_ended),
+        .accum_closing   (accum_closing),
         .period_count    (period_count),
         .fe_valid        (fe_valid),
         .fe_accumulate   (fe_accumulate),
diff -ruN a/rtl/sqm_code_nco.v b/rtl/sqm_code_nco.v
--- a/rtl/sqm_code_nco.v
+++ b/rtl/sqm_code_nco.v
@@ -20,6 +20,7 @@
     output reg         incr_take,
     output reg         first_wrap_seen,
     output reg         accum_ended,
+    output wire        accum_closing,
     output reg  [11:0] period_count,
     output reg         fe_valid,
     output reg  [1:0]  fe_accumulate,
@@ -159,6 +160,9 @@
     reg         wrap_pending;
     wire        ended_now = (mode != MODE_DONE) && (mode_next == MODE_DONE);
 
+    // Accumulation has ended, or ends with the pair at this stage
+    assign accum_closing = (mode_next == MODE_DONE);
+
     // A stop takes effect before lane 0 of the pair at this stage, after a
     // wrap that closed the previous pair, so that wrap still counts.
     always @(*) begin
diff -ruN a/rtl/sqm_control.v b/rtl/sqm_control.v
--- a/rtl/sqm_control.v
+++ b/rtl/sqm_control.v
@@ -16,6 +16,7 @@
 
     input  wire        first_wrap_seen,
     input  wire        accum_ended,
+    input  wire        accum_closing,
     input  wire        fold_busy,
     input  wire        eye_busy,
     input  wire        transform_busy,
@@ -94,8 +95,13 @@
     wire units_busy     = fold_busy | eye_busy | transform_busy;
     wire drain_done     = (drain_count == 5'd0) & ~units_busy & (settle_count == SETTLE_CYCLES);
 
-    wire stop_in_accumulation = (epoch_state == STATE_ACCUMULATING) & cmd_stop & ~accum_ended;
-    wire stop_at_once         = ((epoch_state == STATE_ARMED) | (epoch_state == STATE_ALIGNING)) & cmd_stop;
+    // The code NCO decides the end of accumulation four cycles before
+    // accum_ended arrives here. A STOP decoded once the end is decided can
+    // no longer act on the NCO, so it is treated as one in draining.
+    wire stop_in_time = cmd_stop & ~accum_closing;
+
+    wire stop_in_accumulation = (epoch_state == STATE_ACCUMULATING) & stop_in_time & ~accum_ended;
+    wire stop_at_once         = ((epoch_state == STATE_ARMED) & cmd_stop) | ((epoch_state == STATE_ALIGNING) & stop_in_time);
 
     always @(*) begin
         state_next = epoch_state;
diff -ruN a/rtl/sqm_register_file.v b/rtl/sqm_register_file.v
--- a/rtl/sqm_register_file.v
+++ b/rtl/sqm_register_file.v
@@ -46,7 +46,7 @@
     localparam [3:0] ADDRESS_EPOCH_PERIODS = 4'hC;
     localparam [3:0] ADDRESS_EPOCH_FRAMES  = 4'hD;
 
-    localparam [31:0] BLOCK_ID = 32'h5351_4D01;
+    localparam [31:0] BLOCK_ID = 32'h5351_4D02;
 
     // ------------------------------------------------------------------------
     // Writable registers
