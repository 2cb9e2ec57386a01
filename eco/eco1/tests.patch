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
