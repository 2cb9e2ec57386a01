// Gradient against its release 1.1 form
`timescale 1ns/1ps

module gradient_lockstep_tb;

    localparam integer QUEUE_DEPTH = 16;

    reg         clk = 1'b0;
    reg         reset_n = 1'b0;
    reg         scan_en = 1'b0;
    reg  [3:0]  cfg_shift = 4'd0;
    reg         frame_start = 1'b0;
    reg         frame_abort = 1'b0;
    reg         pixel_valid = 1'b0;
    reg  [7:0]  pixel_data = 8'd0;
    reg         pixel_row_last = 1'b0;
    reg         pixel_level_last = 1'b0;
    reg         feature_ready = 1'b0;

    wire        pixel_ready;
    wire        feature_valid;
    wire [7:0]  feature_data;
    wire        feature_row_last;
    wire        feature_level_last;
    wire        fault;
    wire        reference_pixel_ready;
    wire        reference_feature_valid;
    wire [7:0]  reference_feature_data;
    wire        reference_feature_row_last;
    wire        reference_feature_level_last;
    wire        reference_fault;

    fde_gradient dut (
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .cfg_shift(cfg_shift),
        .frame_start(frame_start),
        .frame_abort(frame_abort),
        .pixel_valid(pixel_valid),
        .pixel_ready(pixel_ready),
        .pixel_data(pixel_data),
        .pixel_row_last(pixel_row_last),
        .pixel_level_last(pixel_level_last),
        .feature_valid(feature_valid),
        .feature_ready(feature_ready),
        .feature_data(feature_data),
        .feature_row_last(feature_row_last),
        .feature_level_last(feature_level_last),
        .fault(fault)
    );

    fde_gradient_reference reference (
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .cfg_shift(cfg_shift),
        .frame_start(frame_start),
        .frame_abort(frame_abort),
        .pixel_valid(pixel_valid),
        .pixel_ready(reference_pixel_ready),
        .pixel_data(pixel_data),
        .pixel_row_last(pixel_row_last),
        .pixel_level_last(pixel_level_last),
        .feature_valid(reference_feature_valid),
        .feature_ready(feature_ready),
        .feature_data(reference_feature_data),
        .feature_row_last(reference_feature_row_last),
        .feature_level_last(reference_feature_level_last),
        .fault(reference_fault)
    );

    always #4.237 clk = !clk;

    integer seed = 1;
    integer cycles = 0;
    integer errors = 0;
    integer frames = 0;
    integer levels = 0;
    integer pixels = 0;
    integer features = 0;
    integer aborts = 0;
    integer resets = 0;
    integer forced = 0;
    integer max_cycles = 400000;
    reg     disturbed = 1'b0;
    reg     taken = 1'b0;
    reg     scan_check = 1'b0;
    reg     scan_probe = 1'b0;

    task mismatch;
        input [8*40-1:0] name;
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("ERROR cycle %0d: %0s differs from release 1.1", cycles, name);
            end
        end
    endtask

    task early;
        input [8*40-1:0] name;
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("ERROR cycle %0d: %0s opens while the gate of release 1.1 is closed", cycles, name);
            end
        end
    endtask

    // Compare ports and held registers in every cycle, and each stage while its valid bit is set
    // A register that release 1.1 leaves unknown (before its first load) is not compared.
    `define SAME(NAME) if ((^reference.NAME) !== 1'bx && dut.NAME !== reference.NAME) mismatch(`"NAME`");
    `define SAME_WHEN(VALID, NAME) if (reference.VALID === 1'b1) `SAME(NAME)
    `define EARLY(GATE) if (dut.GATE.enable === 1'b1 && reference.u_gate_gradient.enable !== 1'b1) early(`"GATE`");

    integer entry;

    always @(negedge clk) begin
        if (!scan_check) begin
            cycles = cycles + 1;
            if (pixel_ready !== reference_pixel_ready) mismatch("pixel_ready");
            if (feature_valid !== reference_feature_valid) mismatch("feature_valid");
            if (feature_data !== reference_feature_data) mismatch("feature_data");
            if (feature_row_last !== reference_feature_row_last) mismatch("feature_row_last");
            if (feature_level_last !== reference_feature_level_last) mismatch("feature_level_last");
            if (fault !== reference_fault) mismatch("fault");

            `SAME(phase) `SAME(flushing) `SAME(line) `SAME(line_slot) `SAME(flush_row) `SAME(flush_slot)
            `SAME(rows_below) `SAME(last_slot) `SAME(level_ending) `SAME(width_last) `SAME(column) `SAME(word_base)
            `SAME(drain_count) `SAME(row_output) `SAME(tap_slots) `SAME(tap_pixel) `SAME(write_buffer) `SAME(credit)
            `SAME(memory_select) `SAME(memory_write) `SAME(memory_address) `SAME(memory_write_pixels)
            `SAME(memory_write_bytes) `SAME(memory_word) `SAME(read_stage1) `SAME(read_word1) `SAME(read_stage2)
            `SAME(read_word2) `SAME(next_word0) `SAME(next_word1) `SAME(next_word2) `SAME(held_word0)
            `SAME(held_word1) `SAME(held_word2) `SAME(token_valid) `SAME(tap_valid) `SAME(pair_valid)
            `SAME(vertical_valid) `SAME(window_smooth) `SAME(window_derivative) `SAME(window_valid)
            `SAME(horizontal_valid) `SAME(gradient_valid) `SAME(magnitude_valid) `SAME(rounded_valid)
            `SAME(queue_write) `SAME(queue_read) `SAME(queue_count) `SAME(active)
            for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin
                if ((^reference.queue_memory[entry]) !== 1'bx && dut.queue_memory[entry] !== reference.queue_memory[entry]) begin
                    mismatch("queue_memory");
                end
            end

            `SAME_WHEN(read_stage2, memory_capture)
            `SAME_WHEN(token_valid[0], token_drain[0]) `SAME_WHEN(token_valid[0], token_first[0])
            `SAME_WHEN(token_valid[0], token_group_first[0]) `SAME_WHEN(token_valid[0], token_output[0])
            `SAME_WHEN(token_valid[0], token_row_last[0]) `SAME_WHEN(token_valid[0], token_level_last[0])
            `SAME_WHEN(token_valid[0], token_column0) `SAME_WHEN(token_valid[0], token_pixel0)
            `SAME_WHEN(token_valid[1], token_drain[1]) `SAME_WHEN(token_valid[1], token_first[1])
            `SAME_WHEN(token_valid[1], token_group_first[1]) `SAME_WHEN(token_valid[1], token_output[1])
            `SAME_WHEN(token_valid[1], token_row_last[1]) `SAME_WHEN(token_valid[1], token_level_last[1])
            `SAME_WHEN(token_valid[1], token_column1) `SAME_WHEN(token_valid[1], token_pixel1)
            `SAME_WHEN(token_valid[2], token_drain[2]) `SAME_WHEN(token_valid[2], token_first[2])
            `SAME_WHEN(token_valid[2], token_output[2]) `SAME_WHEN(token_valid[2], token_row_last[2])
            `SAME_WHEN(token_valid[2], token_level_last[2]) `SAME_WHEN(token_valid[2], token_column2)
            `SAME_WHEN(token_valid[2], token_pixel2)
            `SAME_WHEN(tap_valid, tap_flags) `SAME_WHEN(tap_valid, taps)
            `SAME_WHEN(pair_valid, pair_flags) `SAME_WHEN(pair_valid, pair_sum3) `SAME_WHEN(pair_valid, pair_sum2)
            `SAME_WHEN(pair_valid, pair_sum1) `SAME_WHEN(pair_valid, pair_center)
            `SAME_WHEN(pair_valid, pair_difference3) `SAME_WHEN(pair_valid, pair_difference2)
            `SAME_WHEN(pair_valid, pair_difference1)
            `SAME_WHEN(vertical_valid, vertical_flags) `SAME_WHEN(vertical_valid, vertical_smooth)
            `SAME_WHEN(vertical_valid, vertical_derivative)
            `SAME_WHEN(window_valid, window_marks)
            `SAME_WHEN(horizontal_valid, horizontal_marks) `SAME_WHEN(horizontal_valid, smooth_difference3)
            `SAME_WHEN(horizontal_valid, smooth_difference2) `SAME_WHEN(horizontal_valid, smooth_difference1)
            `SAME_WHEN(horizontal_valid, derivative_sum3) `SAME_WHEN(horizontal_valid, derivative_sum2)
            `SAME_WHEN(horizontal_valid, derivative_sum1) `SAME_WHEN(horizontal_valid, derivative_center)
            `SAME_WHEN(gradient_valid, gradient_marks) `SAME_WHEN(gradient_valid, gradient_x)
            `SAME_WHEN(gradient_valid, gradient_y)
            `SAME_WHEN(magnitude_valid, magnitude_marks) `SAME_WHEN(magnitude_valid, magnitude)
            `SAME_WHEN(rounded_valid, rounded_marks) `SAME_WHEN(rounded_valid, rounded)

            // No new gate may open while the gate of release 1.1 is closed
            `include "gates_early.vh"

            taken = pixel_valid && reference_pixel_ready;
            if (reference_feature_valid === 1'b1 && feature_ready) begin
                features = features + 1;
            end
        end
    end

    // Queue entry gates
    genvar slot;
    generate
        for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin : entry_check
            always @(negedge clk) begin
                if (!scan_check && dut.queue_entry[slot].u_gate_entry.enable === 1'b1 &&
                        reference.u_gate_gradient.enable !== 1'b1) begin
                    early("u_gate_entry");
                end
            end
        end
    endgenerate

    function integer chance;
        input integer range;
        begin
            chance = ($random(seed) & 32'h7fff_ffff) % range;
        end
    endfunction

    task step;
        begin
            @(posedge clk);
            #1;
        end
    endtask

    // Stall the feature output in runs
    integer ready_mode = 0;

    always @(posedge clk) begin
        #1;
        if (chance(500) == 0) begin
            ready_mode = chance(4);
        end
        case (ready_mode)
            0: feature_ready = 1'b1;
            1: feature_ready = chance(2);
            2: feature_ready = (chance(8) == 0);
            default: feature_ready = (chance(40) != 0);
        endcase
    end

    // Abort, reset and upset at random
    // An upset forces the same unused code into both forms, and the abort that the register block sends follows it.
    integer reset_cycles = 0;

    always @(posedge clk) begin
        #1;
        frame_abort = 1'b0;
        if (reset_cycles > 0) begin
            reset_cycles = reset_cycles - 1;
            reset_n = (reset_cycles == 0);
        end else if (chance(8000) == 0) begin
            resets = resets + 1;
            reset_cycles = 1 + chance(6);
            reset_n = 1'b0;
            disturbed = 1'b1;
        end else if (chance(9000) == 0) begin
            aborts = aborts + 1;
            frame_abort = 1'b1;
            disturbed = 1'b1;
        end else if (chance(12000) == 0) begin
            forced = forced + 1;
            case (chance(4))
                0: begin
                    dut.phase = 3'd0;
                    reference.phase = 3'd0;
                end
                1: begin
                    dut.phase = dut.phase | (3'd1 << chance(3));
                    reference.phase = dut.phase;
                end
                2: begin
                    dut.credit = 5'd17 + chance(15);
                    reference.credit = dut.credit;
                end
                default: begin
                    dut.queue_count = 5'd17 + chance(15);
                    reference.queue_count = dut.queue_count;
                end
            endcase
            @(posedge clk);
            #1;
            if (chance(4) != 0) begin
                frame_abort = 1'b1;
                disturbed = 1'b1;
            end
        end
    end

    // Send one pixel and wait until it is taken
    task send;
        input [7:0] data;
        input       row_last;
        input       level_last;
        integer     gap;
        begin
            gap = (chance(3) == 0) ? chance(6) : 0;
            if (chance(200) == 0) begin
                gap = chance(60);
            end
            pixel_valid = 1'b0;
            while (gap > 0 && !disturbed) begin
                step;
                gap = gap - 1;
            end
            pixel_valid = 1'b1;
            pixel_data = data;
            pixel_row_last = row_last;
            pixel_level_last = level_last;
            taken = 1'b0;
            while (!taken && !disturbed) begin
                step;
            end
            pixels = pixels + 1;
            pixel_valid = 1'b0;
            pixel_data = chance(256);
            pixel_row_last = chance(2);
            pixel_level_last = chance(2);
        end
    endtask

    // Send a level, now and then with line ends that do not match its width
    task level;
        integer width;
        integer height;
        integer x;
        integer y;
        integer malformed;
        integer row_last;
        integer level_last;
        begin
            width = (chance(4) == 0) ? 1 + chance(70) : 1 + chance(16);
            height = 1 + chance(9);
            malformed = (chance(12) == 0);
            levels = levels + 1;
            for (y = 0; y < height && !disturbed; y = y + 1) begin
                for (x = 0; x < width && !disturbed; x = x + 1) begin
                    row_last = (x == width - 1);
                    level_last = (x == width - 1) && (y == height - 1);
                    if (malformed && chance(width) == 0) begin
                        row_last = !row_last;
                    end
                    if (malformed && chance(4 * width * height) == 0) begin
                        level_last = 1;
                    end
                    send(chance(256), row_last, level_last);
                end
            end
        end
    endtask

    // Start a frame, send its levels and let the output drain
    task frame;
        integer count;
        integer wait_cycles;
        begin
            frames = frames + 1;
            disturbed = 1'b0;
            cfg_shift = chance(16);
            frame_start = 1'b1;
            step;
            frame_start = 1'b0;
            count = 1 + chance(4);
            while (count > 0 && !disturbed) begin
                level;
                count = count - 1;
            end
            wait_cycles = 0;
            while (reference.active && wait_cycles < 3000) begin
                step;
                wait_cycles = wait_cycles + 1;
            end
            repeat (chance(20)) step;
            if (chance(4) == 0) begin
                aborts = aborts + 1;
                frame_abort = 1'b1;
                step;
                frame_abort = 1'b0;
                repeat (chance(4)) step;
            end
            if (chance(20) == 0) begin
                pixel_valid = 1'b1;
                repeat (1 + chance(4)) step;
                pixel_valid = 1'b0;
            end
        end
    endtask

    // Open every gate with the scan enable
    `define OPEN(GATE) if (dut.GATE.gated_clk !== 1'b1) begin errors = errors + 1; \
        $display("ERROR: %0s stays closed with scan_en high", `"GATE`"); end

    task scan_gates;
        integer errors_before;
        begin
            errors_before = errors;
            scan_check = 1'b1;
            pixel_valid = 1'b0;
            feature_ready = 1'b0;
            repeat (10) step;
            scan_en = 1'b1;
            repeat (3) begin
                @(posedge clk);
                #2;
                `include "gates_open.vh"
                scan_probe = 1'b1;
                #1;
                scan_probe = 1'b0;
            end
            scan_en = 1'b0;
            if (errors == errors_before) begin
                $display("gradient: scan_en opens every gate");
            end
        end
    endtask

    genvar open_slot;
    generate
        for (open_slot = 0; open_slot < QUEUE_DEPTH; open_slot = open_slot + 1) begin : entry_open
            always @(posedge scan_probe) begin
                if (dut.queue_entry[open_slot].u_gate_entry.gated_clk !== 1'b1) begin
                    errors = errors + 1;
                    $display("ERROR: queue entry %0d stays closed with scan_en high", open_slot);
                end
            end
        end
    endgenerate

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("cycles=%d", max_cycles)) begin
            max_cycles = 400000;
        end
        $display("gradient: lockstep run, seed %0d, %0d cycles", seed, max_cycles);
        repeat (4) step;
        reset_n = 1'b1;
        while (cycles < max_cycles && errors == 0) begin
            frame;
            if (frames % 50 == 0) begin
                $display("gradient: %0d frames, %0d cycles, %0d features", frames, cycles, features);
            end
        end
        scan_gates;
        $display("gradient: %0d frames, %0d levels, %0d pixels, %0d features, %0d aborts, %0d resets, %0d upsets",
            frames, levels, pixels, features, aborts, resets, forced);
        if (errors == 0 && features > 0) begin
            $display("gradient: PASS");
        end else begin
            $display("gradient: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
