// Feature buffer
module fde_feature_buffer (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         frame_start,
    input  wire         frame_abort,

    // features in raster order
    input  wire         feature_valid,
    output wire         feature_ready,
    input  wire [7:0]   feature_data,
    input  wire         feature_row_last,

    // writer hold and progress, in frame rows
    input  wire [10:0]  free_row,
    output reg  [10:0]  rows_written,

    // column reads, rotated data two cycles after the request
    input  wire         read_valid,
    input  wire [8:0]   read_column,
    input  wire [3:0]   read_rotate,
    output wire [111:0] read_data
);

    // Position of the next feature taken
    reg  [8:0]   input_column;
    reg  [10:0]  input_row;

    // Two-entry write queue, so that feature_ready comes from a register
    reg  [1:0]   queue_count;
    reg  [7:0]   head_data;
    reg  [8:0]   head_column;
    reg  [10:0]  head_row;
    reg          head_row_last;
    reg  [7:0]   tail_data;
    reg  [8:0]   tail_column;
    reg  [10:0]  tail_row;
    reg          tail_row_last;

    assign feature_ready = (queue_count != 2'd2);

    wire take = feature_valid & feature_ready;

    // Write the head once its slot is free and no column read wants the SRAMs.
    // Row R reuses the slot of row R - 16, which is free once every window on it is decided.
    wire [11:0] row_limit = {1'b0, free_row} + 12'd16;
    wire slot_free = ({1'b0, head_row} < row_limit);
    wire write_now = (queue_count != 2'd0) & ~read_valid & slot_free;

    // Count positions in the frame
    wire position_clk;

    fde_clock_gate u_gate_position (
        .clk(clk),
        .enable(take | frame_start | frame_abort | ~reset_n),
        .test_enable(scan_en),
        .gated_clk(position_clk)
    );

    always @(posedge position_clk or negedge reset_n) begin
        if (!reset_n) begin
            input_column <= 9'd0;
            input_row <= 11'd0;
        end else if (frame_start | frame_abort) begin
            input_column <= 9'd0;
            input_row <= 11'd0;
        end else begin
            input_column <= feature_row_last ? 9'd0 : input_column + 9'd1;
            input_row <= feature_row_last ? input_row + 11'd1 : input_row;
        end
    end

    // Queue the features
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            queue_count <= 2'd0;
        else if (frame_start | frame_abort)
            queue_count <= 2'd0;
        else
            queue_count <= queue_count + (take ? 2'd1 : 2'd0) - (write_now ? 2'd1 : 2'd0);
    end

    // Move the tail up on a write from a full queue, and otherwise take the new feature
    wire head_clk;
    wire tail_clk;

    fde_clock_gate u_gate_head (
        .clk(clk),
        .enable(write_now | (take & (queue_count == 2'd0))),
        .test_enable(scan_en),
        .gated_clk(head_clk)
    );

    fde_clock_gate u_gate_tail (
        .clk(clk),
        .enable(take & (queue_count == 2'd1) & ~write_now),
        .test_enable(scan_en),
        .gated_clk(tail_clk)
    );

    always @(posedge head_clk) begin
        if (queue_count == 2'd2) begin
            head_data <= tail_data;
            head_column <= tail_column;
            head_row <= tail_row;
            head_row_last <= tail_row_last;
        end else begin
            head_data <= feature_data;
            head_column <= input_column;
            head_row <= input_row;
            head_row_last <= feature_row_last;
        end
    end

    always @(posedge tail_clk) begin
        tail_data <= feature_data;
        tail_column <= input_column;
        tail_row <= input_row;
        tail_row_last <= feature_row_last;
    end

    // Count rows fully written
    wire rows_clk;

    fde_clock_gate u_gate_rows (
        .clk(clk),
        .enable((write_now & head_row_last) | frame_start | frame_abort | ~reset_n),
        .test_enable(scan_en),
        .gated_clk(rows_clk)
    );

    always @(posedge rows_clk or negedge reset_n) begin
        if (!reset_n)
            rows_written <= 11'd0;
        else if (frame_start | frame_abort)
            rows_written <= 11'd0;
        else
            rows_written <= head_row + 11'd1;
    end

    // Drive the SRAMs: a read takes word x of both, a write one byte lane of one
    wire [3:0]  head_slot = head_row[3:0];
    wire [63:0] byte_mask = 64'hff << {head_slot[2:0], 3'b000};
    wire [8:0]  address = read_valid ? read_column : head_column;
    wire        select_a = read_valid | (write_now & ~head_slot[3]);
    wire        select_b = read_valid | (write_now & head_slot[3]);
    wire [63:0] write_data = {8{head_data}};
    wire [63:0] read_word_a;
    wire [63:0] read_word_b;

    fde_sram_512x64 u_feature_a (
        .clk(clk),
        .select(select_a),
        .write(~read_valid),
        .address(address),
        .write_data(write_data),
        .write_mask(byte_mask),
        .read_data(read_word_a)
    );

    fde_sram_512x64 u_feature_b (
        .clk(clk),
        .select(select_b),
        .write(~read_valid),
        .address(address),
        .write_data(write_data),
        .write_mask(byte_mask),
        .read_data(read_word_b)
    );

    // Capture the read words at the macro pins
    reg          read_pending;
    reg  [3:0]   rotate_pending;
    reg  [3:0]   rotate_captured;
    reg  [63:0]  captured_a;
    reg  [63:0]  captured_b;
    wire         capture_clk;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            read_pending <= 1'b0;
        else
            read_pending <= read_valid;
    end

    always @(posedge clk) begin
        rotate_pending <= read_rotate;
    end

    fde_clock_gate u_gate_capture (
        .clk(clk),
        .enable(read_pending),
        .test_enable(scan_en),
        .gated_clk(capture_clk)
    );

    always @(posedge capture_clk) begin
        captured_a <= read_word_a;
        captured_b <= read_word_b;
        rotate_captured <= rotate_pending;
    end

    // Rotate the 16 slots so that lane l holds frame row top + l
    wire [255:0] slots_twice = {captured_b, captured_a, captured_b, captured_a};
    assign read_data = slots_twice[{1'b0, rotate_captured, 3'b000} +: 112];

endmodule
