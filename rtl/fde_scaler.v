// Bilinear scaler
module fde_scaler (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         port_reset_n,
    input  wire         scan_en,
    input  wire [15:0]  pix_tdata,
    input  wire         pix_tvalid,
    output wire         pix_tready,
    input  wire         pix_tuser,
    input  wire         pix_tlast,
    input  wire         busy,
    input  wire         frame_start,
    input  wire         frame_abort,
    input  wire [3:0]   cfg_levels,
    input  wire [8:0]   cfg_width,
    input  wire [7:0]   cfg_height,
    output wire         stream_done,
    output wire         stream_error,
    output wire         level_valid,
    input  wire         level_ready,
    output wire [3:0]   level_index,
    output wire [8:0]   level_width,
    output wire [7:0]   level_height,
    output wire         pixel_valid,
    input  wire         pixel_ready,
    output wire [7:0]   pixel_data,
    output wire         pixel_row_last,
    output wire         pixel_level_last,
    output wire         fault
);

    // Phase bits and codes, one-hot with idle as no bit set
    // The bit order is the one that synthesis gave the phase register of release 1.0, so that the flip-flops of its
    // layout keep their meaning.
    localparam integer DONE_BIT = 1;
    localparam integer LAST_WORD_BIT = 2;
    localparam integer DIVIDE_WIDTH_BIT = 3;
    localparam integer LINE_BIT = 4;
    localparam integer LEVEL_BIT = 5;
    localparam integer DIVIDE_HEIGHT_BIT = 6;
    localparam integer SUBTRACT_BIT = 7;
    localparam integer BEATS_BIT = 8;

    localparam [8:1] PHASE_IDLE = 8'd0;
    localparam [8:1] PHASE_DONE = 8'd1 << (DONE_BIT - 1);
    localparam [8:1] PHASE_LAST_WORD = 8'd1 << (LAST_WORD_BIT - 1);
    localparam [8:1] PHASE_DIVIDE_WIDTH = 8'd1 << (DIVIDE_WIDTH_BIT - 1);
    localparam [8:1] PHASE_LINE = 8'd1 << (LINE_BIT - 1);
    localparam [8:1] PHASE_LEVEL = 8'd1 << (LEVEL_BIT - 1);
    localparam [8:1] PHASE_DIVIDE_HEIGHT = 8'd1 << (DIVIDE_HEIGHT_BIT - 1);
    localparam [8:1] PHASE_SUBTRACT = 8'd1 << (SUBTRACT_BIT - 1);
    localparam [8:1] PHASE_BEATS = 8'd1 << (BEATS_BIT - 1);

    // Output queue depth, at least the arithmetic latency plus one
    localparam integer QUEUE_DEPTH = 8;

    // Stop the front end clock between frames
    // The gate opens during reset and for an abort too, so that the clears behind it act, busy being low by then. It
    // also opens on a phase fault, so that the phase returns to idle between frames too. Every other gate of the
    // scaler opens only inside this enable, so that no register loads in a cycle in which release 1.1 held it.
    wire front_enable = busy || frame_abort || !reset_n || fault;
    wire clock_front;

    fde_clock_gate u_gate_scaler (
        .clk(clk),
        .enable(front_enable),
        .test_enable(scan_en),
        .gated_clk(clock_front)
    );

    // Frame geometry
    wire [7:0] beat_last = cfg_width[8:1] - 8'd1;
    wire [7:0] source_line_last = cfg_height - 8'd1;
    wire [3:0] level_last_index = cfg_levels - 4'd1;

    // Control state
    (* fsm_encoding = "none" *)
    reg  [8:1]  phase;
    reg  [3:0]  level;
    reg  [3:0]  offer_index;
    reg  [7:0]  line;
    reg  [7:0]  beat;
    reg         level_offer;
    reg         done;
    reg         error_pulse;

    // Level sizes
    reg  [15:0] step;
    reg  [8:0]  width_last;
    reg  [7:0]  height_last;
    reg  [7:0]  word_last;

    // Divider
    reg  [20:0] div_remainder;
    reg  [23:0] div_divisor;
    reg  [8:0]  div_quotient;
    reg  [3:0]  div_count;

    // Output row state
    reg  [7:0]  row;
    reg  [15:0] row_position;
    reg  [19:0] row_position_next;
    reg  [7:0]  row_fraction;
    reg         line_direct;
    reg         line_blend;
    reg         line_store;
    reg         row_open;

    // Output column state
    reg  [8:0]  column;
    reg  [16:0] column_position;
    reg  [20:0] column_position_next;
    reg  [7:0]  previous_current;
    reg  [7:0]  previous_stored;
    reg         beat_written;

    // Input queue
    reg         port_running;
    reg         ready;
    reg  [7:0]  port_beat;
    reg  [7:0]  port_line;
    reg  [3:0]  port_level;
    reg  [1:0]  input_count;
    reg  [17:0] input_entry0;
    reg  [17:0] input_entry1;

    // Line memory port
    reg         memory_select;
    reg         memory_write;
    reg  [7:0]  memory_address;
    reg  [15:0] memory_write_data;
    wire [15:0] memory_read_data;
    reg  [15:0] memory_capture;
    reg         read_stage1;
    reg         read_stage2;
    reg         read_active;
    reg  [7:0]  read_word;
    reg         write_pending;
    reg  [7:0]  write_address;
    reg  [15:0] write_data;
    reg  [2:0]  read_count;
    reg  [2:0]  read_put;
    reg  [2:0]  read_take;
    reg  [15:0] read_entry0;
    reg  [15:0] read_entry1;
    reg  [15:0] read_entry2;
    reg  [15:0] read_entry3;
    reg  [15:0] read_entry4;

    // Arithmetic pipeline
    reg         stage0_valid;
    reg  [7:0]  stage0_top;
    reg  [7:0]  stage0_bottom;
    reg  [8:0]  stage0_top_delta;
    reg  [8:0]  stage0_bottom_delta;
    reg  [7:0]  stage0_fx;
    reg  [7:0]  stage0_fy;
    reg  [1:0]  stage0_marks;
    reg         stage1_valid;
    reg  [7:0]  stage1_top;
    reg  [7:0]  stage1_bottom;
    reg  [16:0] stage1_top_product;
    reg  [16:0] stage1_bottom_product;
    reg  [7:0]  stage1_fy;
    reg  [1:0]  stage1_marks;
    reg         stage2_valid;
    reg  [7:0]  stage2_top;
    reg  [7:0]  stage2_bottom;
    reg  [7:0]  stage2_fy;
    reg  [1:0]  stage2_marks;
    reg         stage3_valid;
    reg  [7:0]  stage3_top;
    reg  [8:0]  stage3_delta;
    reg  [7:0]  stage3_fy;
    reg  [1:0]  stage3_marks;
    reg         stage4_valid;
    reg  [7:0]  stage4_top;
    reg  [16:0] stage4_product;
    reg  [1:0]  stage4_marks;

    // Output queue
    reg  [9:0]  queue_memory [0:QUEUE_DEPTH-1];
    reg  [2:0]  queue_write;
    reg  [2:0]  queue_read;
    reg  [3:0]  queue_count;
    reg  [3:0]  credit;

    // Look up the level step, 4096 x 1.25^L rounded half up
    reg [15:0] level_step;
    always @* begin
        case (level)
            4'd0: level_step = 16'd4096;
            4'd1: level_step = 16'd5120;
            4'd2: level_step = 16'd6400;
            4'd3: level_step = 16'd8000;
            4'd4: level_step = 16'd10000;
            4'd5: level_step = 16'd12500;
            4'd6: level_step = 16'd15625;
            4'd7: level_step = 16'd19531;
            4'd8: level_step = 16'd24414;
            4'd9: level_step = 16'd30518;
            4'd10: level_step = 16'd38147;
            4'd11: level_step = 16'd47684;
            default: level_step = 16'd59605;
        endcase
    end

    // Accept beats into a two-entry queue, so that pix_tready comes from a register
    wire accept = pix_tvalid && ready;
    wire final_beat = (port_beat == beat_last) && (port_line == source_line_last) && (port_level == level_last_index);
    wire [17:0] incoming = {pix_tuser, pix_tlast, pix_tdata};
    wire input_valid = (input_count != 2'd0);
    wire [15:0] head_data = input_entry0[15:0];
    wire head_last = input_entry0[16];
    wire head_user = input_entry0[17];

    // Divide the level size by the step
    wire div_fits = ({3'd0, div_remainder} >= div_divisor);
    wire [20:0] div_difference = div_remainder - div_divisor[20:0];
    wire div_last = (div_count == 4'd8);

    // Find the last source column that any output pixel needs
    wire [7:0] last_word = div_remainder[20:13] + {7'd0, div_remainder[12] && (div_remainder[11:4] != 8'd0)};

    // Assign the line its role
    wire [7:0] row_source = row_position[15:8];
    wire [7:0] row_weight = row_position[7:0];
    wire [7:0] next_source = row_position_next[19:12];
    wire [7:0] next_weight = row_position_next[11:4];
    wire row_exists = (row <= height_last);
    wire next_exists = (row < height_last);
    wire role_direct = row_exists && (row_weight == 8'd0) && (row_source == line);
    wire role_blend = row_exists && (row_weight != 8'd0) && ({1'b0, row_source} + 9'd1 == {1'b0, line});
    wire role_store_after = next_exists && (next_weight != 8'd0) && (next_source == line);
    wire role_store_alone = row_exists && (row_weight != 8'd0) && (row_source == line);
    wire role_store = role_blend ? role_store_after : role_store_alone;

    // Decide whether the pending output pixels complete in this beat
    wire [8:0] source_column = column_position[16:8];
    wire [7:0] source_weight = column_position[7:0];
    wire [8:0] source_column_next = column_position_next[20:12];
    wire [7:0] source_weight_next = column_position_next[11:4];
    wire source_before = (source_column[8:1] < beat);
    wire source_inside = (source_column[8:1] == beat) && (!source_column[0] || (source_weight == 8'd0));
    wire source_inside_next = (source_column_next[8:1] == beat) && (!source_column_next[0] || (source_weight_next == 8'd0));
    wire emit_now = row_open && (source_before || source_inside);
    wire emit_next = (column != width_last) && source_inside_next;

    // Sequence the beat
    wire word_used = (beat <= word_last);
    wire need_read = line_blend && word_used;
    wire need_write = line_store && word_used && !beat_written;
    wire read_ready = !need_read || (read_count != 3'd0);
    wire credit_ok = (credit < QUEUE_DEPTH[3:0]);
    wire engine_go = phase[BEATS_BIT] && input_valid && read_ready && (!emit_now || credit_ok);
    wire emit = engine_go && emit_now;
    wire beat_complete = engine_go && (!emit_now || !emit_next);
    wire line_end = beat_complete && (beat == beat_last);
    wire write_issue = engine_go && need_write;
    wire read_pop = beat_complete && need_read;

    // Read the stored line ahead of the beats, in the cycles that no write takes
    // The beat's write goes out one cycle late, so that the port choice does not wait for the beat decision.
    wire [2:0] read_inflight = {2'd0, memory_select && !memory_write} + {2'd0, read_stage1} + {2'd0, read_stage2};
    wire read_issue = read_active && !write_pending && ((read_inflight + read_count) < 3'd5);

    // Select the two source columns of the pixel
    wire [7:0] current_low = head_data[7:0];
    wire [7:0] current_high = head_data[15:8];
    reg  [15:0] read_head;
    always @* begin
        case (read_take)
            3'd0: read_head = read_entry0;
            3'd1: read_head = read_entry1;
            3'd2: read_head = read_entry2;
            3'd3: read_head = read_entry3;
            default: read_head = read_entry4;
        endcase
    end

    wire [7:0] stored_low = read_head[7:0];
    wire [7:0] stored_high = read_head[15:8];
    reg  [7:0] current_left;
    reg  [7:0] current_right;
    reg  [7:0] stored_left;
    reg  [7:0] stored_right;
    always @* begin
        if (source_before) begin
            current_left = previous_current;
            current_right = current_low;
            stored_left = previous_stored;
            stored_right = stored_low;
        end else if (!source_column[0]) begin
            current_left = current_low;
            current_right = current_high;
            stored_left = stored_low;
            stored_right = stored_high;
        end else begin
            current_left = current_high;
            current_right = current_high;
            stored_left = stored_high;
            stored_right = stored_high;
        end
    end

    wire [7:0] top_left = line_blend ? stored_left : current_left;
    wire [7:0] top_right = line_blend ? stored_right : current_right;
    wire mark_row_last = (column == width_last);
    wire mark_level_last = mark_row_last && (row == height_last);

    // Flag a phase pattern with more than one bit set, or idle while a frame runs
    // Idle is no bit set. While busy it is legal only in the start cycle, before the first level begins.
    wire phase_fault = ((phase & (phase - 8'd1)) != 8'd0) || ((phase == PHASE_IDLE) && busy && !frame_start);

    // Flag counts past their range
    // Positions are checked only in the beats phase, since each is cleared before it is used again. Past its range
    // a position would count on through its wrap and wait for beats that the port never takes.
    wire credit_fault = (credit > QUEUE_DEPTH[3:0]) || (queue_count > QUEUE_DEPTH[3:0]);
    wire position_fault = phase[BEATS_BIT] && ((line >= cfg_height) || (beat >= cfg_width[8:1]) || (level >= cfg_levels));
    assign fault = phase_fault || credit_fault || position_fault;

    // Gate the control state on its own events
    // Outside these terms no control register changes. The gate opens during reset and on a fault too, so that a
    // phase fault between frames still returns the phase to idle.
    wire divider_phase = phase[LEVEL_BIT] || phase[DIVIDE_WIDTH_BIT] || phase[DIVIDE_HEIGHT_BIT] || phase[SUBTRACT_BIT] ||
        phase[LAST_WORD_BIT];
    wire control_phase = divider_phase || phase[LINE_BIT] || (phase[DONE_BIT] && !done);
    wire control_event = engine_go || read_active || level_offer || error_pulse;
    wire clock_control;

    fde_clock_gate u_gate_control (
        .clk(clk),
        .enable(front_enable && (control_phase || control_event || frame_start || frame_abort || fault || !reset_n)),
        .test_enable(scan_en),
        .gated_clk(clock_control)
    );

    // Run the frame, level and line sequence
    always @(posedge clock_control or negedge reset_n) begin
        if (!reset_n) begin
            phase <= PHASE_IDLE;
            level <= 4'd0;
            offer_index <= 4'd0;
            line <= 8'd0;
            beat <= 8'd0;
            level_offer <= 1'b0;
            done <= 1'b0;
            error_pulse <= 1'b0;
            div_count <= 4'd0;
            row <= 8'd0;
            line_direct <= 1'b0;
            line_blend <= 1'b0;
            line_store <= 1'b0;
            row_open <= 1'b0;
            column <= 9'd0;
            beat_written <= 1'b0;
            read_active <= 1'b0;
            read_word <= 8'd0;
        end else if (frame_abort) begin
            phase <= PHASE_IDLE;
            level <= 4'd0;
            offer_index <= 4'd0;
            line <= 8'd0;
            beat <= 8'd0;
            level_offer <= 1'b0;
            done <= 1'b0;
            error_pulse <= 1'b0;
            div_count <= 4'd0;
            row <= 8'd0;
            line_direct <= 1'b0;
            line_blend <= 1'b0;
            line_store <= 1'b0;
            row_open <= 1'b0;
            column <= 9'd0;
            beat_written <= 1'b0;
            read_active <= 1'b0;
            read_word <= 8'd0;
        end else begin
            error_pulse <= 1'b0;
            if (level_offer && level_ready) begin
                level_offer <= 1'b0;
            end
            if (read_issue) begin
                read_word <= read_word + 8'd1;
                if (read_word == word_last) begin
                    read_active <= 1'b0;
                end
            end
            if (frame_start) begin
                phase <= PHASE_LEVEL;
                level <= 4'd0;
                done <= 1'b0;
                read_active <= 1'b0;
            end else begin
                (* parallel_case *)
                case (1'b1)
                    phase[LEVEL_BIT]: begin
                        if (!level_offer) begin
                            phase <= PHASE_DIVIDE_WIDTH;
                            div_count <= 4'd0;
                        end
                    end
                    phase[DIVIDE_WIDTH_BIT]: begin
                        div_count <= div_count + 4'd1;
                        if (div_last) begin
                            phase <= PHASE_SUBTRACT;
                        end
                    end
                    phase[SUBTRACT_BIT]: begin
                        phase <= PHASE_LAST_WORD;
                    end
                    phase[LAST_WORD_BIT]: begin
                        phase <= PHASE_DIVIDE_HEIGHT;
                        div_count <= 4'd0;
                    end
                    phase[DIVIDE_HEIGHT_BIT]: begin
                        div_count <= div_count + 4'd1;
                        if (div_last) begin
                            phase <= PHASE_LINE;
                            level_offer <= 1'b1;
                            offer_index <= level;
                            line <= 8'd0;
                            row <= 8'd0;
                        end
                    end
                    phase[LINE_BIT]: begin
                        phase <= PHASE_BEATS;
                        beat <= 8'd0;
                        beat_written <= 1'b0;
                        line_direct <= role_direct;
                        line_blend <= role_blend;
                        line_store <= role_store;
                        row_open <= role_direct || role_blend;
                        column <= 9'd0;
                        read_active <= role_blend;
                        read_word <= 8'd0;
                    end
                    phase[BEATS_BIT]: begin
                        if (emit) begin
                            column <= column + 9'd1;
                            if (mark_row_last) begin
                                row_open <= 1'b0;
                            end
                        end
                        if (write_issue && !beat_complete) begin
                            beat_written <= 1'b1;
                        end
                        if (beat_complete) begin
                            beat_written <= 1'b0;
                            beat <= beat + 8'd1;
                            // Leave a beat past its range to the fault alone, so that it sets no stream error too
                            error_pulse <= !position_fault && ((head_user != ((beat == 8'd0) && (line == 8'd0))) || (head_last != (beat == beat_last)));
                        end
                        if (line_end) begin
                            if (line_direct || line_blend) begin
                                row <= row + 8'd1;
                            end
                            if (line != source_line_last) begin
                                line <= line + 8'd1;
                                phase <= PHASE_LINE;
                            end else if (level != level_last_index) begin
                                level <= level + 4'd1;
                                phase <= PHASE_LEVEL;
                            end else begin
                                phase <= PHASE_DONE;
                            end
                        end
                    end
                    phase[DONE_BIT]: begin
                        if ((credit == 4'd0) && !level_offer) begin
                            done <= 1'b1;
                        end
                    end
                    default: begin
                        phase <= PHASE_IDLE;
                    end
                endcase
            end

            // Return an unused pattern to idle
            // This assignment comes last so that it overrides every transition above.
            if (phase_fault) begin
                phase <= PHASE_IDLE;
            end
        end
    end

    // Gate the level sizes and the divider in the phases that load them
    wire clock_divider;

    fde_clock_gate u_gate_divider (
        .clk(clk),
        .enable(front_enable && divider_phase),
        .test_enable(scan_en),
        .gated_clk(clock_divider)
    );

    // Compute the level sizes
    always @(posedge clock_divider) begin
        (* parallel_case *)
        case (1'b1)
            phase[LEVEL_BIT]: begin
                step <= level_step;
                div_remainder <= {cfg_width - 9'd1, 12'd0};
                div_divisor <= {level_step, 8'd0};
                div_quotient <= 9'd0;
            end
            phase[DIVIDE_WIDTH_BIT], phase[DIVIDE_HEIGHT_BIT]: begin
                if (div_fits) begin
                    div_remainder <= div_difference;
                end
                div_quotient <= {div_quotient[7:0], div_fits};
                div_divisor <= {1'b0, div_divisor[23:1]};
            end
            phase[SUBTRACT_BIT]: begin
                width_last <= div_quotient;
                div_remainder <= {cfg_width - 9'd1, 12'd0} - div_remainder;
            end
            phase[LAST_WORD_BIT]: begin
                word_last <= last_word;
                div_remainder <= {1'b0, source_line_last, 12'd0};
                div_divisor <= {step, 8'd0};
                div_quotient <= 9'd0;
            end
        endcase
        if (phase[DIVIDE_HEIGHT_BIT] && div_last) begin
            height_last <= {div_quotient[6:0], div_fits};
        end
    end

    // Gate the row positions at a level start and at the end of a line that forms a row
    wire row_start = phase[DIVIDE_HEIGHT_BIT] && div_last;
    wire row_advance = phase[BEATS_BIT] && line_end && (line_direct || line_blend);
    wire clock_row;

    fde_clock_gate u_gate_row (
        .clk(clk),
        .enable(front_enable && (row_start || row_advance)),
        .test_enable(scan_en),
        .gated_clk(clock_row)
    );

    always @(posedge clock_row) begin
        if (row_advance) begin
            row_position <= row_position_next[19:4];
            row_position_next <= row_position_next + {4'd0, step};
        end else begin
            row_position <= 16'd0;
            row_position_next <= {4'd0, step};
        end
    end

    // Gate the column positions at a line start and on an output pixel
    wire clock_column;

    fde_clock_gate u_gate_column (
        .clk(clk),
        .enable(front_enable && (phase[LINE_BIT] || emit)),
        .test_enable(scan_en),
        .gated_clk(clock_column)
    );

    always @(posedge clock_column) begin
        if (phase[LINE_BIT]) begin
            row_fraction <= row_weight;
        end
        if (emit) begin
            column_position <= column_position_next[20:4];
            column_position_next <= column_position_next + {5'd0, step};
        end else begin
            column_position <= 17'd0;
            column_position_next <= {5'd0, step};
        end
    end

    // Keep the last pixels of the beat
    wire clock_previous;

    fde_clock_gate u_gate_previous (
        .clk(clk),
        .enable(front_enable && beat_complete),
        .test_enable(scan_en),
        .gated_clk(clock_previous)
    );

    always @(posedge clock_previous) begin
        previous_current <= current_high;
        previous_stored <= stored_high;
    end

    // Keep the input queue and pix_tready
    wire input_pop = beat_complete;
    wire [1:0] input_count_next = input_count + {1'b0, accept} - {1'b0, input_pop};
    wire running_next = frame_start || (port_running && !(accept && final_beat));

    always @(posedge clock_front or negedge reset_n) begin
        if (!reset_n) begin
            port_running <= 1'b0;
            input_count <= 2'd0;
        end else if (frame_abort) begin
            port_running <= 1'b0;
            input_count <= 2'd0;
        end else begin
            port_running <= running_next;
            input_count <= input_count_next;
        end
    end

    // The register behind pix_tready clears through its input, one edge after the reset reaches the domain, and
    // the port is held low by the synchronized reset from the edge on which the domain clears. A clear through the
    // reset tree reached the port up to 7 ns after the clk edge at the slow corner, later than the pixel budget.
    // The gate's enable holds during reset, so the register sees that edge.
    always @(posedge clock_front) begin
        if (!reset_n || frame_abort)
            ready <= 1'b0;
        else
            ready <= running_next && (input_count_next <= 2'd1);
    end

    // Count the accepted beats
    wire clock_source;

    fde_clock_gate u_gate_source (
        .clk(clk),
        .enable(front_enable && (accept || frame_start || frame_abort || !reset_n)),
        .test_enable(scan_en),
        .gated_clk(clock_source)
    );

    always @(posedge clock_source or negedge reset_n) begin
        if (!reset_n) begin
            port_beat <= 8'd0;
            port_line <= 8'd0;
            port_level <= 4'd0;
        end else if (frame_abort || frame_start) begin
            port_beat <= 8'd0;
            port_line <= 8'd0;
            port_level <= 4'd0;
        end else if (port_beat != beat_last) begin
            port_beat <= port_beat + 8'd1;
        end else begin
            port_beat <= 8'd0;
            if (port_line != source_line_last) begin
                port_line <= port_line + 8'd1;
            end else begin
                port_line <= 8'd0;
                port_level <= port_level + 4'd1;
            end
        end
    end

    // Gate each input entry on its own writes
    // The head takes a new beat when the queue is empty or moves on, and the tail's beat when two are queued.
    wire head_load = (accept && (input_pop || (input_count == 2'd0))) || (input_pop && (input_count == 2'd2));
    wire tail_load = accept && (input_pop ? (input_count == 2'd2) : (input_count != 2'd0));
    wire clock_head;
    wire clock_tail;

    fde_clock_gate u_gate_head (
        .clk(clk),
        .enable(front_enable && head_load),
        .test_enable(scan_en),
        .gated_clk(clock_head)
    );

    fde_clock_gate u_gate_tail (
        .clk(clk),
        .enable(front_enable && tail_load),
        .test_enable(scan_en),
        .gated_clk(clock_tail)
    );

    always @(posedge clock_head) begin
        if (input_pop && (input_count == 2'd2)) begin
            input_entry0 <= input_entry1;
        end else begin
            input_entry0 <= incoming;
        end
    end

    always @(posedge clock_tail) begin
        input_entry1 <= incoming;
    end

    // Drive the line memory: a pending write wins over a read ahead
    // The sequence gate opens from a write issue or a read ahead until every access has passed and every stored word
    // has been taken, and at a start, an abort and during reset for the clears.
    wire clock_sequence;

    fde_clock_gate u_gate_sequence (
        .clk(clk),
        .enable(front_enable && (write_issue || write_pending || read_active || memory_select || memory_write ||
            read_stage1 || read_stage2 || (read_count != 3'd0) || frame_start || frame_abort || !reset_n)),
        .test_enable(scan_en),
        .gated_clk(clock_sequence)
    );

    always @(posedge clock_sequence or negedge reset_n) begin
        if (!reset_n) begin
            write_pending <= 1'b0;
            memory_select <= 1'b0;
            memory_write <= 1'b0;
            read_stage1 <= 1'b0;
            read_stage2 <= 1'b0;
        end else if (frame_abort) begin
            write_pending <= 1'b0;
            memory_select <= 1'b0;
            memory_write <= 1'b0;
            read_stage1 <= 1'b0;
            read_stage2 <= 1'b0;
        end else begin
            write_pending <= write_issue;
            memory_select <= write_pending || read_issue;
            memory_write <= write_pending;
            read_stage1 <= memory_select && !memory_write;
            read_stage2 <= read_stage1;
        end
    end

    // Hold the beat's write for its cycle at the port
    wire clock_write;

    fde_clock_gate u_gate_write (
        .clk(clk),
        .enable(front_enable && write_issue),
        .test_enable(scan_en),
        .gated_clk(clock_write)
    );

    always @(posedge clock_write) begin
        write_address <= beat;
        write_data <= head_data;
    end

    // Load the port registers on an access only
    wire clock_port;

    fde_clock_gate u_gate_port (
        .clk(clk),
        .enable(front_enable && (write_pending || read_issue)),
        .test_enable(scan_en),
        .gated_clk(clock_port)
    );

    always @(posedge clock_port) begin
        if (write_pending) begin
            memory_address <= write_address;
            memory_write_data <= write_data;
        end else begin
            memory_address <= read_word;
        end
    end

    fde_sram_256x16 u_line (
        .clk(clk),
        .select(memory_select),
        .write(memory_write),
        .address(memory_address),
        .write_data(memory_write_data),
        .write_mask(16'hffff),
        .read_data(memory_read_data)
    );

    // Capture the read data at the macro
    always @(posedge clock_front) begin
        memory_capture <= memory_read_data;
    end

    // Queue the stored words for the beats
    always @(posedge clock_sequence or negedge reset_n) begin
        if (!reset_n) begin
            read_count <= 3'd0;
            read_put <= 3'd0;
            read_take <= 3'd0;
        end else if (frame_start || frame_abort) begin
            read_count <= 3'd0;
            read_put <= 3'd0;
            read_take <= 3'd0;
        end else begin
            read_count <= read_count + {2'd0, read_stage2} - {2'd0, read_pop};
            if (read_stage2) begin
                read_put <= (read_put == 3'd4) ? 3'd0 : read_put + 3'd1;
            end
            if (read_pop) begin
                read_take <= (read_take == 3'd4) ? 3'd0 : read_take + 3'd1;
            end
        end
    end

    wire clock_read;

    fde_clock_gate u_gate_read (
        .clk(clk),
        .enable(front_enable && read_stage2),
        .test_enable(scan_en),
        .gated_clk(clock_read)
    );

    always @(posedge clock_read) begin
        case (read_put)
            3'd0: read_entry0 <= memory_capture;
            3'd1: read_entry1 <= memory_capture;
            3'd2: read_entry2 <= memory_capture;
            3'd3: read_entry3 <= memory_capture;
            default: read_entry4 <= memory_capture;
        endcase
    end

    // Gate the valid bits, the queue pointers and the credit
    // The gate opens for a pixel in the pipeline or taken, for a count past its range, and for the clears.
    wire pixel_taken = pixel_valid && pixel_ready;
    wire clock_flow;

    fde_clock_gate u_gate_flow (
        .clk(clk),
        .enable(front_enable && (emit || stage0_valid || stage1_valid || stage2_valid || stage3_valid || stage4_valid ||
            pixel_taken || credit_fault || frame_abort || !reset_n)),
        .test_enable(scan_en),
        .gated_clk(clock_flow)
    );

    // Form the horizontal differences
    always @(posedge clock_flow or negedge reset_n) begin
        if (!reset_n) begin
            stage0_valid <= 1'b0;
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage4_valid <= 1'b0;
        end else if (frame_abort) begin
            stage0_valid <= 1'b0;
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage4_valid <= 1'b0;
        end else begin
            stage0_valid <= emit;
            stage1_valid <= stage0_valid;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
            stage4_valid <= stage3_valid;
        end
    end

    always @(posedge clock_front) begin
        stage0_top <= top_left;
        stage0_bottom <= current_left;
        stage0_top_delta <= {1'b0, top_right} - {1'b0, top_left};
        stage0_bottom_delta <= {1'b0, current_right} - {1'b0, current_left};
        stage0_fx <= source_weight;
        stage0_fy <= line_blend ? row_fraction : 8'd0;
        stage0_marks <= {mark_level_last, mark_row_last};
    end

    // Multiply by the column fraction
    always @(posedge clock_front) begin
        stage1_top <= stage0_top;
        stage1_bottom <= stage0_bottom;
        stage1_top_product <= $signed(stage0_top_delta) * $signed({1'b0, stage0_fx});
        stage1_bottom_product <= $signed(stage0_bottom_delta) * $signed({1'b0, stage0_fx});
        stage1_fy <= stage0_fy;
        stage1_marks <= stage0_marks;
    end

    // Round the top and bottom rows
    wire [16:0] top_rounded = stage1_top_product + 17'd128;
    wire [16:0] bottom_rounded = stage1_bottom_product + 17'd128;

    always @(posedge clock_front) begin
        stage2_top <= stage1_top + top_rounded[15:8];
        stage2_bottom <= stage1_bottom + bottom_rounded[15:8];
        stage2_fy <= stage1_fy;
        stage2_marks <= stage1_marks;
    end

    // Form the vertical difference
    always @(posedge clock_front) begin
        stage3_top <= stage2_top;
        stage3_delta <= {1'b0, stage2_bottom} - {1'b0, stage2_top};
        stage3_fy <= stage2_fy;
        stage3_marks <= stage2_marks;
    end

    // Multiply by the row fraction
    always @(posedge clock_front) begin
        stage4_top <= stage3_top;
        stage4_product <= $signed(stage3_delta) * $signed({1'b0, stage3_fy});
        stage4_marks <= stage3_marks;
    end

    // Round the output pixel
    wire [16:0] pixel_rounded = stage4_product + 17'd128;
    wire [7:0] pixel_value = stage4_top + pixel_rounded[15:8];

    // Queue the output pixels
    wire clock_queue;

    fde_clock_gate u_gate_queue (
        .clk(clk),
        .enable(front_enable && stage4_valid),
        .test_enable(scan_en),
        .gated_clk(clock_queue)
    );

    always @(posedge clock_queue) begin
        queue_memory[queue_write] <= {stage4_marks, pixel_value};
    end

    always @(posedge clock_flow or negedge reset_n) begin
        if (!reset_n) begin
            queue_write <= 3'd0;
            queue_read <= 3'd0;
            queue_count <= 4'd0;
            credit <= 4'd0;
        end else if (frame_abort) begin
            queue_write <= 3'd0;
            queue_read <= 3'd0;
            queue_count <= 4'd0;
            credit <= 4'd0;
        end else begin
            if (stage4_valid) begin
                queue_write <= queue_write + 3'd1;
            end
            if (pixel_taken) begin
                queue_read <= queue_read + 3'd1;
            end
            queue_count <= queue_count + {3'd0, stage4_valid} - {3'd0, pixel_taken};
            credit <= credit + {3'd0, emit} - {3'd0, pixel_taken};

            // Return the counts to zero when either is past its range
            // Both are zero between frames, and an abort follows in a frame.
            if (credit_fault) begin
                queue_count <= 4'd0;
                credit <= 4'd0;
            end
        end
    end

    wire [9:0] queue_head = queue_memory[queue_read];

    // Drive the outputs
    assign pix_tready = ready & port_reset_n;
    assign stream_done = done;
    assign stream_error = error_pulse;
    assign level_valid = level_offer;
    assign level_index = offer_index;
    assign level_width = width_last + 9'd1;
    assign level_height = height_last + 8'd1;
    // Hold the pixel back while a count is past its range, so that no stale entry is taken
    assign pixel_valid = (queue_count != 4'd0) && !credit_fault;
    assign pixel_data = queue_head[7:0];
    assign pixel_row_last = queue_head[8];
    assign pixel_level_last = queue_head[9];

endmodule
