diff -ruN a/rtl/fde.v b/rtl/fde.v
--- a/rtl/fde.v
+++ b/rtl/fde.v
@@ -72,6 +72,10 @@
     wire         stream_error;
     wire         score_done;
     wire         fault;
+    wire         cascade_fault;
+    wire         scaler_fault;
+    wire         gradient_fault;
+    wire         stream_done_checked;
     wire         queue_empty;
     wire         box_sent;
     wire         count_cycle;
@@ -107,7 +111,7 @@
         .cfg_height(cfg_height),
         .cfg_shift(cfg_shift),
         .cfg_thresholds(cfg_thresholds),
-        .stream_done(stream_done),
+        .stream_done(stream_done_checked),
         .stream_error(stream_error),
         .score_done(score_done),
         .fault(fault),
@@ -163,7 +167,8 @@
         .pixel_ready(pixel_ready),
         .pixel_data(pixel_data),
         .pixel_row_last(pixel_row_last),
-        .pixel_level_last(pixel_level_last)
+        .pixel_level_last(pixel_level_last),
+        .fault(scaler_fault)
     );
 
     // Gradient
@@ -193,7 +198,8 @@
         .feature_ready(feature_ready),
         .feature_data(feature_data),
         .feature_row_last(feature_row_last),
-        .feature_level_last(feature_level_last)
+        .feature_level_last(feature_level_last),
+        .fault(gradient_fault)
     );
 
     // Feature buffer
@@ -318,6 +324,7 @@
         .clk(clk),
         .reset_n(reset_n),
         .frame_start(frame_start),
+        .frame_abort(frame_abort),
         .cfg_levels(cfg_levels),
         .cfg_stages(cfg_stages),
         .cfg_thresholds(cfg_thresholds),
@@ -357,9 +364,15 @@
         .count_pass(count_pass),
         .count_row_end(count_row_end),
         .score_done(score_done),
-        .fault(fault)
+        .fault(cascade_fault)
     );
 
+    // Any unit in an unused state ends the frame
+    // The front end's done is held back while its own units fault, so that a fault in the frame's last cycle does not
+    // also set frame_done.
+    assign fault = cascade_fault || scaler_fault || gradient_fault;
+    assign stream_done_checked = stream_done && !scaler_fault && !gradient_fault;
+
     // Suppression
     wire         box_valid;
     wire         box_ready;
diff -ruN a/rtl/fde_cascade.v b/rtl/fde_cascade.v
--- a/rtl/fde_cascade.v
+++ b/rtl/fde_cascade.v
@@ -7,6 +7,7 @@
 
     // frame configuration
     input  wire         frame_start,
+    input  wire         frame_abort,
     input  wire [3:0]   cfg_levels,
     input  wire [2:0]   cfg_stages,
     input  wire [95:0]  cfg_thresholds,         // threshold s in bits 24s+23:24s
@@ -247,6 +248,10 @@
         // Begin the level sequence on a frame start from any legal state
         if (legal & frame_start)
             state_next = STATE_LEVEL;
+
+        // Return to idle when another unit's fault ends the frame
+        if (frame_abort)
+            state_next = STATE_IDLE;
     end
 
     always @(posedge clk or negedge reset_n) begin
@@ -442,10 +447,11 @@
         end else if (~legal | frame_start) begin
             tag_valid <= 4'd0;
         end else begin
-            tag_valid[1] <= issue | restart;
-            tag_valid[2] <= tag_valid[1] & ~restart;
-            tag_valid[3] <= tag_valid[2] & ~restart;
-            tag_valid[4] <= tag_valid[3] & ~restart;
+            // Drop the units in flight when another unit's fault ends the frame, so that no decision follows
+            tag_valid[1] <= (issue | restart) & ~frame_abort;
+            tag_valid[2] <= tag_valid[1] & ~restart & ~frame_abort;
+            tag_valid[3] <= tag_valid[2] & ~restart & ~frame_abort;
+            tag_valid[4] <= tag_valid[3] & ~restart & ~frame_abort;
             tag_last[1] <= ~restart & unit_last;
             tag_last[2] <= tag_last[1];
             tag_last[3] <= tag_last[2];
