// Cascade controller unit bench
`timescale 1ns/1ps

module cascade_tb;

    `include "plan.svh"

    // Plan costs and bench limits
    localparam int PERIOD = 10;
    localparam int PASS_COST = 3;
    localparam int HISTORY = 16384;
    localparam int NEVER = 1 << 30;
    localparam int SERVICE = 2;
    localparam int FRAME_LIMIT = 8000;
    localparam int PRINT_LIMIT = 12;
    localparam logic [19:0] POISON = 20'h4d2c1;

    // State codes of fde_cascade, used for the trace only
    localparam logic [2:0] STATE_START = 3'd2;
    localparam logic [2:0] STATE_WINDOW = 3'd3;
    localparam logic [2:0] STATE_ISSUE = 3'd4;

    // Check kinds
    localparam int CHECK_DECISION = 0;
    localparam int CHECK_SCORE = 1;
    localparam int CHECK_ORDER = 2;
    localparam int CHECK_SELECT = 3;
    localparam int CHECK_COST_REJECT = 4;
    localparam int CHECK_COST_FINAL = 5;
    localparam int CHECK_COST_ROW_END = 6;
    localparam int CHECK_COST_PASS = 7;
    localparam int CHECK_STALL = 8;
    localparam int CHECK_COUNTERS = 9;
    localparam int CHECK_LEVEL_START = 10;
    localparam int CHECK_STORE = 11;
    localparam int CHECK_QUEUE = 12;
    localparam int CHECK_FRAME = 13;
    localparam int CHECK_INFERENCE = 14;
    localparam int CHECKS = 15;

    // Trace tokens, in the order they are written within a cycle
    localparam int TOKEN_FRAME = 0;
    localparam int TOKEN_ACCEPT = 1;
    localparam int TOKEN_TAKE = 2;
    localparam int TOKEN_START = 3;
    localparam int TOKEN_ROOM = 4;
    localparam int TOKEN_FLUSH = 5;
    localparam int TOKEN_COLUMNS = 6;
    localparam int TOKEN_HOLD = 7;
    localparam int TOKEN_OPEN = 8;
    localparam int TOKEN_PASS = 9;
    localparam int TOKEN_FAIL = 12;
    localparam int TOKEN_SURVIVE = 16;
    localparam int TOKEN_ROW_END = 17;
    localparam int TOKEN_LEVEL_END = 18;
    localparam int TOKEN_KILL = 19;
    localparam int TOKENS = 20;

    // Ports
    logic         clk = 1'b0;
    logic         reset_n = 1'b0;
    logic         frame_start = 1'b0;
    logic [3:0]   cfg_levels = 4'd0;
    logic [2:0]   cfg_stages = 3'd0;
    logic [95:0]  cfg_thresholds = 96'd0;
    logic         level_valid = 1'b0;
    wire          level_ready;
    logic [3:0]   level_index = 4'd0;
    logic [8:0]   level_width = 9'd0;
    logic [7:0]   level_height = 8'd0;
    wire          level_start;
    wire  [8:0]   start_width;
    wire  [10:0]  start_row;
    wire  [10:0]  start_last_row;
    logic         staging_valid = 1'b0;
    logic         ahead_valid = 1'b0;
    wire          store_shift;
    wire          store_load;
    wire  [10:0]  free_row;
    wire          column_valid;
    wire  [4:0]   column_index;
    wire          column_half;
    wire          weight_restart;
    wire  [5:0]   weight_restart_address;
    wire  [5:0]   weight_next_address;
    logic [19:0]  column_sum = 20'd0;
    logic [2:0]   decision_free = 3'd4;
    logic         nms_idle = 1'b1;
    wire          decision_valid;
    wire          decision_survivor;
    wire  [23:0]  decision_score;
    wire  [8:0]   decision_x;
    wire  [8:0]   decision_y;
    wire  [3:0]   decision_level;
    wire          decision_row_last;
    wire          decision_level_last;
    wire          count_cycle;
    wire          count_eval;
    wire          count_pass;
    wire          count_row_end;
    wire          score_done;

    fde_cascade dut (
        .clk(clk),
        .reset_n(reset_n),
        .frame_start(frame_start),
        .frame_abort(1'b0),
        .cfg_levels(cfg_levels),
        .cfg_stages(cfg_stages),
        .cfg_thresholds(cfg_thresholds),
        .level_valid(level_valid),
        .level_ready(level_ready),
        .level_index(level_index),
        .level_width(level_width),
        .level_height(level_height),
        .level_start(level_start),
        .start_width(start_width),
        .start_row(start_row),
        .start_last_row(start_last_row),
        .staging_valid(staging_valid),
        .ahead_valid(ahead_valid),
        .ahead_overflow(1'b0),
        .store_shift(store_shift),
        .store_load(store_load),
        .free_row(free_row),
        .column_valid(column_valid),
        .column_index(column_index),
        .column_half(column_half),
        .weight_restart(weight_restart),
        .weight_restart_address(weight_restart_address),
        .weight_next_address(weight_next_address),
        .column_sum(column_sum),
        .decision_free(decision_free),
        .nms_idle(nms_idle),
        .decision_valid(decision_valid),
        .decision_survivor(decision_survivor),
        .decision_score(decision_score),
        .decision_x(decision_x),
        .decision_y(decision_y),
        .decision_level(decision_level),
        .decision_row_last(decision_row_last),
        .decision_level_last(decision_level_last),
        .count_cycle(count_cycle),
        .count_eval(count_eval),
        .count_pass(count_pass),
        .count_row_end(count_row_end),
        .score_done(score_done)
    );

    always #(PERIOD / 2) clk = ~clk;

    // Check results
    int check_passed [CHECKS];
    int check_failed [CHECKS];
    string check_name [CHECKS];

    // Per-cycle history
    int          cycle = -1;
    logic [2:0]  state_h [HISTORY];
    int          address_h [HISTORY];
    bit          valid_h [HISTORY];
    bit          restart_h [HISTORY];
    int          restart_address_h [HISTORY];
    bit          ready_h [HISTORY];
    bit          offered_h [HISTORY];
    bit          frame_h [HISTORY];
    bit          start_h [HISTORY];
    bit          decided_h [HISTORY];
    bit          survivor_h [HISTORY];
    bit          row_last_h [HISTORY];
    bit          level_last_h [HISTORY];
    bit          queued_h [HISTORY];
    bit          take_h [HISTORY];
    int          free_h [HISTORY];
    bit          idle_h [HISTORY];
    logic [2:0]  cause_h [HISTORY];
    logic [19:0] sum_at [HISTORY];

    // Next inputs, applied one time step after the rising edge
    logic         next_frame_start = 1'b0;
    logic [3:0]   next_cfg_levels = 4'd0;
    logic [2:0]   next_cfg_stages = 3'd0;
    logic [95:0]  next_cfg_thresholds = 96'd0;
    logic         next_level_valid = 1'b0;
    logic [3:0]   next_level_index = 4'd0;
    logic [8:0]   next_level_width = 9'd0;
    logic [7:0]   next_level_height = 8'd0;
    logic         next_staging_valid = 1'b0;
    logic         next_ahead_valid = 1'b0;
    logic [2:0]   next_decision_free = 3'd4;
    logic         next_nms_idle = 1'b1;

    // Frame and level stream
    int  frame = -1;
    int  frame_begin = 0;
    int  next_frame_at = 8;
    bit  finishing = 1'b0;
    int  finish_at = NEVER;
    int  entry = 0;
    int  offer_from = NEVER;
    bit  queued = 1'b0;
    int  queued_level = -1;
    int  levels_done = 0;
    int  pending_start = -1;
    int  abort_at = NEVER;
    int  frame_done_at = NEVER;
    bit  frame_closed = 1'b0;
    int  idle_since = NEVER;

    // Level being scored
    bit  level_active = 1'b0;
    int  level = -1;
    int  across = 0;
    int  down = 0;
    int  first_window = 0;
    int  started_any = 0;
    int  first_issue = 0;
    int  last_window = -1;
    int  decided = 0;
    int  flight [64];
    int  in_flight = 0;

    // Unit run and evaluations
    bit  run_active = 1'b0;
    int  run_stage = 0;
    int  run_next = 0;
    int  run_first = 0;
    int  run_last = 0;
    int  run_window = -1;
    bit  run_restart = 1'b0;
    int  evaluations = 0;
    int  previous_window = -1;
    int  previous_stage = 0;
    int  previous_last = 0;
    int  expected_window = 0;
    int  expected_stage = 0;
    int  unit_window [HISTORY];

    // Scoring counters of the level
    int  pulses_cycle = 0;
    int  pulses_eval = 0;
    int  pulses_pass = 0;
    int  pulses_row_end = 0;

    // Column store model
    int  store_row = -1;
    int  store_base = 0;
    bit  staging_full = 1'b0;
    int  staging_at = NEVER;
    int  staging_wait = -1;
    bit  ahead_full = 1'b0;
    int  ahead_row = 0;
    int  ahead_at = NEVER;

    // Suppression model
    int  queue_count = 0;
    int  queue_level [4];
    bit  queue_last [4];
    int  queue_head = 0;
    int  head_since = 0;
    int  pause_until = 0;
    int  flush_until = 0;

    // Trace
    int  trace_file = 0;
    bit  segment_open = 1'b0;
    int  segment = 0;
    int  segment_lines = 0;
    int  segment_tokens = 0;
    logic [2:0] segment_state = 3'd0;
    int  boundary_at = -1;
    int  boundary_level = -1;
    int  state_lines [8];
    int  transitions [8][8];
    int  token_count [TOKENS];
    int  ambiguous_starts = 0;

    function automatic string state_name(input logic [2:0] code);
        case (code)
            3'd0: return "IDLE";
            3'd1: return "LEVEL";
            3'd2: return "START";
            3'd3: return "WINDOW";
            3'd4: return "ISSUE";
            3'd5: return "DRAIN";
            3'd6: return "DONE";
            default: return "ILLEGAL";
        endcase
    endfunction

    function automatic string token_name(input int token);
        case (token)
            TOKEN_FRAME: return "frame";
            TOKEN_ACCEPT: return "accept";
            TOKEN_TAKE: return "take";
            TOKEN_START: return "start";
            TOKEN_ROOM: return "room";
            TOKEN_FLUSH: return "flush";
            TOKEN_COLUMNS: return "columns";
            TOKEN_HOLD: return "hold";
            TOKEN_OPEN: return "open";
            TOKEN_PASS: return "pass0";
            TOKEN_PASS + 1: return "pass1";
            TOKEN_PASS + 2: return "pass2";
            TOKEN_FAIL: return "fail0";
            TOKEN_FAIL + 1: return "fail1";
            TOKEN_FAIL + 2: return "fail2";
            TOKEN_FAIL + 3: return "fail3";
            TOKEN_SURVIVE: return "survive";
            TOKEN_ROW_END: return "row_end";
            TOKEN_LEVEL_END: return "level_end";
            default: return "kill";
        endcase
    endfunction

    task automatic check(input int kind, input bit ok, input string message);
        if (ok) begin
            check_passed[kind]++;
        end else begin
            check_failed[kind]++;
            if (check_failed[kind] <= PRINT_LIMIT)
                $display("FAIL %s cycle %0d frame %0d: %s", check_name[kind], cycle, frame, message);
        end
    endtask

    function automatic string where(input int window);
        return $sformatf("level %0d window (%0d, %0d)", level_number[level], window % across, window / across);
    endfunction

    // Apply the inputs of the cycle
    always @(posedge clk) begin
        cycle = cycle + 1;
        #1;
        frame_start = next_frame_start;
        cfg_levels = next_cfg_levels;
        cfg_stages = next_cfg_stages;
        cfg_thresholds = next_cfg_thresholds;
        level_valid = next_level_valid;
        level_index = next_level_index;
        level_width = next_level_width;
        level_height = next_level_height;
        staging_valid = next_staging_valid;
        ahead_valid = next_ahead_valid;
        decision_free = next_decision_free;
        nms_idle = next_nms_idle;
        column_sum = (cycle >= 0 && cycle < HISTORY) ? sum_at[cycle] : 20'd0;
    end

    // Record the outputs of the cycle
    task automatic sample();
        int k;
        k = cycle;
        state_h[k] = dut.state;
        address_h[k] = weight_restart ? weight_restart_address : weight_next_address;
        valid_h[k] = column_valid;
        restart_h[k] = weight_restart;
        restart_address_h[k] = weight_restart_address;
        ready_h[k] = level_ready;
        offered_h[k] = level_valid;
        frame_h[k] = frame_start;
        start_h[k] = level_start;
        decided_h[k] = decision_valid;
        survivor_h[k] = decision_survivor;
        row_last_h[k] = decision_row_last;
        level_last_h[k] = decision_level_last;
        free_h[k] = decision_free;
        idle_h[k] = nms_idle;
        take_h[k] = 1'b0;
        cause_h[k] = 3'd0;
        unit_window[k] = -1;
    endtask

    // Start a frame: reset the bench's view of the level stream, column store and suppression
    task automatic begin_frame();
        frame++;
        frame_begin = cycle;
        entry = 0;
        offer_from = cycle + 1 + level_offer[frame_first_level[frame]];
        queued = 1'b0;
        queued_level = -1;
        levels_done = 0;
        pending_start = -1;
        abort_at = NEVER;
        frame_done_at = NEVER;
        frame_closed = 1'b0;
        level_active = 1'b0;
        run_active = 1'b0;
        queue_count = 0;
        queue_head = 0;
        pause_until = 0;
        flush_until = 0;
        store_row = -1;
        staging_full = 1'b0;
        staging_at = NEVER;
        ahead_full = 1'b0;
        ahead_at = NEVER;
        boundary_at = cycle;
        boundary_level = frame_first_level[frame];
        $display("frame %0d: %0d levels, %0d stages, starts at cycle %0d", frame, frame_levels[frame],
                 frame_stages[frame], cycle);
    endtask

    // Begin scoring a level at its level_start pulse
    task automatic begin_level(input int number);
        int row_base;
        level = number;
        across = plan_width[level] - 13;
        down = plan_height[level] - 13;
        first_window = level_first_window[level];
        row_base = 0;
        for (int previous = frame_first_level[frame]; previous < level; previous++)
            row_base += plan_height[previous];
        check(CHECK_LEVEL_START, start_width == plan_width[level] && start_row == row_base &&
              start_last_row == row_base + plan_height[level] - 14,
              $sformatf("level %0d start width %0d row %0d last row %0d, expected %0d %0d %0d", level_number[level],
                        start_width, start_row, start_last_row, plan_width[level], row_base,
                        row_base + plan_height[level] - 14));
        level_active = 1'b1;
        started_any = 0;
        last_window = -1;
        decided = 0;
        in_flight = 0;
        for (int window = 0; window < 64; window++)
            flight[window] = 0;
        run_active = 1'b0;
        evaluations = 0;
        expected_window = 0;
        expected_stage = 0;
        pulses_cycle = 0;
        pulses_eval = 0;
        pulses_pass = 0;
        pulses_row_end = 0;
        store_row = -1;
        store_base = 0;
        staging_full = 1'b0;
        staging_at = NEVER;
        staging_wait = -1;
        ahead_row = 0;
        ahead_full = 1'b0;
        ahead_at = cycle + row_ahead[level_first_row[level]];
    endtask

    // Score the unit of the previous cycle from the column that the store model selects
    task automatic select_unit();
        int t;
        int stage;
        int column;
        int row;
        int feature;
        int x;
        bit valid;
        t = cycle - 1;
        if (t < 0 || !level_active)
            return;
        stage = address_h[t] / 14;
        column = address_h[t] % 14;
        valid = 1'b0;
        row = 0;
        feature = 0;
        if (column_index <= 5'd13) begin
            valid = store_row >= 0;
            row = store_row;
            feature = store_base + column_index;
        end else if (column_index <= 5'd16) begin
            valid = ahead_full;
            row = ahead_row;
            feature = column_index - 14;
        end
        x = feature - column;
        if (valid && x >= 0 && x < across && row < down && stage < 4)
            unit_window[t] = row * across + x;
        if (unit_window[t] >= 0)
            sum_at[t + 4] = sum_table[((first_window + unit_window[t]) * 4 + stage) * 14 + column];
        else
            sum_at[t + 4] = POISON;
    endtask

    // Judge the gap between two evaluations against the plan's costs and the stalls seen
    task automatic judge_gap(input int window, input int stage, input int first);
        int seen;
        int expected;
        int kind;
        bit final_stage;
        seen = first - previous_last - 1;
        final_stage = previous_stage == window_evals[first_window + previous_window] - 1;
        if (!final_stage) begin
            check(CHECK_COST_PASS, seen == PASS_COST,
                  $sformatf("%s passed stage %0d (last column at cycle %0d): next stage issued after %0d cycles, plan %0d",
                            where(previous_window), previous_stage, previous_last, seen, PASS_COST));
            return;
        end
        expected = previous_last + 1;
        while (expected < first && cause_h[expected] != 3'd0)
            expected++;
        if (previous_window % across == across - 1)
            kind = CHECK_COST_ROW_END;
        else if (window_survivor[first_window + previous_window])
            kind = CHECK_COST_FINAL;
        else
            kind = CHECK_COST_REJECT;
        check(kind, first == expected,
              $sformatf("%s decided at stage %0d (last column at cycle %0d): %s started at cycle %0d, expected %0d after %0d stall cycles",
                        where(previous_window), previous_stage, previous_last, where(window), first, expected,
                        expected - previous_last - 1));
    endtask

    // Close an evaluation on its last column
    task automatic complete_evaluation(input int last);
        int window;
        window = run_window;
        check(CHECK_ORDER, window == expected_window && run_stage == expected_stage,
              $sformatf("evaluation of window %0d stage %0d, expected %s stage %0d", window, run_stage,
                        where(expected_window), expected_stage));
        if (evaluations > 0 && window >= 0 && previous_window >= 0)
            judge_gap(window, run_stage, run_first);
        evaluations++;
        previous_window = window;
        previous_stage = run_stage;
        previous_last = last;
        if (expected_stage < window_evals[first_window + expected_window] - 1) begin
            expected_stage++;
        end else begin
            expected_window++;
            expected_stage = 0;
        end

        // Release a staged column that was held for this decision
        if (staging_wait >= 0 && store_row == window / across && staging_wait == window % across + 1) begin
            staging_at = last + 4;
            staging_wait = -1;
        end

        // Abort a frame whose successor window is held
        if (frame_abort_kind[frame] == 2 && abort_at == NEVER)
            abort_at = last + frame_abort_param[frame];
        run_active = 1'b0;
    endtask

    // Follow issued units from column_valid, and kills and restarts from weight_restart
    task automatic track_issue();
        int t;
        int k;
        int stage;
        int column;
        int window;
        bit issued;
        bit inferred;
        bit ambiguous;
        k = cycle;
        t = k - 1;
        if (t < 0 || !level_active)
            return;
        issued = valid_h[k];
        stage = address_h[t] / 14;
        column = address_h[t] % 14;
        window = unit_window[t];

        // Infer the same from the weight address, which tells a window start from a held window by the
        // address of the next cycle, except before a restart
        inferred = 1'b0;
        ambiguous = 1'b0;
        if (restart_h[t]) begin
            inferred = 1'b1;
        end else if (column != 0) begin
            inferred = 1'b1;
        end else if (stage != 0) begin
            check(CHECK_ORDER, 1'b0, $sformatf("address %0d without a restart at cycle %0d", address_h[t], t));
        end else if (restart_h[k]) begin
            ambiguous = last_window + 1 < across * down;
        end else if (address_h[k] == 1) begin
            inferred = 1'b1;
        end
        if (ambiguous)
            ambiguous_starts++;
        check(CHECK_INFERENCE, ambiguous || inferred == issued,
              $sformatf("unit at cycle %0d: weight address says %0d, column_valid says %0d", t, inferred, issued));
        if (!issued)
            return;

        if (restart_h[t]) begin
            if (run_active) begin
                check(CHECK_ORDER, run_stage == 0 && !run_restart && run_next <= 4 && t - run_first <= 4,
                      $sformatf("restart at cycle %0d kills a run of stage %0d at column %0d", t, run_stage, run_next));
                if (run_window >= 0 && flight[run_window] != 0) begin
                    flight[run_window] = 0;
                    in_flight--;
                end
            end
            check(CHECK_ORDER, column == 0 && evaluations > 0 && stage == previous_stage + 1 && window == previous_window,
                  $sformatf("restart at cycle %0d issues window %0d stage %0d column %0d after window %0d stage %0d",
                            t, window, stage, column, previous_window, previous_stage));
            run_active = 1'b1;
            run_restart = 1'b1;
            run_stage = stage;
            run_next = 1;
            run_first = t;
            run_last = t;
            run_window = window;
        end else if (column == 0) begin
            check(CHECK_ORDER, !run_active, $sformatf("window start at cycle %0d inside a stage", t));
            check(CHECK_STALL, cause_h[t] == 3'd0,
                  $sformatf("window %0d started at cycle %0d while stalled (room %0d flush %0d columns %0d)",
                            window, t, cause_h[t][2], cause_h[t][1], cause_h[t][0]));
            if (!started_any) begin
                started_any = 1;
                first_issue = t;
            end
            if (window >= 0 && flight[window] == 0) begin
                flight[window] = 1;
                in_flight++;
            end
            run_active = 1'b1;
            run_restart = 1'b0;
            run_stage = 0;
            run_next = 1;
            run_first = t;
            run_last = t;
            run_window = window;
        end else begin
            check(CHECK_ORDER, run_active && stage == run_stage && column == run_next && t == run_last + 1,
                  $sformatf("unit stage %0d column %0d at cycle %0d out of order", stage, column, t));
            check(CHECK_SELECT, window == run_window,
                  $sformatf("unit stage %0d column %0d at cycle %0d selects window %0d, its stage began on window %0d",
                            stage, column, t, window, run_window));
            run_next = column + 1;
            run_last = t;
        end
        last_window = run_window;

        // Abort a frame in the middle of a stage
        if (frame_abort_kind[frame] == 3 && abort_at == NEVER && address_h[t] == frame_abort_param[frame])
            abort_at = t + 2;
        if (column == 13 && run_active)
            complete_evaluation(t);
    endtask

    // Work out which stall conditions of the plan hold for the next window in this cycle
    task automatic stall_causes();
        int k;
        int next;
        int x;
        int y;
        bit room;
        bit flush;
        bit columns;
        k = cycle;
        if (!level_active)
            return;
        next = last_window + 1;
        if (next >= across * down)
            return;
        x = next % across;
        y = next / across;
        room = free_h[k] < in_flight + 1;
        flush = !started_any && !idle_h[k];
        if (store_row == y && store_base == x)
            columns = 1'b0;
        else if (x == 0)
            columns = !(ahead_full && ahead_row == y);
        else
            columns = !(store_row == y && store_base == x - 1 && staging_full);
        cause_h[k] = {room, flush, columns};
    endtask

    // Compare a decision with the plan
    task automatic take_decision();
        int window;
        int x;
        int y;
        int global_window;
        int expected_cycles;
        if (!decided_h[cycle])
            return;
        if (!level_active) begin
            check(CHECK_DECISION, 1'b0, "decision with no level being scored");
            return;
        end
        window = decided;
        x = window % across;
        y = window / across;
        global_window = first_window + window;
        check(CHECK_DECISION, decision_x == x && decision_y == y && decision_level == level_number[level] &&
              decision_survivor == window_survivor[global_window] && decision_row_last == (x == across - 1) &&
              decision_level_last == (window == across * down - 1),
              $sformatf("%s: decision x %0d y %0d level %0d survivor %0d row last %0d level last %0d, expected survivor %0d",
                        where(window), decision_x, decision_y, decision_level, decision_survivor, decision_row_last,
                        decision_level_last, window_survivor[global_window]));
        if (window_survivor[global_window])
            check(CHECK_SCORE, $signed(decision_score) == window_score[global_window],
                  $sformatf("%s: score %0d, expected %0d", where(window), $signed(decision_score),
                            window_score[global_window]));
        if (flight[window] != 0) begin
            flight[window] = 0;
            in_flight--;
        end
        decided++;
        if (window == across * down - 1) begin
            expected_cycles = cycle - 1 - first_issue + 1;
            check(CHECK_COUNTERS, pulses_cycle == expected_cycles && pulses_eval == expected_evaluations() &&
                  pulses_pass == expected_passes() && pulses_row_end == down - 1,
                  $sformatf("level %0d counters cycle %0d eval %0d pass %0d row end %0d, expected %0d %0d %0d %0d",
                            level_number[level], pulses_cycle, pulses_eval, pulses_pass, pulses_row_end,
                            expected_cycles, expected_evaluations(), expected_passes(), down - 1));
            $display("level %0d done at cycle %0d: %0d windows, cycles %0d, evaluations %0d, passes %0d, row ends %0d, margin %0d",
                     level_number[level], cycle, decided, pulses_cycle, pulses_eval, pulses_pass, pulses_row_end,
                     pulses_cycle - 14 * pulses_eval - 6 * (pulses_pass + pulses_row_end));
            level_active = 1'b0;
            levels_done++;
        end
    endtask

    function automatic int expected_evaluations();
        int total;
        total = 0;
        for (int window = 0; window < across * down; window++)
            total += window_evals[first_window + window];
        return total;
    endfunction

    function automatic int expected_passes();
        int total;
        total = 0;
        for (int window = 0; window < across * down; window++)
            total += window_evals[first_window + window] - 1 + window_survivor[first_window + window];
        return total;
    endfunction

    // Count the scoring counter pulses of the level
    task automatic count_pulses();
        bit any;
        any = count_cycle || count_eval || count_pass || count_row_end;
        idle_since = nms_idle ? (idle_since == NEVER ? cycle : idle_since) : NEVER;
        if (level_active) begin
            pulses_cycle += count_cycle;
            pulses_eval += count_eval;
            pulses_pass += count_pass;
            pulses_row_end += count_row_end;
        end else begin
            check(CHECK_COUNTERS, !any, "counter pulse outside a level");
        end
    endtask

    // Infer level takes from level_ready, and level starts from level_start
    task automatic follow_levels();
        int t;
        t = cycle - 1;
        if (t >= 0 && queued_h[t] && ready_h[cycle] && !frame_h[t]) begin
            take_h[t] = 1'b1;
            queued = 1'b0;
            if (plan_width[queued_level] >= 14 && plan_height[queued_level] >= 14) begin
                pending_start = queued_level;
            end else begin
                levels_done++;
                $display("level %0d taken at cycle %0d with no windows", level_number[queued_level], t);
            end
            if (queued_level != frame_first_level[frame]) begin
                boundary_at = t;
                boundary_level = queued_level;
            end
        end
        queued_h[cycle] = queued;
        if (level_start) begin
            check(CHECK_LEVEL_START, pending_start >= 0 && !level_active, "level_start with no level taken");
            if (pending_start >= 0)
                begin_level(pending_start);
            pending_start = -1;
            if (frame_abort_kind[frame] == 1 && abort_at == NEVER)
                abort_at = cycle + frame_abort_param[frame];
        end
        if (offered_h[cycle] && ready_h[cycle]) begin
            queued = 1'b1;
            queued_level = frame_first_level[frame] + entry;
            entry++;
            offer_from = entry < frame_levels[frame] ? cycle + 1 + level_offer[frame_first_level[frame] + entry] : NEVER;
        end
    endtask

    // Write the trace line of the previous cycle
    task automatic emit_line(input int t, input logic [2:0] code, input bit [TOKENS-1:0] tokens);
        string text;
        int count;
        text = "";
        count = 0;
        for (int token = 0; token < TOKENS; token++) begin
            if (tokens[token]) begin
                text = {text, count == 0 ? "" : ",", token_name(token)};
                count++;
                token_count[token]++;
            end
        end
        if (count == 0)
            text = "-";
        $fwrite(trace_file, "%0d %0d %s %s\n", segment, t, state_name(code), text);
        if (segment_lines > 0 && segment_state != code)
            transitions[segment_state][code]++;
        state_lines[code]++;
        segment_state = code;
        segment_lines++;
        segment_tokens += count;
    endtask

    task automatic close_segment();
        if (segment_open)
            $fwrite(trace_file, "end %0d lines=%0d tokens=%0d\n", segment, segment_lines, segment_tokens);
        segment_open = 1'b0;
    endtask

    task automatic write_trace();
        int t;
        int k;
        int stage;
        bit [TOKENS-1:0] tokens;
        bit [TOKENS-1:0] opening;
        logic [2:0] code;
        k = cycle;
        t = k - 1;
        if (t < 0)
            return;
        code = state_h[t];
        tokens = '0;
        tokens[TOKEN_FRAME] = frame_h[t];
        tokens[TOKEN_ACCEPT] = offered_h[t] && ready_h[t];
        tokens[TOKEN_TAKE] = take_h[t];
        tokens[TOKEN_START] = start_h[t];
        if (code == STATE_START || code == STATE_WINDOW) begin
            tokens[TOKEN_ROOM] = cause_h[t][2];
            tokens[TOKEN_FLUSH] = cause_h[t][1];
            tokens[TOKEN_COLUMNS] = cause_h[t][0];
            tokens[TOKEN_HOLD] = state_h[k] == code;
            tokens[TOKEN_OPEN] = state_h[k] == STATE_ISSUE && !restart_h[t];
        end
        if (restart_h[t]) begin
            stage = restart_address_h[t] / 14 - 1;
            if (stage >= 0 && stage <= 2)
                tokens[TOKEN_PASS + stage] = 1'b1;
            tokens[TOKEN_KILL] = code == STATE_ISSUE;
        end
        if (decided_h[k]) begin
            if (survivor_h[k]) begin
                tokens[TOKEN_SURVIVE] = 1'b1;
            end else if (t >= 4) begin
                stage = address_h[t - 4] / 14;
                check(CHECK_ORDER, address_h[t - 4] % 14 == 13,
                      $sformatf("reject at cycle %0d follows address %0d", t, address_h[t - 4]));
                tokens[TOKEN_FAIL + (stage & 3)] = 1'b1;
            end
            tokens[TOKEN_ROW_END] = row_last_h[k] && !level_last_h[k];
            tokens[TOKEN_LEVEL_END] = level_last_h[k];
        end

        // Share the cycle of a take or a frame start between the two segments it separates
        if (boundary_at == t) begin
            opening = '0;
            opening[TOKEN_FRAME] = tokens[TOKEN_FRAME];
            opening[TOKEN_TAKE] = tokens[TOKEN_TAKE];
            if (segment_open) begin
                emit_line(t, code, tokens & ~opening);
                close_segment();
            end
            segment++;
            segment_open = 1'b1;
            segment_lines = 0;
            segment_tokens = 0;
            $fwrite(trace_file, "segment %0d frame=%0d level=%0d width=%0d height=%0d stages=%0d\n", segment, frame,
                    level_number[boundary_level], plan_width[boundary_level], plan_height[boundary_level],
                    frame_stages[frame]);
            emit_line(t, code, opening);
        end else if (segment_open) begin
            emit_line(t, code, tokens);
        end
    endtask

    // Advance the column store and suppression models past the rising edge and set the next inputs
    task automatic update_models();
        int k;
        int x;
        int window;
        k = cycle;

        // Column store, whose read-ahead of row 0 begin_level has set at a level start
        if (level_active && !level_start) begin
            check(CHECK_STORE, !(store_shift && store_load), "store shift and load together");
            if (store_load) begin
                check(CHECK_STORE, ahead_full, $sformatf("store load at cycle %0d without the read-ahead", k));
                store_row = ahead_row;
                store_base = 0;
                ahead_full = 1'b0;
                ahead_row++;
                ahead_at = ahead_row < down ? k + row_ahead[level_first_row[level] + ahead_row] : NEVER;
                staging_full = 1'b0;
                prepare_staging(k);
            end else if (store_shift) begin
                check(CHECK_STORE, staging_full && store_row >= 0,
                      $sformatf("store shift at cycle %0d without a staged column", k));
                store_base++;
                staging_full = 1'b0;
                prepare_staging(k);
            end
        end else if (!level_active) begin
            check(CHECK_STORE, !store_shift && !store_load, $sformatf("store change at cycle %0d with no level", k));
        end
        staging_full = staging_full || (k + 1 >= staging_at);
        ahead_full = ahead_full || (k + 1 >= ahead_at);

        // Suppression: take the head decision, then queue the new one
        if (queue_count > 0 && k >= head_since + SERVICE - 1 && k >= pause_until) begin
            if (queue_last[queue_head])
                flush_until = k + 1 + level_flush[queue_level[queue_head]];
            queue_head = (queue_head + 1) % 4;
            queue_count--;
            head_since = k + 1;
        end
        if (decided_h[k]) begin
            check(CHECK_QUEUE, queue_count < 4, $sformatf("decision at cycle %0d into a full queue", k));
            if (queue_count == 0)
                head_since = k + 1;
            queue_level[(queue_head + queue_count) % 4] = level;
            queue_last[(queue_head + queue_count) % 4] = level_last_h[k];
            queue_count = queue_count < 4 ? queue_count + 1 : 4;
            window = level >= 0 && decided > 0 ? first_window + decided - 1 : -1;
            if (window >= 0 && window_pause[window] > 0 && k + 1 + window_pause[window] > pause_until)
                pause_until = k + 1 + window_pause[window];
        end

        // Level stream
        next_level_valid = 1'b0;
        if (!finishing && frame >= 0 && entry < frame_levels[frame] && k + 1 >= offer_from) begin
            x = frame_first_level[frame] + entry;
            next_level_valid = 1'b1;
            next_level_index = level_number[x];
            next_level_width = plan_width[x];
            next_level_height = plan_height[x];
        end
        next_staging_valid = staging_full;
        next_ahead_valid = ahead_full;
        next_decision_free = 3'(4 - queue_count);
        next_nms_idle = queue_count == 0 && k + 1 >= flush_until;
    endtask

    task automatic prepare_staging(input int k);
        int x;
        x = store_base + 1;
        staging_wait = -1;
        if (x < across) begin
            if (window_staging[first_window + store_row * across + x] < 0) begin
                staging_at = NEVER;
                staging_wait = x;
            end else begin
                staging_at = k + window_staging[first_window + store_row * across + x];
            end
        end else begin
            staging_at = NEVER;
        end
    endtask

    // Sequence frames, aborts and the end of the run
    task automatic control_frames();
        int k;
        k = cycle;
        next_frame_start = 1'b0;
        if (frame >= 0 && !frame_closed) begin
            if (k > frame_begin)
                check(CHECK_FRAME, !(score_done && levels_done < frame_levels[frame]),
                      $sformatf("score_done with %0d of %0d levels done", levels_done, frame_levels[frame]));
            if (frame_abort_kind[frame] == 0 && levels_done == frame_levels[frame] && !level_active) begin
                if (frame_done_at == NEVER)
                    frame_done_at = k;
                if (score_done) begin
                    $display("frame %0d scored at cycle %0d", frame, k);
                    frame_closed = 1'b1;
                    if (frame + 1 < PLAN_FRAMES) begin
                        next_frame_at = k + 3;
                    end else begin
                        finishing = 1'b1;
                        finish_at = k + 6;
                    end
                end else if (idle_since != NEVER) begin
                    check(CHECK_FRAME, k - (idle_since > frame_done_at ? idle_since : frame_done_at) < 4,
                          $sformatf("score_done missing %0d cycles after the last level and %0d after suppression went idle",
                                    k - frame_done_at, k - idle_since));
                end
            end
            if (abort_at != NEVER && k + 1 >= abort_at) begin
                $display("frame %0d aborted at cycle %0d", frame, k + 1);
                frame_closed = 1'b1;
                next_frame_at = k + 1;
            end
            if (k - frame_begin > FRAME_LIMIT)
                $fatal(1, "frame %0d did not end within %0d cycles", frame, FRAME_LIMIT);
        end
        if (next_frame_at != NEVER && k + 1 == next_frame_at) begin
            next_frame_start = 1'b1;
            next_cfg_levels = 4'(frame_levels[frame + 1]);
            next_cfg_stages = 3'(frame_stages[frame + 1]);
            next_cfg_thresholds = frame_thresholds[frame + 1];
            next_frame_at = NEVER;
        end
    endtask

    always @(negedge clk) begin
        if (reset_n && cycle >= 0) begin
            sample();
            count_pulses();
            if (frame_h[cycle])
                begin_frame();
            select_unit();
            track_issue();
            follow_levels();
            stall_causes();
            take_decision();
            write_trace();
            update_models();
            control_frames();
            if (finishing && cycle >= finish_at)
                finish_run();
        end
    end

    task automatic finish_run();
        int failures;
        string text;
        close_segment();
        text = "report states";
        for (int code = 0; code < 7; code++)
            text = {text, $sformatf(" %s=%0d", state_name(3'(code)), state_lines[code])};
        $fwrite(trace_file, "%s\n", text);
        text = "report transitions";
        for (int from = 0; from < 8; from++)
            for (int to = 0; to < 8; to++)
                if (transitions[from][to] != 0)
                    text = {text, $sformatf(" %s>%s=%0d", state_name(3'(from)), state_name(3'(to)), transitions[from][to])};
        $fwrite(trace_file, "%s\n", text);
        text = "report tokens";
        for (int token = 0; token < TOKENS; token++)
            text = {text, $sformatf(" %s=%0d", token_name(token), token_count[token])};
        $fwrite(trace_file, "%s\n", text);
        $fclose(trace_file);

        failures = 0;
        for (int kind = 0; kind < CHECKS; kind++) begin
            $display("CHECK %s passed=%0d failed=%0d", check_name[kind], check_passed[kind], check_failed[kind]);
            failures += check_failed[kind];
        end
        $display("NOTE units before a restart that only column_valid tells from a held window: %0d", ambiguous_starts);
        $display("trace: %0d segments, %0d cycles", segment, cycle);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL failures=%0d", failures);
        $finish;
    endtask

    initial begin
        string path;
        check_name[CHECK_DECISION] = "decision";
        check_name[CHECK_SCORE] = "score";
        check_name[CHECK_ORDER] = "order";
        check_name[CHECK_SELECT] = "select";
        check_name[CHECK_COST_REJECT] = "cost_reject";
        check_name[CHECK_COST_FINAL] = "cost_final_pass";
        check_name[CHECK_COST_ROW_END] = "cost_row_end";
        check_name[CHECK_COST_PASS] = "cost_pass";
        check_name[CHECK_STALL] = "stall";
        check_name[CHECK_COUNTERS] = "counters";
        check_name[CHECK_LEVEL_START] = "level_start";
        check_name[CHECK_STORE] = "store";
        check_name[CHECK_QUEUE] = "queue";
        check_name[CHECK_FRAME] = "frame";
        check_name[CHECK_INFERENCE] = "inference";
        for (int kind = 0; kind < CHECKS; kind++) begin
            check_passed[kind] = 0;
            check_failed[kind] = 0;
        end
        for (int index = 0; index < HISTORY; index++)
            sum_at[index] = 20'd0;
        if (!$value$plusargs("trace=%s", path))
            path = "build/scenario/trace.txt";
        trace_file = $fopen(path, "w");
        if (trace_file == 0)
            $fatal(1, "cannot write %s", path);
        $fwrite(trace_file, "# Cascade controller trace, written by tests/cascade/cascade_tb.sv\n");
        repeat (5) @(posedge clk);
        #2 reset_n = 1'b1;
    end

    // Stop a run that hangs
    initial begin
        #(PERIOD * (HISTORY - 64));
        $fatal(1, "run did not finish within %0d cycles", HISTORY - 64);
    end

endmodule
