// Cascade controller
module fde_cascade #(
    parameter LANES = 14
) (
    input  wire         clk,
    input  wire         reset_n,

    // frame configuration
    input  wire         frame_start,
    input  wire         frame_abort,
    input  wire [3:0]   cfg_levels,
    input  wire [2:0]   cfg_stages,
    input  wire [95:0]  cfg_thresholds,         // threshold s in bits 24s+23:24s

    // level stream, one entry per level
    input  wire         level_valid,
    output wire         level_ready,
    input  wire [3:0]   level_index,
    input  wire [8:0]   level_width,
    input  wire [7:0]   level_height,

    // column supply
    output wire         level_start,            // pulse, the column store takes start_* and reads ahead the first window row
    output reg  [8:0]   start_width,
    output reg  [10:0]  start_row,              // frame row of the level's row 0
    output reg  [10:0]  start_last_row,         // frame row of the level's last window row
    input  wire         staging_valid,          // staging holds the column after the store's column 13
    input  wire         ahead_valid,            // read-ahead holds columns 0-13 of the next window row
    input  wire         ahead_overflow,         // read-ahead count past its range
    output wire         store_shift,            // store drops column 0 and takes the staged column
    output wire         store_load,             // store takes the 14 read-ahead columns
    output reg  [10:0]  free_row,               // feature rows below this frame row are no longer read

    // column issue
    output wire         column_valid,           // a column was issued, and column_index selects it
    output reg  [4:0]   column_index,           // store column 0-13, or read-ahead column 0-2 as 14-16
    output reg          column_half,            // lanes 7-13 of the column (LANES = 7 only)
    output wire         weight_restart,         // the decision of this cycle restarts its window, so the
    output reg  [5:0]   weight_restart_address, // weight SRAMs take weight_restart_address,
    output reg  [5:0]   weight_next_address,    // and otherwise weight_next_address

    // column sum, three cycles after column_valid of its column
    input  wire [19:0]  column_sum,

    // decisions to suppression
    input  wire [2:0]   decision_free,
    input  wire         nms_idle,
    output wire         decision_valid,
    output reg          decision_survivor,
    output reg  [23:0]  decision_score,
    output reg  [8:0]   decision_x,
    output reg  [8:0]   decision_y,
    output reg  [3:0]   decision_level,
    output reg          decision_row_last,
    output reg          decision_level_last,

    // scoring counters and frame end
    output wire         count_cycle,
    output wire         count_eval,
    output wire         count_pass,
    output wire         count_row_end,
    output wire         score_done,
    output wire         fault                   // an illegal state code, or a count past its range
);

    // Controller states
    localparam STATE_IDLE   = 3'd0;
    localparam STATE_LEVEL  = 3'd1;
    localparam STATE_START  = 3'd2;
    localparam STATE_WINDOW = 3'd3;
    localparam STATE_ISSUE  = 3'd4;
    localparam STATE_DRAIN  = 3'd5;
    localparam STATE_DONE   = 3'd6;

    // Where the issuing window's column 0 sits in the column select
    localparam OFFSET_STORE = 2'd0;
    localparam OFFSET_NEXT  = 2'd1;
    localparam OFFSET_AHEAD = 2'd2;

    // Keep the 3-bit code through synthesis, so that the illegal code stays the one decoded below.
    (* fsm_encoding = "none" *) reg  [2:0]   state;
    reg  [2:0]   state_next;
    reg          legal;

    // level queue and level geometry
    reg          level_full;
    reg  [3:0]   queued_index;
    reg  [8:0]   queued_width;
    reg  [7:0]   queued_height;
    reg  [3:0]   level_number;
    reg  [8:0]   last_x;
    reg  [7:0]   last_y;
    reg  [10:0]  frame_row;
    reg  [3:0]   levels_done;

    // issuing window and its next unit
    reg  [8:0]   window_x;
    reg  [7:0]   window_y;
    reg  [10:0]  window_row;
    reg  [1:0]   stage;
    reg  [3:0]   column;
    reg          half;
    reg  [1:0]   offset;
    reg          store_stale;

    // window awaiting its decision
    reg  [8:0]   pending_x;
    reg  [7:0]   pending_y;
    reg  [10:0]  pending_row;
    reg  [1:0]   pending_next_stage;
    reg          pending_row_last;
    reg          pending_level_last;

    // tags of the units in t+1 to t+4
    reg  [4:1]   tag_valid;
    reg  [4:1]   tag_last;
    reg  [1:0]   tag_stage1;
    reg  [1:0]   tag_stage2;
    reg  [1:0]   tag_stage3;
    reg          tag_final4;

    // running score
    reg  [23:0]  acc;
    reg  [23:0]  threshold;
    reg          threshold_floor;

    // stall and counter state
    reg  [2:0]   outstanding;
    reg          decision_sent;
    reg          scoring;
    reg          scored;
    reg          level_start_pulse;
    reg          decision_pulse;
    reg          eval_pulse;
    reg          pass_pulse;
    reg          row_end_pulse;
    reg          cycle_pulse;

    // Decode legal states
    always @* begin
        case (state)
            STATE_IDLE,
            STATE_LEVEL,
            STATE_START,
            STATE_WINDOW,
            STATE_ISSUE,
            STATE_DRAIN,
            STATE_DONE: legal = 1'b1;
            default:    legal = 1'b0;
        endcase
    end

    // Add the column sum and saturate
    wire [24:0] sum_wide = {acc[23], acc} + {{5{column_sum[19]}}, column_sum};
    wire        positive_overflow = ~sum_wide[24] & sum_wide[23];
    wire        negative_overflow = sum_wide[24] & ~sum_wide[23];
    wire [23:0] acc_sat = positive_overflow ? 24'h7fffff :
                          negative_overflow ? 24'h800000 : sum_wide[23:0];

    // Compare acc + sum with the threshold in parallel with the add, so the loop holds a single carry chain.
    // A saturated sum passes at the top bound always and at the bottom bound only against the lowest threshold.
    wire [25:0] term_acc = {{2{acc[23]}}, acc};
    wire [25:0] term_sum = {{6{column_sum[19]}}, column_sum};
    wire [25:0] term_threshold = ~{{2{threshold[23]}}, threshold};
    wire [25:0] save_sum = term_acc ^ term_sum ^ term_threshold;
    wire [25:0] save_carry = {(term_acc[24:0] & term_sum[24:0]) |
                              (term_acc[24:0] & term_threshold[24:0]) |
                              (term_sum[24:0] & term_threshold[24:0]), 1'b1};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [25:0] difference = save_sum + save_carry;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        pass = positive_overflow | (negative_overflow ? threshold_floor : ~difference[25]);

    // Decide on a stage's last unit
    wire decide = legal & tag_valid[4] & tag_last[4];
    wire restart = decide & pass & ~tag_final4;
    wire finish = decide & (~pass | tag_final4);

    // Locate the issuing window
    wire row_last = (window_x == last_x);
    wire level_last = row_last & (window_y == last_y);
    wire unit_last = (column == 4'd13) & ((LANES == 14) | half);
    wire [2:0] final_stage = cfg_stages - 3'd1;

    // Replace the store's window once it is decided and the columns of its successor are in.
    // Every control below is qualified by the legal decode, so an unknown state drives none of them.
    wire successor_waiting = legal & (offset != OFFSET_STORE) &
                             ((state == STATE_START) | (state == STATE_WINDOW) | (state == STATE_ISSUE));
    wire replace_wanted = (finish | store_stale) & successor_waiting;
    wire shift_now = replace_wanted & (offset == OFFSET_NEXT) & staging_valid;
    wire load_now = replace_wanted & (offset == OFFSET_AHEAD) & ahead_valid;
    wire store_event = shift_now | load_now;

    // Start a window only with its columns at hand and room for its decision
    wire columns_ready = (offset == OFFSET_STORE) |
                         ((offset == OFFSET_NEXT) & staging_valid) |
                         ((offset == OFFSET_AHEAD) & ahead_valid);
    wire room = (decision_free > outstanding);
    wire level_clear = nms_idle & (outstanding == 3'd0);
    wire window_go = legal & columns_ready & room &
                     ((state == STATE_WINDOW) | ((state == STATE_START) & level_clear));
    wire issue = legal & ~restart & ((state == STATE_ISSUE) | window_go);
    wire first_issue = ~restart & window_go;

    // A restart in the issue state kills a successor that has started, and so its decision
    wire speculation_killed = restart & (state == STATE_ISSUE);

    // Classify the queued level
    wire queued_windows = (queued_width >= 9'd14) & (queued_height >= 8'd14);
    wire take_level = legal & (state == STATE_LEVEL) & ~frame_start & (levels_done != cfg_levels) & level_full;

    // Next state
    always @* begin
        state_next = state;
        case (state)
            STATE_IDLE,
            STATE_DONE: begin
                state_next = state;
            end
            STATE_LEVEL: begin
                if (levels_done == cfg_levels)
                    state_next = STATE_DONE;
                else if (take_level & queued_windows)
                    state_next = STATE_START;
            end
            STATE_START: begin
                if (window_go)
                    state_next = STATE_ISSUE;
            end
            STATE_WINDOW: begin
                if (restart | window_go)
                    state_next = STATE_ISSUE;
            end
            STATE_ISSUE: begin
                if (~restart & unit_last)
                    state_next = level_last ? STATE_DRAIN : STATE_WINDOW;
            end
            STATE_DRAIN: begin
                if (restart)
                    state_next = STATE_ISSUE;
                else if (finish)
                    state_next = STATE_LEVEL;
            end
            default: state_next = STATE_IDLE;
        endcase

        // Begin the level sequence on a frame start from any legal state
        if (legal & frame_start)
            state_next = STATE_LEVEL;

        // Return to idle when another unit's fault ends the frame
        if (frame_abort)
            state_next = STATE_IDLE;
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            state <= STATE_IDLE;
        else
            state <= state_next;
    end

    // Queue one level entry ahead of the level in progress
    assign level_ready = legal & ~level_full & (state != STATE_IDLE) & (state != STATE_DONE);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            level_full <= 1'b0;
            queued_index <= 4'd0;
            queued_width <= 9'd0;
            queued_height <= 8'd0;
        end else if (~legal | frame_start) begin
            level_full <= 1'b0;
        end else if (level_valid & level_ready) begin
            level_full <= 1'b1;
            queued_index <= level_index;
            queued_width <= level_width;
            queued_height <= level_height;
        end else if (take_level) begin
            level_full <= 1'b0;
        end
    end

    // Take levels, and count the finished ones
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            level_number <= 4'd0;
            last_x <= 9'd0;
            last_y <= 8'd0;
            frame_row <= 11'd0;
            levels_done <= 4'd0;
            start_width <= 9'd0;
            start_row <= 11'd0;
            start_last_row <= 11'd0;
        end else if (frame_start) begin
            frame_row <= 11'd0;
            levels_done <= 4'd0;
        end else if (take_level) begin
            level_number <= queued_index;
            last_x <= queued_width - 9'd14;
            last_y <= queued_height - 8'd14;
            frame_row <= frame_row + {3'd0, queued_height};
            start_width <= queued_width;
            start_row <= frame_row;
            start_last_row <= frame_row + {3'd0, queued_height} - 11'd14;
            if (~queued_windows)
                levels_done <= levels_done + 4'd1;
        end else if (finish & pending_level_last) begin
            levels_done <= levels_done + 4'd1;
        end
    end

    // Release feature rows as window rows finish
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            free_row <= 11'd0;
        else if (frame_start)
            free_row <= 11'd0;
        else if (take_level & ~queued_windows)
            free_row <= frame_row + {3'd0, queued_height};
        else if (finish & pending_row_last)
            free_row <= pending_row + (pending_level_last ? 11'd14 : 11'd1);
    end

    // Step the issuing window
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            window_x <= 9'd0;
            window_y <= 8'd0;
            window_row <= 11'd0;
            stage <= 2'd0;
            column <= 4'd0;
            half <= 1'b0;
            offset <= OFFSET_STORE;
            weight_next_address <= 6'd0;
        end else if (take_level) begin
            window_x <= 9'd0;
            window_y <= 8'd0;
            window_row <= frame_row;
            stage <= 2'd0;
            column <= 4'd0;
            half <= 1'b0;
            offset <= OFFSET_AHEAD;
            weight_next_address <= 6'd0;
        end else if (restart) begin
            // Issue column 0 of the next stage now, and continue with the unit after it.
            window_x <= pending_x;
            window_y <= pending_y;
            window_row <= pending_row;
            stage <= pending_next_stage;
            column <= (LANES == 14) ? 4'd1 : 4'd0;
            half <= (LANES == 14) ? 1'b0 : 1'b1;
            offset <= OFFSET_STORE;
            weight_next_address <= weight_restart_address + ((LANES == 14) ? 6'd1 : 6'd0);
        end else if (issue & unit_last) begin
            // Speculate that the window is rejected and go on with its successor.
            window_x <= row_last ? 9'd0 : window_x + 9'd1;
            window_y <= row_last ? window_y + 8'd1 : window_y;
            window_row <= row_last ? window_row + 11'd1 : window_row;
            stage <= 2'd0;
            column <= 4'd0;
            half <= 1'b0;
            offset <= row_last ? OFFSET_AHEAD : OFFSET_NEXT;
            weight_next_address <= 6'd0;
        end else begin
            if (issue) begin
                column <= column + (((LANES == 14) | half) ? 4'd1 : 4'd0);
                half <= (LANES == 14) ? 1'b0 : ~half;
                weight_next_address <= weight_next_address + (((LANES == 14) | half) ? 6'd1 : 6'd0);
            end
            if (store_event)
                offset <= OFFSET_STORE;
        end
    end

    // Track a decided window whose store columns wait for their replacement
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            store_stale <= 1'b0;
        else if (~legal | frame_start)
            store_stale <= 1'b0;
        else if (take_level)
            store_stale <= 1'b1;
        else
            store_stale <= replace_wanted & ~store_event;
    end

    assign store_shift = shift_now;
    assign store_load = load_now;

    // Hold the window that awaits its decision
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pending_x <= 9'd0;
            pending_y <= 8'd0;
            pending_row <= 11'd0;
            pending_next_stage <= 2'd0;
            pending_row_last <= 1'b0;
            pending_level_last <= 1'b0;
            weight_restart_address <= 6'd0;
        end else if (issue & unit_last) begin
            pending_x <= window_x;
            pending_y <= window_y;
            pending_row <= window_row;
            pending_next_stage <= stage + 2'd1;
            pending_row_last <= row_last;
            pending_level_last <= level_last;
            case (stage)
                2'd0:    weight_restart_address <= 6'd14;
                2'd1:    weight_restart_address <= 6'd28;
                default: weight_restart_address <= 6'd42;
            endcase
        end
    end

    assign weight_restart = restart;
    assign column_valid = legal & tag_valid[1];

    // Register the column select of the issued unit
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            column_index <= 5'd0;
            column_half <= 1'b0;
        end else if (restart) begin
            column_index <= 5'd0;
            column_half <= 1'b0;
        end else begin
            case (store_event ? OFFSET_STORE : offset)
                OFFSET_NEXT:  column_index <= {1'b0, column} + 5'd1;
                OFFSET_AHEAD: column_index <= {1'b0, column} + 5'd14;
                default:      column_index <= {1'b0, column};
            endcase
            column_half <= half;
        end
    end

    // Carry the unit tags to t+4, killing the speculative units on a restart
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            tag_valid <= 4'd0;
            tag_last <= 4'd0;
            tag_stage1 <= 2'd0;
            tag_stage2 <= 2'd0;
            tag_stage3 <= 2'd0;
            tag_final4 <= 1'b0;
        end else if (~legal | frame_start) begin
            tag_valid <= 4'd0;
        end else begin
            // Drop the units in flight when another unit's fault ends the frame, so that no decision follows
            tag_valid[1] <= (issue | restart) & ~frame_abort;
            tag_valid[2] <= tag_valid[1] & ~restart & ~frame_abort;
            tag_valid[3] <= tag_valid[2] & ~restart & ~frame_abort;
            tag_valid[4] <= tag_valid[3] & ~restart & ~frame_abort;
            tag_last[1] <= ~restart & unit_last;
            tag_last[2] <= tag_last[1];
            tag_last[3] <= tag_last[2];
            tag_last[4] <= tag_last[3];
            tag_stage1 <= restart ? pending_next_stage : stage;
            tag_stage2 <= tag_stage1;
            tag_stage3 <= tag_stage2;
            tag_final4 <= ({1'b0, tag_stage3} == final_stage);
        end
    end

    // Select the threshold one cycle ahead of the compare
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            threshold <= 24'd0;
            threshold_floor <= 1'b0;
        end else begin
            threshold <= cfg_thresholds[24 * tag_stage3 +: 24];
            threshold_floor <= (cfg_thresholds[24 * tag_stage3 +: 24] == 24'h800000);
        end
    end

    // Accumulate, and clear for the next window once this one is decided
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            acc <= 24'd0;
        else if (~legal | frame_start)
            acc <= 24'd0;
        else if (tag_valid[4])
            acc <= finish ? 24'd0 : acc_sat;
    end

    // Register the decision toward suppression
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            decision_pulse <= 1'b0;
            decision_survivor <= 1'b0;
            decision_score <= 24'd0;
            decision_x <= 9'd0;
            decision_y <= 9'd0;
            decision_level <= 4'd0;
            decision_row_last <= 1'b0;
            decision_level_last <= 1'b0;
        end else begin
            // Drop the decision of the abort cycle, since suppression has already been cleared by then
            decision_pulse <= finish & ~frame_abort;
            decision_survivor <= pass & tag_final4;
            if (decide) begin
                decision_score <= acc_sat;
                decision_x <= pending_x;
                decision_y <= {1'b0, pending_y};
                decision_level <= level_number;
                decision_row_last <= pending_row_last;
                decision_level_last <= pending_level_last;
            end
        end
    end

    assign decision_valid = legal & decision_pulse;

    // Count windows whose decision suppression may not have seen yet
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            outstanding <= 3'd0;
            decision_sent <= 1'b0;
        end else if (~legal | frame_start) begin
            outstanding <= 3'd0;
            decision_sent <= 1'b0;
        end else begin
            decision_sent <= decision_valid;
            outstanding <= outstanding + (first_issue ? 3'd1 : 3'd0) - (decision_sent ? 3'd1 : 3'd0)
                         - (speculation_killed ? 3'd1 : 3'd0);
        end
    end

    // Pulse the scoring counters
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            scoring <= 1'b0;
            cycle_pulse <= 1'b0;
            eval_pulse <= 1'b0;
            pass_pulse <= 1'b0;
            row_end_pulse <= 1'b0;
        end else if (~legal | frame_start) begin
            scoring <= 1'b0;
            cycle_pulse <= 1'b0;
            eval_pulse <= 1'b0;
            pass_pulse <= 1'b0;
            row_end_pulse <= 1'b0;
        end else begin
            // Stop the cycle count with an abort, so that it cannot run on into the next frame's count
            if (frame_abort)
                scoring <= 1'b0;
            else if (first_issue & (state == STATE_START))
                scoring <= 1'b1;
            else if (finish & pending_level_last)
                scoring <= 1'b0;
            cycle_pulse <= scoring | (first_issue & (state == STATE_START));
            eval_pulse <= decide;
            pass_pulse <= decide & pass;
            row_end_pulse <= finish & pending_row_last & ~pending_level_last;
        end
    end

    assign count_cycle = legal & cycle_pulse;
    assign count_eval = legal & eval_pulse;
    assign count_pass = legal & pass_pulse;
    assign count_row_end = legal & row_end_pulse;

    // Report the frame scored once suppression has drained
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            scored <= 1'b0;
        else if (~legal | frame_start)
            scored <= 1'b0;
        else if ((state == STATE_DONE) & level_clear)
            scored <= 1'b1;
    end

    assign score_done = legal & scored;

    // Flag counts past their range while a frame is scored
    // The counts are cleared by the next start, so once the frame is scored an unused count is left alone. The column
    // offset and the column store's read-ahead count are set again for each level, so they are checked only from the
    // cycle after its level start.
    wire counting = (state != STATE_IDLE) & ~((state == STATE_DONE) & scored);
    wire level_running = (state == STATE_WINDOW) | (state == STATE_ISSUE) | (state == STATE_DRAIN) |
                         ((state == STATE_START) & ~level_start_pulse);
    wire count_fault = (counting & ((outstanding > 3'd4) | (levels_done > cfg_levels))) |
                       (level_running & ((offset == 2'd3) | ahead_overflow));
    assign fault = ~legal | count_fault;

    // Start the column supply one cycle after a level is taken
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            level_start_pulse <= 1'b0;
        else
            level_start_pulse <= legal & take_level & queued_windows;
    end

    assign level_start = legal & level_start_pulse;

endmodule
