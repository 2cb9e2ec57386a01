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
+    wire         ahead_overflow;
     wire         queue_empty;
     wire         box_sent;
     wire         count_cycle;
@@ -84,6 +88,7 @@
     wire [31:0]  weight_write_data;
     wire [31:0]  weight_read_data;
     wire         weight_done;
+    wire         weight_busy;
 
     fde_regs u_regs (
         .pclk(pclk),
@@ -122,7 +127,8 @@
         .weight_address(weight_address),
         .weight_write_data(weight_write_data),
         .weight_read_data(weight_read_data),
-        .weight_done(weight_done)
+        .weight_done(weight_done),
+        .weight_busy(weight_busy)
     );
 
     // Scaler
@@ -163,7 +169,8 @@
         .pixel_ready(pixel_ready),
         .pixel_data(pixel_data),
         .pixel_row_last(pixel_row_last),
-        .pixel_level_last(pixel_level_last)
+        .pixel_level_last(pixel_level_last),
+        .fault(scaler_fault)
     );
 
     // Gradient
@@ -193,7 +200,8 @@
         .feature_ready(feature_ready),
         .feature_data(feature_data),
         .feature_row_last(feature_row_last),
-        .feature_level_last(feature_level_last)
+        .feature_level_last(feature_level_last),
+        .fault(gradient_fault)
     );
 
     // Feature buffer
@@ -252,6 +260,7 @@
         .store_load(store_load),
         .staging_valid(staging_valid),
         .ahead_valid(ahead_valid),
+        .ahead_overflow(ahead_overflow),
         .rows_written(rows_written),
         .read_valid(read_valid),
         .read_column(read_column),
@@ -284,7 +293,8 @@
         .weight_address(weight_address),
         .weight_write_data(weight_write_data),
         .weight_read_data(weight_read_data),
-        .weight_done(weight_done)
+        .weight_done(weight_done),
+        .weight_busy(weight_busy)
     );
 
     // Scoring array
@@ -318,6 +328,7 @@
         .clk(clk),
         .reset_n(reset_n),
         .frame_start(frame_start),
+        .frame_abort(frame_abort),
         .cfg_levels(cfg_levels),
         .cfg_stages(cfg_stages),
         .cfg_thresholds(cfg_thresholds),
@@ -332,6 +343,7 @@
         .start_last_row(start_last_row),
         .staging_valid(staging_valid),
         .ahead_valid(ahead_valid),
+        .ahead_overflow(ahead_overflow),
         .store_shift(store_shift),
         .store_load(store_load),
         .free_row(free_row),
@@ -357,9 +369,12 @@
         .count_pass(count_pass),
         .count_row_end(count_row_end),
         .score_done(score_done),
-        .fault(fault)
+        .fault(cascade_fault)
     );
 
+    // Any unit in an unused state or count ends the frame
+    assign fault = cascade_fault || scaler_fault || gradient_fault;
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
@@ -25,6 +26,7 @@
     output reg  [10:0]  start_last_row,         // frame row of the level's last window row
     input  wire         staging_valid,          // staging holds the column after the store's column 13
     input  wire         ahead_valid,            // read-ahead holds columns 0-13 of the next window row
+    input  wire         ahead_overflow,         // read-ahead count past its range
     output wire         store_shift,            // store drops column 0 and takes the staged column
     output wire         store_load,             // store takes the 14 read-ahead columns
     output reg  [10:0]  free_row,               // feature rows below this frame row are no longer read
@@ -58,7 +60,7 @@
     output wire         count_pass,
     output wire         count_row_end,
     output wire         score_done,
-    output wire         fault                   // the state register holds an illegal code
+    output wire         fault                   // an illegal state code, or a count past its range
 );
 
     // Controller states
@@ -148,8 +150,6 @@
         endcase
     end
 
-    assign fault = ~legal;
-
     // Add the column sum and saturate
     wire [24:0] sum_wide = {acc[23], acc} + {{5{column_sum[19]}}, column_sum};
     wire        positive_overflow = ~sum_wide[24] & sum_wide[23];
@@ -247,6 +247,10 @@
         // Begin the level sequence on a frame start from any legal state
         if (legal & frame_start)
             state_next = STATE_LEVEL;