@@ -535,7 +541,10 @@
             pass_pulse <= 1'b0;
             row_end_pulse <= 1'b0;
         end else begin
-            if (first_issue & (state == STATE_START))
+            // Stop the cycle count with an abort, so that it cannot run on into the next frame's count
+            if (frame_abort)
+                scoring <= 1'b0;
+            else if (first_issue & (state == STATE_START))
                 scoring <= 1'b1;
             else if (finish & pending_level_last)
                 scoring <= 1'b0;
diff -ruN a/rtl/fde_gradient.v b/rtl/fde_gradient.v
--- a/rtl/fde_gradient.v
+++ b/rtl/fde_gradient.v
@@ -15,18 +15,27 @@
     input  wire         feature_ready,
     output wire [7:0]   feature_data,
     output wire         feature_row_last,
-    output wire         feature_level_last
+    output wire         feature_level_last,
+    output wire         fault
 );
 
-    localparam [1:0] PHASE_SETUP = 2'd0;
-    localparam [1:0] PHASE_COLUMNS = 2'd1;
-    localparam [1:0] PHASE_DRAIN = 2'd2;
+    // Phase bits and codes, one-hot
+    // The bit order is the one that synthesis gave the phase register of release 1.0, so that the flip-flops of its
+    // layout keep their meaning.
+    localparam integer SETUP_BIT = 0;
+    localparam integer DRAIN_BIT = 1;
+    localparam integer COLUMNS_BIT = 2;
+
+    localparam [2:0] PHASE_SETUP = 3'd1 << SETUP_BIT;
+    localparam [2:0] PHASE_DRAIN = 3'd1 << DRAIN_BIT;
+    localparam [2:0] PHASE_COLUMNS = 3'd1 << COLUMNS_BIT;
 
     // Output queue depth, at least the pipeline latency plus one
     localparam integer QUEUE_DEPTH = 16;
 
     // Sequencer state
-    reg  [1:0]  phase;
+    (* fsm_encoding = "none" *)
+    reg  [2:0]  phase;
     reg         flushing;
     reg  [7:0]  line;
     reg  [2:0]  line_slot;
@@ -130,13 +139,14 @@
     reg  [4:0]  queue_count;
 
     // Stop the clock while no level is under way
-    // The gate opens during reset too, so that the clears behind it act even for a reset that never fell.
+    // The gate opens during reset too, so that the clears behind it act even for a reset that never fell. It also opens
+    // on a phase fault, so that the phase returns to setup between frames too.
     reg  active;
     wire clock_gradient;
 
     fde_clock_gate u_gate_gradient (
         .clk(clk),
-        .enable(active || pixel_valid || frame_start || frame_abort || !reset_n),
+        .enable(active || pixel_valid || frame_start || frame_abort || !reset_n || fault),
         .test_enable(scan_en),
         .gated_clk(clock_gradient)
     );
@@ -162,10 +172,13 @@
     wire [1:0] group_column = column[1:0];
     wire [6:0] group_last = width_last[8:2];
     wire next_group = row_output && (group < group_last);
-    wire input_event = (phase == PHASE_COLUMNS) && !flushing && room && pixel_valid;
-    wire flush_event = (phase == PHASE_COLUMNS) && flushing && room;
+    wire input_event = phase[COLUMNS_BIT] && !flushing && room && pixel_valid;
+    wire flush_event = phase[COLUMNS_BIT] && flushing && room;
     wire column_event = input_event || flush_event;
