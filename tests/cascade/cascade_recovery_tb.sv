// Cascade controller illegal state recovery bench
`timescale 1ns/1ps

module cascade_recovery_tb;

    localparam int PERIOD = 10;
    localparam logic [2:0] STATE_IDLE = 3'd0;
    localparam logic [2:0] STATE_LEVEL = 3'd1;
    localparam logic [2:0] STATE_START = 3'd2;
    localparam logic [2:0] STATE_WINDOW = 3'd3;
    localparam logic [2:0] STATE_ISSUE = 3'd4;
    localparam logic [2:0] STATE_DRAIN = 3'd5;
    localparam logic [2:0] STATE_DONE = 3'd6;
    localparam logic [2:0] UNUSED_CODE = 3'd7;

    // Ports
    logic         clk = 1'b0;
    logic         reset_n = 1'b0;
    logic         frame_start = 1'b0;
    logic [3:0]   cfg_levels = 4'd1;
    logic [2:0]   cfg_stages = 3'd2;
    logic [95:0]  cfg_thresholds = {24'd1, 24'd1, 24'd1, 24'd1};
    logic         level_valid = 1'b0;
    wire          level_ready;
    logic [3:0]   level_index = 4'd0;
    logic [8:0]   level_width = 9'd14;
    logic [7:0]   level_height = 8'd14;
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
    wire          fault;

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
        .score_done(score_done),
        .fault(fault)
    );

    always #(PERIOD / 2) clk = ~clk;

    int cases = 0;
    int checks = 0;
    int failures = 0;
    string case_name;

    logic [10:0] free_before;

    // Outputs that start an action in another unit must be low in an illegal state, and free_row
    // must not move, because a higher value lets the feature buffer overwrite rows.
    function automatic string unsafe_outputs();
        string text;
        text = "";
        if (free_row !== free_before) text = {text, $sformatf(" free_row=%0d", free_row)};
        if (level_ready !== 1'b0) text = {text, $sformatf(" level_ready=%b", level_ready)};
        if (level_start !== 1'b0) text = {text, $sformatf(" level_start=%b", level_start)};
        if (store_shift !== 1'b0) text = {text, $sformatf(" store_shift=%b", store_shift)};
        if (store_load !== 1'b0) text = {text, $sformatf(" store_load=%b", store_load)};
        if (column_valid !== 1'b0) text = {text, $sformatf(" column_valid=%b", column_valid)};
        if (weight_restart !== 1'b0) text = {text, $sformatf(" weight_restart=%b", weight_restart)};
        if (decision_valid !== 1'b0) text = {text, $sformatf(" decision_valid=%b", decision_valid)};
        if (count_cycle !== 1'b0) text = {text, $sformatf(" count_cycle=%b", count_cycle)};
        if (count_eval !== 1'b0) text = {text, $sformatf(" count_eval=%b", count_eval)};
        if (count_pass !== 1'b0) text = {text, $sformatf(" count_pass=%b", count_pass)};
        if (count_row_end !== 1'b0) text = {text, $sformatf(" count_row_end=%b", count_row_end)};
        if (score_done !== 1'b0) text = {text, $sformatf(" score_done=%b", score_done)};
        return text;
    endfunction

    task automatic check(input string name, input bit ok, input string seen, input string expected);
        checks++;
        if (!ok) begin
            failures++;
            $display("MISMATCH check=%s.%s actual=%s expected=%s", case_name, name, seen, expected);
        end
    endtask

    task automatic check_safe(input string name);
        string unsafe;
        string seen;
        unsafe = unsafe_outputs();
        seen = "low";
        if (unsafe.len() > 0)
            seen = unsafe.substr(1, unsafe.len() - 1);
        check(name, unsafe.len() == 0, seen, "safe");
    endtask

    // Drive an input change just after the rising edge
    task automatic next_cycle();
        @(posedge clk);
        #1;
    endtask

    task automatic reset_controller();
        @(negedge clk);
        reset_n = 1'b0;
        frame_start = 1'b0;
        level_valid = 1'b0;
        staging_valid = 1'b0;
        ahead_valid = 1'b0;
        column_sum = 20'd0;
        decision_free = 3'd4;
        nms_idle = 1'b1;
        repeat (3) next_cycle();
        reset_n = 1'b1;
        next_cycle();
    endtask

    // Start a frame of one level and let the controller take it
    task automatic start_frame(input int width, input int height);
        level_width = 9'(width);
        level_height = 8'(height);
        frame_start = 1'b1;
        next_cycle();
        frame_start = 1'b0;
        level_valid = 1'b1;
        while (!level_ready)
            next_cycle();
        next_cycle();
        level_valid = 1'b0;
    endtask

    task automatic wait_state(input logic [2:0] code);
        int limit;
        limit = 0;
        while (dut.state !== code) begin
            next_cycle();
            limit++;
            if (limit > 200)
                $fatal(1, "%s: state %0d not reached", case_name, code);
        end
    endtask

    // Bring the controller into a state with the inputs that would make it act in the next cycle
    task automatic reach(input logic [2:0] code);
        case (code)
            STATE_IDLE: begin
                next_cycle();
            end
            STATE_LEVEL: begin
                frame_start = 1'b1;
                next_cycle();
                frame_start = 1'b0;
                wait_state(STATE_LEVEL);
                level_valid = 1'b1;
            end
            STATE_START: begin
                start_frame(14, 14);
                wait_state(STATE_START);
                repeat (3) next_cycle();
                ahead_valid = 1'b1;
            end
            STATE_WINDOW: begin
                // The first window is rejected while its successor waits for staging, so the store
                // replacement is pending when the staged column arrives.
                ahead_valid = 1'b1;
                start_frame(15, 14);
                wait_state(STATE_WINDOW);
                repeat (6) next_cycle();
                staging_valid = 1'b1;
            end
            STATE_ISSUE: begin
                ahead_valid = 1'b1;
                start_frame(14, 14);
                wait_state(STATE_ISSUE);
                repeat (5) next_cycle();
            end
            STATE_DRAIN: begin
                // Reach the cycle in which the single window is decided
                ahead_valid = 1'b1;
                start_frame(14, 14);
                wait_state(STATE_DRAIN);
                repeat (3) next_cycle();
            end
            default: begin
                // A level with no windows is the whole frame, and suppression is idle
                start_frame(13, 14);
                wait_state(STATE_DONE);
                while (score_done !== 1'b1)
                    next_cycle();
            end
        endcase
    endtask

    // Force an illegal code on a falling edge, hold it across one rising edge, release it on the
    // next falling edge and expect STATE_IDLE after the rising edge that follows. The fault strobe
    // must be high while the code is seen and low again with STATE_IDLE.
    logic [2:0] injected;
    string acting;

    task automatic inject(input logic [2:0] code, input bit unknown);
        logic [2:0] value;
        string shown;
        value = unknown ? 3'bxxx : UNUSED_CODE;
        shown = unknown ? "xxx" : "111";
        injected = value;
        @(negedge clk);
        free_before = free_row;
        acting = unsafe_outputs();
        force dut.state = injected;
        if (acting.len() == 0)
            acting = " none";
        $display("CASE %s: outputs high before the injection:%s", case_name, acting);
        #1;
        check("injected", unknown ? $isunknown(dut.state) : dut.state === value, $sformatf("%b", dut.state), shown);
        check_safe("safe_injected");
        check("fault", fault === 1'b1, $sformatf("%b", fault), "1");
        @(posedge clk);
        #1;
        check("held", dut.state === value, $sformatf("%b", dut.state), shown);
        check_safe("safe_held");
        @(negedge clk);
        release dut.state;
        #1;
        check("released", dut.state === value, $sformatf("%b", dut.state), shown);
        @(posedge clk);
        #1;
        check("recovered", dut.state === STATE_IDLE && fault === 1'b0,
              $sformatf("%b fault=%b", dut.state, fault), "000 fault=0");
        check_safe("safe_recovered");
    endtask

    task automatic run_case(input logic [2:0] code, input string state, input bit unknown);
        if (unknown)
            case_name = {state, "_x"};
        else
            case_name = {state, "_unused"};
        cases++;
        reset_controller();
        reach(code);
        inject(code, unknown);
    endtask

    initial begin
        for (int unknown = 0; unknown < 2; unknown++) begin
            run_case(STATE_IDLE, "idle", unknown);
            run_case(STATE_LEVEL, "level", unknown);
            run_case(STATE_START, "start", unknown);
            run_case(STATE_WINDOW, "window", unknown);
            run_case(STATE_ISSUE, "issue", unknown);
            run_case(STATE_DRAIN, "drain", unknown);
            run_case(STATE_DONE, "done", unknown);
        end
        $display("SUMMARY cases=%0d checks=%0d failures=%0d", cases, checks, failures);
        if (failures != 0)
            $fatal(1, "RECOVERY FAIL failures=%0d", failures);
        $display("RECOVERY PASS");
        $finish;
    end

    initial begin
        #(PERIOD * 20000);
        $fatal(1, "recovery bench did not finish");
    end

endmodule