+
+        // Return to idle when another unit's fault ends the frame
+        if (frame_abort)
+            state_next = STATE_IDLE;
     end
 
     always @(posedge clk or negedge reset_n) begin
@@ -442,10 +446,11 @@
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
@@ -490,7 +495,8 @@
             decision_row_last <= 1'b0;
             decision_level_last <= 1'b0;
         end else begin
-            decision_pulse <= finish;
+            // Drop the decision of the abort cycle, since suppression has already been cleared by then
+            decision_pulse <= finish & ~frame_abort;
             decision_survivor <= pass & tag_final4;
             if (decide) begin
                 decision_score <= acc_sat;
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
@@ -563,6 +572,17 @@
 
     assign score_done = legal & scored;
 
+    // Flag counts past their range while a frame is scored
+    // The counts are cleared by the next start, so once the frame is scored an unused count is left alone. The column
+    // offset and the column store's read-ahead count are set again for each level, so they are checked only from the
+    // cycle after its level start.
+    wire counting = (state != STATE_IDLE) & ~((state == STATE_DONE) & scored);
+    wire level_running = (state == STATE_WINDOW) | (state == STATE_ISSUE) | (state == STATE_DRAIN) |
+                         ((state == STATE_START) & ~level_start_pulse);
+    wire count_fault = (counting & ((outstanding > 3'd4) | (levels_done > cfg_levels))) |
+                       (level_running & ((offset == 2'd3) | ahead_overflow));
+    assign fault = ~legal | count_fault;
+
     // Start the column supply one cycle after a level is taken
     always @(posedge clk or negedge reset_n) begin
         if (!reset_n)
diff -ruN a/rtl/fde_column_store.v b/rtl/fde_column_store.v
--- a/rtl/fde_column_store.v
+++ b/rtl/fde_column_store.v
@@ -16,6 +16,7 @@
     input  wire                 store_load,
     output reg                  staging_valid,
     output wire                 ahead_valid,
+    output wire                 ahead_overflow,
 
     // column reads, data two cycles after the request
     input  wire [10:0]          rows_written,
@@ -57,6 +58,7 @@
     reg  [2:1]   fetch_to_ahead;
 
     assign ahead_valid = (ahead_received == 4'd14);
+    assign ahead_overflow = (ahead_received == 4'd15);
 
     // Fetch the staged column first, then read ahead once the next window row is written
     wire want_staging = staging_enable & ~staging_valid & ~staging_busy & (stage_column < width);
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
@@ -162,10 +172,17 @@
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
+    wire phase_fault = (phase == 3'd0) || ((phase & (phase - 3'd1)) != 3'd0);
+
+    // Flag queue counts past their range
+    wire credit_fault = (credit > QUEUE_DEPTH[4:0]) || (queue_count > QUEUE_DEPTH[4:0]);
+    assign fault = phase_fault || credit_fault;
     wire row_end = input_event ? pixel_row_last : (column == width_last);
     wire [9:0] drained = {1'b0, width_last} + {8'd0, drain_count};
     wire drain_output = row_output && (drained >= 10'd2);
@@ -231,15 +248,16 @@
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
@@ -257,7 +275,7 @@
                         end
                     end
                 end
-                PHASE_DRAIN: begin
+                phase[DRAIN_BIT]: begin
                     if (drain_event) begin
                         drain_count <= drain_count + 2'd1;
                         if (drain_count == 2'd2) begin
@@ -291,6 +309,12 @@
                     phase <= PHASE_SETUP;
                 end
             endcase
+
+            // Return an unused pattern to setup
+            // This assignment comes last so that it overrides every transition above.
+            if (phase_fault) begin
+                phase <= PHASE_SETUP;
+            end
         end
     end
 
@@ -637,6 +661,13 @@
             end
             queue_count <= queue_count + {4'd0, rounded_valid} - {4'd0, feature_taken};
             credit <= credit + {4'd0, row_output && ((column_event && (column >= 9'd3)) || (drain_event && drain_output))} - {4'd0, feature_taken};
+
+            // Return the counts to zero when either is past its range
+            // Both are zero between frames, and an abort follows in a frame.
+            if (credit_fault) begin
+                queue_count <= 5'd0;
+                credit <= 5'd0;
+            end
         end
     end
 
@@ -644,7 +675,7 @@
 
     // Keep the clock running until the level is out and the pipeline is empty
     wire pipeline_busy = (|token_valid) || tap_valid || pair_valid || vertical_valid || window_valid || horizontal_valid || gradient_valid || magnitude_valid || rounded_valid || read_stage1 || read_stage2;
-    wire waiting = (phase == PHASE_COLUMNS) && !flushing && (line == 8'd0) && (column == 9'd0);
+    wire waiting = phase[COLUMNS_BIT] && !flushing && (line == 8'd0) && (column == 9'd0);
     wire idle = waiting && !pipeline_busy && !memory_select && (credit == 5'd0);
 
     always @(posedge clk or negedge reset_n) begin
@@ -656,8 +687,9 @@
     end
 
     // Drive the outputs
-    assign pixel_ready = (phase == PHASE_COLUMNS) && !flushing && room;
-    assign feature_valid = (queue_count != 5'd0);
+    assign pixel_ready = phase[COLUMNS_BIT] && !flushing && room;
+    // Hold the feature back while a count is past its range, so that no stale entry is taken
+    assign feature_valid = (queue_count != 5'd0) && !credit_fault;
     assign feature_data = queue_head[7:0];
     assign feature_row_last = queue_head[8];
     assign feature_level_last = queue_head[9];
diff -ruN a/rtl/fde_regs.v b/rtl/fde_regs.v
--- a/rtl/fde_regs.v
+++ b/rtl/fde_regs.v
@@ -36,7 +36,8 @@
     output wire [7:0]   weight_address,
     output wire [31:0]  weight_write_data,
     input  wire [31:0]  weight_read_data,
-    input  wire         weight_done
+    input  wire         weight_done,
+    input  wire         weight_busy
 );
 
     // Register addresses
@@ -255,6 +256,11 @@
     // Zero lanes 14 and 15, which weight group 3 lacks
     wire [31:0] weight_value = (held_addr[1:0] == 2'd3) ? {16'd0, weight_read_data[15:0]} : weight_read_data;
 
+    // Flag a weight access that is waited for but not in flight
+    // The flag then clears, and the held access is performed again.
+    wire weight_lost = weight_pending && !weight_request_pulse && !weight_busy;
+    wire any_fault = fault || weight_lost;
+
     // Raise the acknowledge and drop it after the request falls
     always @(posedge clk or negedge reset_n) begin
         if (!reset_n) begin
@@ -265,7 +271,7 @@
             weight_request_pulse <= weight_go;
             if (weight_go) begin
                 weight_pending <= 1'b1;
-            end else if (weight_done) begin
+            end else if (weight_done || weight_lost) begin
                 weight_pending <= 1'b0;
             end
             if (direct || (weight_pending && weight_done)) begin
@@ -295,10 +301,10 @@
             frame_abort_pulse <= 1'b0;
         end else begin
             frame_start_pulse <= legal_start;
-            frame_abort_pulse <= fault && busy_state;
+            frame_abort_pulse <= any_fault && busy_state;
             if (legal_start) begin
                 busy_state <= 1'b1;
-            end else if (frame_end || fault) begin
+            end else if (frame_end || any_fault) begin
                 busy_state <= 1'b0;
             end
         end
@@ -313,11 +319,11 @@
             stream_error_flag <= 1'b0;
             fault_flag <= 1'b0;
         end else begin
-            frame_done <= frame_end || (frame_done && !(status_write && held_wdata[1]) && !legal_start);
+            frame_done <= (frame_end && !any_fault) || (frame_done && !(status_write && held_wdata[1]) && !legal_start);
             access_error <= access_error_set || (access_error && !(status_write && held_wdata[2]));
             config_error <= config_error_set || (config_error && !(status_write && held_wdata[3]));
             stream_error_flag <= stream_error || (stream_error_flag && !(status_write && held_wdata[4]));
-            fault_flag <= fault || (fault_flag && !(status_write && held_wdata[5]));
+            fault_flag <= any_fault || (fault_flag && !(status_write && held_wdata[5]));
         end
     end
 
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
@@ -291,6 +306,17 @@
     wire mark_row_last = (column == width_last);
     wire mark_level_last = mark_row_last && (row == height_last);
 
+    // Flag a phase pattern with more than one bit set, or idle while a frame runs
+    // Idle is no bit set. While busy it is legal only in the start cycle, before the first level begins.
+    wire phase_fault = ((phase & (phase - 8'd1)) != 8'd0) || ((phase == PHASE_IDLE) && busy && !frame_start);
+
+    // Flag counts past their range
+    // Positions are checked only in the beats phase, since each is cleared before it is used again. Past its range
+    // a position would count on through its wrap and wait for beats that the port never takes.
+    wire credit_fault = (credit > QUEUE_DEPTH[3:0]) || (queue_count > QUEUE_DEPTH[3:0]);
+    wire position_fault = phase[BEATS_BIT] && ((line >= cfg_height) || (beat >= cfg_width[8:1]) || (level >= cfg_levels));
+    assign fault = phase_fault || credit_fault || position_fault;
+
     // Run the frame, level and line sequence
     always @(posedge clock_front or negedge reset_n) begin
         if (!reset_n) begin
@@ -348,27 +374,28 @@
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
@@ -378,7 +405,7 @@
                             row <= 8'd0;
                         end
                     end
-                    PHASE_LINE: begin
+                    phase[LINE_BIT]: begin
                         phase <= PHASE_BEATS;
                         beat <= 8'd0;
                         beat_written <= 1'b0;
@@ -390,7 +417,7 @@
                         read_active <= role_blend;
                         read_word <= 8'd0;
                     end
-                    PHASE_BEATS: begin
+                    phase[BEATS_BIT]: begin
                         if (emit) begin
                             column <= column + 9'd1;
                             if (mark_row_last) begin
@@ -403,7 +430,8 @@
                         if (beat_complete) begin
                             beat_written <= 1'b0;
                             beat <= beat + 8'd1;
-                            error_pulse <= (head_user != ((beat == 8'd0) && (line == 8'd0))) || (head_last != (beat == beat_last));
+                            // Leave a beat past its range to the fault alone, so that it sets no stream error too
+                            error_pulse <= !position_fault && ((head_user != ((beat == 8'd0) && (line == 8'd0))) || (head_last != (beat == beat_last)));
                         end
                         if (line_end) begin
                             if (line_direct || line_blend) begin
@@ -420,7 +448,7 @@
                             end
                         end
                     end
-                    PHASE_DONE: begin
+                    phase[DONE_BIT]: begin
                         if ((credit == 4'd0) && !level_offer) begin
                             done <= 1'b1;
                         end
@@ -430,30 +458,37 @@
                     end
                 endcase
             end
+
+            // Return an unused pattern to idle
+            // This assignment comes last so that it overrides every transition above.
+            if (phase_fault) begin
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
@@ -462,16 +497,16 @@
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
@@ -736,6 +771,13 @@
             end
             queue_count <= queue_count + {3'd0, stage4_valid} - {3'd0, pixel_taken};
             credit <= credit + {3'd0, emit} - {3'd0, pixel_taken};
+
+            // Return the counts to zero when either is past its range
+            // Both are zero between frames, and an abort follows in a frame.
+            if (credit_fault) begin
+                queue_count <= 4'd0;
+                credit <= 4'd0;
+            end
         end
     end
 
@@ -749,7 +791,8 @@
     assign level_index = offer_index;
     assign level_width = width_last + 9'd1;
     assign level_height = height_last + 8'd1;
-    assign pixel_valid = (queue_count != 4'd0);
+    // Hold the pixel back while a count is past its range, so that no stale entry is taken
+    assign pixel_valid = (queue_count != 4'd0) && !credit_fault;
     assign pixel_data = queue_head[7:0];
     assign pixel_row_last = queue_head[8];
     assign pixel_level_last = queue_head[9];
diff -ruN a/rtl/fde_weight_store.v b/rtl/fde_weight_store.v
--- a/rtl/fde_weight_store.v
+++ b/rtl/fde_weight_store.v
@@ -17,7 +17,8 @@
     input  wire [7:0]   weight_address,         // 4 x (14 x stage + column) + lane group
     input  wire [31:0]  weight_write_data,
     output reg  [31:0]  weight_read_data,
-    output reg          weight_done
+    output reg          weight_done,
+    output wire         weight_busy
 );
 
     // Hold a register access for one SRAM cycle
@@ -145,4 +146,7 @@
         end
     end
 
+    // Report an access in flight, from its capture to its done
+    assign weight_busy = access | read_issued | write_issued | read_captured | write_finished | weight_done;
+
 endmodule