-    wire drain_event = (phase == PHASE_DRAIN) && room;
+    wire drain_event = phase[DRAIN_BIT] && room;
+
+    // Flag a phase pattern with no bit or more than one bit set
+    assign fault = (phase == 3'd0) || ((phase & (phase - 3'd1)) != 3'd0);
     wire row_end = input_event ? pixel_row_last : (column == width_last);
     wire [9:0] drained = {1'b0, width_last} + {8'd0, drain_count};
     wire drain_output = row_output && (drained >= 10'd2);
@@ -231,15 +244,16 @@
             level_ending <= 1'b0;
             row_output <= 1'b0;
         end else begin
-            case (phase)
-                PHASE_SETUP: begin
+            (* parallel_case *)
+            case (1'b1)
+                phase[SETUP_BIT]: begin
                     phase <= PHASE_COLUMNS;
                     column <= 9'd0;
                     word_base <= 9'd0;
                     tap_slots <= {slot_below3, slot_below2, slot_below1, center_slot, slot_above1, slot_above2, slot_above3};
                     tap_pixel <= !flushing;
                 end
-                PHASE_COLUMNS: begin
+                phase[COLUMNS_BIT]: begin
                     if (column_event) begin
                         column <= column + 9'd1;
                         if (group_column == 2'd3) begin
@@ -257,7 +271,7 @@
                         end
                     end
                 end
-                PHASE_DRAIN: begin
+                phase[DRAIN_BIT]: begin
                     if (drain_event) begin
                         drain_count <= drain_count + 2'd1;
                         if (drain_count == 2'd2) begin
@@ -291,6 +305,12 @@
                     phase <= PHASE_SETUP;
                 end
             endcase
+
+            // Return an unused pattern to setup
+            // This assignment comes last so that it overrides every transition above.
+            if (fault) begin
+                phase <= PHASE_SETUP;
+            end
         end
     end
 
@@ -644,7 +664,7 @@
 
     // Keep the clock running until the level is out and the pipeline is empty
     wire pipeline_busy = (|token_valid) || tap_valid || pair_valid || vertical_valid || window_valid || horizontal_valid || gradient_valid || magnitude_valid || rounded_valid || read_stage1 || read_stage2;
-    wire waiting = (phase == PHASE_COLUMNS) && !flushing && (line == 8'd0) && (column == 9'd0);
+    wire waiting = phase[COLUMNS_BIT] && !flushing && (line == 8'd0) && (column == 9'd0);
     wire idle = waiting && !pipeline_busy && !memory_select && (credit == 5'd0);
 
     always @(posedge clk or negedge reset_n) begin
@@ -656,7 +676,7 @@
     end
 
     // Drive the outputs
-    assign pixel_ready = (phase == PHASE_COLUMNS) && !flushing && room;
+    assign pixel_ready = phase[COLUMNS_BIT] && !flushing && room;
     assign feature_valid = (queue_count != 5'd0);
     assign feature_data = queue_head[7:0];
     assign feature_row_last = queue_head[8];
diff -ruN a/rtl/fde_scaler.v b/rtl/fde_scaler.v
--- a/rtl/fde_scaler.v
+++ b/rtl/fde_scaler.v
@@ -25,29 +25,43 @@
     input  wire         pixel_ready,
     output wire [7:0]   pixel_data,
     output wire         pixel_row_last,
-    output wire         pixel_level_last
+    output wire         pixel_level_last,
+    output wire         fault
 );
 
-    localparam [3:0] PHASE_IDLE = 4'd0;
-    localparam [3:0] PHASE_LEVEL = 4'd1;
-    localparam [3:0] PHASE_DIVIDE_WIDTH = 4'd2;
-    localparam [3:0] PHASE_SUBTRACT = 4'd3;
-    localparam [3:0] PHASE_LAST_WORD = 4'd4;
-    localparam [3:0] PHASE_DIVIDE_HEIGHT = 4'd5;
-    localparam [3:0] PHASE_LINE = 4'd6;
-    localparam [3:0] PHASE_BEATS = 4'd7;
-    localparam [3:0] PHASE_DONE = 4'd8;
+    // Phase bits and codes, one-hot with idle as no bit set
+    // The bit order is the one that synthesis gave the phase register of release 1.0, so that the flip-flops of its
+    // layout keep their meaning.
+    localparam integer DONE_BIT = 1;
+    localparam integer LAST_WORD_BIT = 2;
+    localparam integer DIVIDE_WIDTH_BIT = 3;
+    localparam integer LINE_BIT = 4;
+    localparam integer LEVEL_BIT = 5;
+    localparam integer DIVIDE_HEIGHT_BIT = 6;
+    localparam integer SUBTRACT_BIT = 7;
+    localparam integer BEATS_BIT = 8;
+
+    localparam [8:1] PHASE_IDLE = 8'd0;
+    localparam [8:1] PHASE_DONE = 8'd1 << (DONE_BIT - 1);
+    localparam [8:1] PHASE_LAST_WORD = 8'd1 << (LAST_WORD_BIT - 1);
+    localparam [8:1] PHASE_DIVIDE_WIDTH = 8'd1 << (DIVIDE_WIDTH_BIT - 1);
+    localparam [8:1] PHASE_LINE = 8'd1 << (LINE_BIT - 1);
+    localparam [8:1] PHASE_LEVEL = 8'd1 << (LEVEL_BIT - 1);
+    localparam [8:1] PHASE_DIVIDE_HEIGHT = 8'd1 << (DIVIDE_HEIGHT_BIT - 1);
+    localparam [8:1] PHASE_SUBTRACT = 8'd1 << (SUBTRACT_BIT - 1);
+    localparam [8:1] PHASE_BEATS = 8'd1 << (BEATS_BIT - 1);
 
     // Output queue depth, at least the arithmetic latency plus one
     localparam integer QUEUE_DEPTH = 8;
 
     // Stop the front end clock between frames
-    // The gate opens during reset and for an abort too, so that the clears behind it act, busy being low by then.
+    // The gate opens during reset and for an abort too, so that the clears behind it act, busy being low by then. It
+    // also opens on a phase fault, so that the phase returns to idle between frames too.
     wire clock_front;
 
     fde_clock_gate u_gate_scaler (
         .clk(clk),
-        .enable(busy || frame_abort || !reset_n),
+        .enable(busy || frame_abort || !reset_n || fault),
         .test_enable(scan_en),
         .gated_clk(clock_front)
     );
@@ -58,7 +72,8 @@
     wire [3:0] level_last_index = cfg_levels - 4'd1;
 
     // Control state
-    reg  [3:0]  phase;
+    (* fsm_encoding = "none" *)
+    reg  [8:1]  phase;
     reg  [3:0]  level;
     reg  [3:0]  offer_index;
     reg  [7:0]  line;
@@ -235,7 +250,7 @@
     wire need_write = line_store && word_used && !beat_written;
     wire read_ready = !need_read || (read_count != 3'd0);
     wire credit_ok = (credit < QUEUE_DEPTH[3:0]);
-    wire engine_go = (phase == PHASE_BEATS) && input_valid && read_ready && (!emit_now || credit_ok);
+    wire engine_go = phase[BEATS_BIT] && input_valid && read_ready && (!emit_now || credit_ok);
     wire emit = engine_go && emit_now;
     wire beat_complete = engine_go && (!emit_now || !emit_next);
     wire line_end = beat_complete && (beat == beat_last);
@@ -291,6 +306,10 @@
     wire mark_row_last = (column == width_last);
     wire mark_level_last = mark_row_last && (row == height_last);
 
+    // Flag a phase pattern with more than one bit set, or idle while a frame runs
+    // Idle is no bit set. While busy it is legal only in the start cycle, before the first level begins.
+    assign fault = ((phase & (phase - 8'd1)) != 8'd0) || ((phase == PHASE_IDLE) && busy && !frame_start);
+
     // Run the frame, level and line sequence
     always @(posedge clock_front or negedge reset_n) begin
         if (!reset_n) begin
@@ -348,27 +367,28 @@
                 done <= 1'b0;
                 read_active <= 1'b0;
             end else begin
-                case (phase)
-                    PHASE_LEVEL: begin
+                (* parallel_case *)
+                case (1'b1)
+                    phase[LEVEL_BIT]: begin
                         if (!level_offer) begin
                             phase <= PHASE_DIVIDE_WIDTH;
                             div_count <= 4'd0;
                         end
                     end
-                    PHASE_DIVIDE_WIDTH: begin
+                    phase[DIVIDE_WIDTH_BIT]: begin
                         div_count <= div_count + 4'd1;
                         if (div_last) begin
                             phase <= PHASE_SUBTRACT;
                         end
                     end
-                    PHASE_SUBTRACT: begin
+                    phase[SUBTRACT_BIT]: begin
                         phase <= PHASE_LAST_WORD;
                     end
-                    PHASE_LAST_WORD: begin
+                    phase[LAST_WORD_BIT]: begin
                         phase <= PHASE_DIVIDE_HEIGHT;
                         div_count <= 4'd0;
                     end
-                    PHASE_DIVIDE_HEIGHT: begin
+                    phase[DIVIDE_HEIGHT_BIT]: begin
                         div_count <= div_count + 4'd1;
                         if (div_last) begin
                             phase <= PHASE_LINE;
@@ -378,7 +398,7 @@
                             row <= 8'd0;
                         end
                     end
-                    PHASE_LINE: begin
+                    phase[LINE_BIT]: begin
                         phase <= PHASE_BEATS;
                         beat <= 8'd0;
                         beat_written <= 1'b0;
@@ -390,7 +410,7 @@
                         read_active <= role_blend;
                         read_word <= 8'd0;
                     end
-                    PHASE_BEATS: begin
+                    phase[BEATS_BIT]: begin
                         if (emit) begin
                             column <= column + 9'd1;
                             if (mark_row_last) begin
@@ -420,7 +440,7 @@
                             end
                         end
                     end
-                    PHASE_DONE: begin
+                    phase[DONE_BIT]: begin
                         if ((credit == 4'd0) && !level_offer) begin
                             done <= 1'b1;
                         end
@@ -430,30 +450,37 @@
                     end
                 endcase
             end
+
+            // Return an unused pattern to idle
+            // This assignment comes last so that it overrides every transition above.
+            if (fault) begin
+                phase <= PHASE_IDLE;
+            end
         end
     end
 
     // Compute the level sizes and keep the row and column positions
     always @(posedge clock_front) begin
-        case (phase)
-            PHASE_LEVEL: begin
+        (* parallel_case *)
+        case (1'b1)
+            phase[LEVEL_BIT]: begin
                 step <= level_step;
                 div_remainder <= {cfg_width - 9'd1, 12'd0};
                 div_divisor <= {level_step, 8'd0};
                 div_quotient <= 9'd0;
             end
-            PHASE_DIVIDE_WIDTH, PHASE_DIVIDE_HEIGHT: begin
+            phase[DIVIDE_WIDTH_BIT], phase[DIVIDE_HEIGHT_BIT]: begin
                 if (div_fits) begin
                     div_remainder <= div_difference;
                 end
                 div_quotient <= {div_quotient[7:0], div_fits};
                 div_divisor <= {1'b0, div_divisor[23:1]};
             end
-            PHASE_SUBTRACT: begin
+            phase[SUBTRACT_BIT]: begin
                 width_last <= div_quotient;
                 div_remainder <= {cfg_width - 9'd1, 12'd0} - div_remainder;
             end
-            PHASE_LAST_WORD: begin
+            phase[LAST_WORD_BIT]: begin
                 word_last <= last_word;
                 div_remainder <= {1'b0, source_line_last, 12'd0};
                 div_divisor <= {step, 8'd0};
@@ -462,16 +489,16 @@
             default: begin
             end
         endcase
-        if ((phase == PHASE_DIVIDE_HEIGHT) && div_last) begin
+        if (phase[DIVIDE_HEIGHT_BIT] && div_last) begin
             height_last <= {div_quotient[6:0], div_fits};
             row_position <= 16'd0;
             row_position_next <= {4'd0, step};
         end
-        if ((phase == PHASE_BEATS) && line_end && (line_direct || line_blend)) begin
+        if (phase[BEATS_BIT] && line_end && (line_direct || line_blend)) begin
             row_position <= row_position_next[19:4];
             row_position_next <= row_position_next + {4'd0, step};
         end
-        if (phase == PHASE_LINE) begin
+        if (phase[LINE_BIT]) begin
             row_fraction <= row_weight;
             column_position <= 17'd0;
             column_position_next <= {5'd0, step};
