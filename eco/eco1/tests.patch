diff -ruN a/tests/cascade/cascade_recovery_tb.sv b/tests/cascade/cascade_recovery_tb.sv
--- a/tests/cascade/cascade_recovery_tb.sv
+++ b/tests/cascade/cascade_recovery_tb.sv
@@ -62,6 +62,7 @@
         .clk(clk),
         .reset_n(reset_n),
         .frame_start(frame_start),
+        .frame_abort(1'b0),
         .cfg_levels(cfg_levels),
         .cfg_stages(cfg_stages),
         .cfg_thresholds(cfg_thresholds),
@@ -76,6 +77,7 @@
         .start_last_row(start_last_row),
         .staging_valid(staging_valid),
         .ahead_valid(ahead_valid),
+        .ahead_overflow(1'b0),
         .store_shift(store_shift),
         .store_load(store_load),
         .free_row(free_row),
diff -ruN a/tests/cascade/cascade_tb.sv b/tests/cascade/cascade_tb.sv
--- a/tests/cascade/cascade_tb.sv
+++ b/tests/cascade/cascade_tb.sv
@@ -104,6 +104,7 @@
         .clk(clk),
         .reset_n(reset_n),
         .frame_start(frame_start),
+        .frame_abort(1'b0),
         .cfg_levels(cfg_levels),
         .cfg_stages(cfg_stages),
         .cfg_thresholds(cfg_thresholds),
@@ -118,6 +119,7 @@
         .start_last_row(start_last_row),
         .staging_valid(staging_valid),
         .ahead_valid(ahead_valid),
+        .ahead_overflow(1'b0),
         .store_shift(store_shift),
         .store_load(store_load),
         .free_row(free_row),
