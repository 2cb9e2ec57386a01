// Non-maximum suppression
module fde_nms (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         frame_start,
    input  wire         frame_abort,
    input  wire         decision_valid,
    output wire [2:0]   decision_free,
    input  wire         decision_survivor,
    input  wire [23:0]  decision_score,
    input  wire [8:0]   decision_x,
    input  wire [8:0]   decision_y,
    input  wire [3:0]   decision_level,
    input  wire         decision_row_last,
    input  wire         decision_level_last,
    output wire         idle,
    output reg          box_valid,
    input  wire         box_ready,
    output wire [63:0]  box_data,
    input  wire [3:0]   queue_free
);

    // Decision queue
    reg  [195:0] queue_entries;
    reg  [1:0]  queue_head;
    reg  [1:0]  queue_tail;
    reg  [2:0]  queue_space;

    wire        queue_empty = queue_space == 3'd4;
    wire [48:0] head_entry = queue_entries[49 * queue_head +: 49];
    wire [23:0] head_score = head_entry[23:0];
    wire        head_survivor = head_entry[24];
    wire [8:0]  head_x = head_entry[33:25];
    wire [8:0]  head_y = head_entry[42:34];
    wire [3:0]  head_level = head_entry[46:43];
    wire        head_row_last = head_entry[47];
    wire        head_level_last = head_entry[48];

    assign decision_free = queue_space;

    // Step pipeline: read request, SRAM access, resolve, release
    reg         step_read;
    reg         step_access;
    reg         step_resolve;
    reg         step_release;
    reg         flushing;
    reg  [8:0]  flush_x;
    reg  [8:0]  flush_last_x;
    reg  [8:0]  flush_y;
    reg  [3:0]  flush_level;

    wire        pipeline_busy = step_read | step_access | step_resolve | step_release | box_valid;
    wire        flush_row_last = flush_x == flush_last_x;

    // A decision waits for room for two boxes and a flush step for one.
    wire        take = ~pipeline_busy & ~flushing & ~queue_empty & (queue_free >= 4'd2);
    wire        flush_step = ~pipeline_busy & flushing & (queue_free != 4'd0);
    wire        flush_start = take & head_level_last;

    assign idle = queue_empty & ~pipeline_busy & ~flushing;

    // Fill the queue, each entry on its own gated clock
    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
            wire entry_clk;

            fde_clock_gate u_gate_entry (
                .clk(clk),
                .enable(decision_valid && (queue_tail == entry)),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                queue_entries[49 * entry +: 49] <= {decision_level_last, decision_row_last, decision_level, decision_y,
                                                    decision_x, decision_survivor, decision_score};
            end
        end
    endgenerate

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            queue_space <= 3'd4;
        end else if (frame_abort) begin
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            queue_space <= 3'd4;
        end else begin
            if (decision_valid)
                queue_tail <= queue_tail + 2'd1;
            if (take)
                queue_head <= queue_head + 2'd1;
            if (decision_valid & ~take)
                queue_space <= queue_space - 3'd1;
            else if (take & ~decision_valid)
                queue_space <= queue_space + 3'd1;
        end
    end

    // Track the end-of-level flush
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            flushing <= 1'b0;
        else if (frame_abort)
            flushing <= 1'b0;
        else if (flush_start)
            flushing <= 1'b1;
        else if (flush_step & flush_row_last)
            flushing <= 1'b0;
    end

    // Load the flush position
    wire        flush_clk;
    wire        flush_x_clk;

    fde_clock_gate u_gate_flush (
        .clk(clk),
        .enable(flush_start),
        .test_enable(scan_en),
        .gated_clk(flush_clk)
    );

    fde_clock_gate u_gate_flush_x (
        .clk(clk),
        .enable(flush_start | flush_step),
        .test_enable(scan_en),
        .gated_clk(flush_x_clk)
    );

    always @(posedge flush_clk) begin
        flush_last_x <= head_x;
        flush_y <= head_y + 9'd1;
        flush_level <= head_level;
    end

    always @(posedge flush_x_clk) begin
        flush_x <= flush_start ? 9'd0 : flush_x + 9'd1;
    end

    // Load the step
    reg  [8:0]  step_x;
    reg  [8:0]  step_y;
    reg  [3:0]  step_level;
    reg         step_survivor;
    reg  [23:0] step_score;
    reg         step_decision;
    reg         step_row_last;

    // A flush step keeps the score of the last decision, so the score has a gate of its own.
    wire        step_clk;
    wire        step_score_clk;

    fde_clock_gate u_gate_step (
        .clk(clk),
        .enable(take | flush_step),
        .test_enable(scan_en),
        .gated_clk(step_clk)
    );

    fde_clock_gate u_gate_step_score (
        .clk(clk),
        .enable(take),
        .test_enable(scan_en),
        .gated_clk(step_score_clk)
    );

    always @(posedge step_clk) begin
        if (take) begin
            step_x <= head_x;
            step_y <= head_y;
            step_level <= head_level;
            step_survivor <= head_survivor;
            step_decision <= 1'b1;
            step_row_last <= head_row_last;
        end else begin
            step_x <= flush_x;
            step_y <= flush_y;
            step_level <= flush_level;
            step_survivor <= 1'b0;
            step_decision <= 1'b0;
            step_row_last <= flush_row_last;
        end
    end

    always @(posedge step_score_clk) begin
        step_score <= head_score;
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            step_read <= 1'b0;
            step_access <= 1'b0;
            step_resolve <= 1'b0;
            step_release <= 1'b0;
        end else if (frame_abort) begin
            step_read <= 1'b0;
            step_access <= 1'b0;
            step_resolve <= 1'b0;
            step_release <= 1'b0;
        end else begin
            step_read <= take | flush_step;
            step_access <= step_read;
            step_resolve <= step_access;
            step_release <= step_resolve;
        end
    end

    // Scores SRAM
    // A decision reads its column's word and writes it back two cycles later, shifted by one row. Only a decision
    // writes, and the next step is loaded after the write, so a level one window wide reads back its own last write.
    reg         sram_select;
    reg         sram_write;
    reg  [49:0] score_word;
    wire [63:0] read_data;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sram_select <= 1'b0;
            sram_write <= 1'b0;
        end else if (frame_abort) begin
            sram_select <= 1'b0;
            sram_write <= 1'b0;
        end else begin
            sram_select <= take | flush_step | (step_access & step_decision);
            sram_write <= step_access & step_decision;
        end
    end

    fde_sram_512x64 u_scores (
        .clk(clk),
        .select(sram_select),
        .write(sram_write),
        .address(step_x),
        .write_data({14'd0, score_word[24:0], step_survivor, step_score}),
        .write_mask({{14{1'b0}}, {50{1'b1}}}),
        .read_data(read_data)
    );

    // Capture the read word
    // The SRAM output changes only after a read, so the word is clocked in the cycle after each read. A read issued in
    // the cycle of an abort or of the edge that asserts reset still changes the output, so the flag ignores the abort
    // and the gate also opens during reset.
    reg         score_read;
    wire        score_clk;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            score_read <= 1'b0;
        else
            score_read <= sram_select & ~sram_write;
    end

    fde_clock_gate u_gate_score (
        .clk(clk),
        .enable(score_read | !reset_n),
        .test_enable(scan_en),
        .gated_clk(score_clk)
    );

    always @(posedge score_clk) begin
        score_word <= read_data[49:0];
    end

    // Form the right column
    // Rows older than the level's first row hold words of an earlier level, so their valid bits are masked by row index.
    wire        upper_row_ok = step_y[8:1] != 8'd0;
    wire        middle_row_ok = step_y != 9'd0;
    wire [24:0] right_upper = {score_word[49] & upper_row_ok, score_word[48:25]};
    wire [24:0] right_middle = {score_word[24] & middle_row_ok, score_word[23:0]};
    wire [24:0] right_lower = {step_survivor, step_score};

    // Window of the two previous columns
    reg  [24:0] left_upper;
    reg  [24:0] left_middle;
    reg  [24:0] left_lower;
    reg  [24:0] center_upper;
    reg  [24:0] center_middle;
    reg  [24:0] center_lower;

    wire        window_clk;

    fde_clock_gate u_gate_window (
        .clk(clk),
        .enable(step_resolve),
        .test_enable(scan_en),
        .gated_clk(window_clk)
    );

    always @(posedge window_clk) begin
        left_upper <= center_upper;
        left_middle <= center_middle;
        left_lower <= center_lower;
        center_upper <= right_upper;
        center_middle <= right_middle;
        center_lower <= right_lower;
    end

    // Mask columns left of the row start
    wire        left_ok = step_x[8:1] != 8'd0;
    wire        center_ok = step_x != 9'd0;
    wire        left_upper_valid = left_upper[24] & left_ok;
    wire        left_middle_valid = left_middle[24] & left_ok;
    wire        left_lower_valid = left_lower[24] & left_ok;
    wire        center_upper_valid = center_upper[24] & center_ok;
    wire        center_middle_valid = center_middle[24] & center_ok;
    wire        center_lower_valid = center_lower[24] & center_ok;

    // Compare with neighbours
    // A neighbour earlier in raster order must be beaten strictly, a later one only matched.
    wire signed [23:0] center_score = center_middle[23:0];
    wire signed [23:0] right_score = right_middle[23:0];

    wire        center_kept = center_middle_valid
                              & (~left_upper_valid | (center_score > $signed(left_upper[23:0])))
                              & (~center_upper_valid | (center_score > $signed(center_upper[23:0])))
                              & (~right_upper[24] | (center_score > $signed(right_upper[23:0])))
                              & (~left_middle_valid | (center_score > $signed(left_middle[23:0])))
                              & (~right_middle[24] | (center_score >= right_score))
                              & (~left_lower_valid | (center_score >= $signed(left_lower[23:0])))
                              & (~center_lower_valid | (center_score >= $signed(center_lower[23:0])))
                              & (~right_lower[24] | (center_score >= $signed(right_lower[23:0])));

    wire        right_kept = step_row_last
                             & right_middle[24]
                             & (~center_upper_valid | (right_score > $signed(center_upper[23:0])))
                             & (~right_upper[24] | (right_score > $signed(right_upper[23:0])))
                             & (~center_middle_valid | (right_score > center_score))
                             & (~center_lower_valid | (right_score >= $signed(center_lower[23:0])))
                             & (~right_lower[24] | (right_score >= $signed(right_lower[23:0])));

    // Release a box
    // The two candidates of a row end are neighbours, so at most one of them is kept. The outcome is registered
    // first to keep the compares and the 33-bit record select in separate cycles. By then the window has shifted,
    // so the center candidate sits in the left column and the right one in the center.
    reg         keep_center;
    reg         keep_right;
    reg  [3:0]  box_level;
    reg  [8:0]  box_x;
    reg  [8:0]  box_y;
    reg  [23:0] box_score;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            box_valid <= 1'b0;
        else if (frame_abort)
            box_valid <= 1'b0;
        else if (step_release)
            box_valid <= keep_center | keep_right;
        else if (box_ready)
            box_valid <= 1'b0;
    end

    always @(posedge clk) begin
        keep_center <= center_kept;
        keep_right <= right_kept;
    end

    wire        box_clk;

    fde_clock_gate u_gate_box (
        .clk(clk),
        .enable(step_release),
        .test_enable(scan_en),
        .gated_clk(box_clk)
    );

    always @(posedge box_clk) begin
        box_level <= step_level;
        box_y <= step_y - 9'd1;
        if (keep_center) begin
            box_x <= step_x - 9'd1;
            box_score <= left_middle[23:0];
        end else begin
            box_x <= step_x;
            box_score <= center_middle[23:0];
        end
    end

    assign box_data = {box_level, 3'd0, box_x, 7'd0, box_y, 8'd0, box_score};

endmodule
