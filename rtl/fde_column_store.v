// Column store
module fde_column_store #(
    parameter LANES = 14
) (
    input  wire                 clk,
    input  wire                 reset_n,
    input  wire                 scan_en,
    input  wire                 frame_abort,

    // level and store control from the cascade
    input  wire                 level_start,
    input  wire [8:0]           start_width,
    input  wire [10:0]          start_row,
    input  wire [10:0]          start_last_row,
    input  wire                 store_shift,
    input  wire                 store_load,
    output reg                  staging_valid,
    output wire                 ahead_valid,
    output wire                 ahead_overflow,

    // column reads, data two cycles after the request
    input  wire [10:0]          rows_written,
    output reg                  read_valid,
    output reg  [8:0]           read_column,
    output reg  [3:0]           read_rotate,
    input  wire [111:0]         read_data,

    // column select
    input  wire                 column_valid,
    input  wire [4:0]           column_index,
    input  wire                 column_half,
    output reg  [8*LANES-1:0]   column,
    output reg                  column_half_selected
);

    localparam COLUMN_BITS = 112;
    localparam STORE_BITS = 14 * COLUMN_BITS;

    // Column registers
    reg  [STORE_BITS-1:0]   store;
    reg  [STORE_BITS-1:0]   ahead;
    reg  [COLUMN_BITS-1:0]  staging;
    reg  [COLUMN_BITS-1:0]  selected;

    // Fetch state
    reg          level_active;
    reg  [8:0]   width;
    reg  [3:0]   store_slot;
    reg  [10:0]  ahead_row;
    reg  [10:0]  last_row;
    reg          staging_enable;
    reg          staging_busy;
    reg  [8:0]   stage_column;
    reg  [3:0]   ahead_requested;
    reg  [3:0]   ahead_received;
    reg          read_to_ahead;
    reg  [2:1]   fetch_valid;
    reg  [2:1]   fetch_to_ahead;

    assign ahead_valid = (ahead_received == 4'd14);
    assign ahead_overflow = (ahead_received == 4'd15);

    // Fetch the staged column first, then read ahead once the next window row is written
    wire want_staging = staging_enable & ~staging_valid & ~staging_busy & (stage_column < width);
    wire ahead_rows_written = (rows_written >= ahead_row + 11'd14);
    wire want_ahead = level_active & (ahead_row <= last_row) & (ahead_requested != 4'd14) & ahead_rows_written;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            read_valid <= 1'b0;
        else if (frame_abort)
            read_valid <= 1'b0;
        else
            read_valid <= want_staging | want_ahead;
    end

    // Load the read address only for a read, since the feature buffer and the fetch state use it only then
    wire request_clk;

    fde_clock_gate u_gate_request (
        .clk(clk),
        .enable(want_staging | want_ahead),
        .test_enable(scan_en),
        .gated_clk(request_clk)
    );

    always @(posedge request_clk) begin
        read_to_ahead <= ~want_staging;
        read_column <= want_staging ? stage_column : {5'd0, ahead_requested};
        read_rotate <= want_staging ? store_slot : ahead_row[3:0];
    end

    // Follow each read to its destination
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            fetch_valid <= 2'd0;
            fetch_to_ahead <= 2'd0;
        end else if (frame_abort) begin
            fetch_valid <= 2'd0;
            fetch_to_ahead <= 2'd0;
        end else begin
            fetch_valid <= {fetch_valid[1], read_valid};
            fetch_to_ahead <= {fetch_to_ahead[1], read_to_ahead};
        end
    end

    wire staging_arrives = fetch_valid[2] & ~fetch_to_ahead[2];
    wire ahead_arrives = fetch_valid[2] & fetch_to_ahead[2];

    // Take the level's geometry
    wire level_clk;

    fde_clock_gate u_gate_level (
        .clk(clk),
        .enable(level_start | frame_abort | ~reset_n),
        .test_enable(scan_en),
        .gated_clk(level_clk)
    );

    always @(posedge level_clk or negedge reset_n) begin
        if (!reset_n) begin
            level_active <= 1'b0;
            width <= 9'd0;
            last_row <= 11'd0;
        end else if (frame_abort) begin
            level_active <= 1'b0;
            width <= 9'd0;
            last_row <= 11'd0;
        end else begin
            level_active <= 1'b1;
            width <= start_width;
            last_row <= start_last_row;
        end
    end

    // Sequence the fetches of a level
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            store_slot <= 4'd0;
            ahead_row <= 11'd0;
            staging_enable <= 1'b0;
            staging_valid <= 1'b0;
            staging_busy <= 1'b0;
            stage_column <= 9'd0;
            ahead_requested <= 4'd0;
            ahead_received <= 4'd0;
        end else if (frame_abort) begin
            store_slot <= 4'd0;
            ahead_row <= 11'd0;
            staging_enable <= 1'b0;
            staging_valid <= 1'b0;
            staging_busy <= 1'b0;
            stage_column <= 9'd0;
            ahead_requested <= 4'd0;
            ahead_received <= 4'd0;
        end else if (level_start) begin
            ahead_row <= start_row;
            staging_enable <= 1'b0;
            staging_valid <= 1'b0;
            staging_busy <= 1'b0;
            ahead_requested <= 4'd0;
            ahead_received <= 4'd0;
        end else begin
            // Staged column
            if (store_load) begin
                staging_enable <= 1'b1;
                stage_column <= 9'd14;
            end else if (store_shift) begin
                stage_column <= stage_column + 9'd1;
            end
            if (store_load | store_shift)
                staging_valid <= 1'b0;
            else if (staging_arrives)
                staging_valid <= 1'b1;
            if (want_staging)
                staging_busy <= 1'b1;
            else if (staging_arrives)
                staging_busy <= 1'b0;

            // Read-ahead of the next window row
            if (store_load) begin
                store_slot <= ahead_row[3:0];
                ahead_row <= ahead_row + 11'd1;
                ahead_requested <= 4'd0;
                ahead_received <= 4'd0;
            end else begin
                if (want_ahead & ~want_staging)
                    ahead_requested <= ahead_requested + 4'd1;
                if (ahead_arrives)
                    ahead_received <= ahead_received + 4'd1;
            end
        end
    end

    // Gate the column registers on their updates
    wire store_clk;
    wire staging_clk;
    wire ahead_clk;

    fde_clock_gate u_gate_store (
        .clk(clk),
        .enable(store_shift | store_load),
        .test_enable(scan_en),
        .gated_clk(store_clk)
    );

    fde_clock_gate u_gate_staging (
        .clk(clk),
        .enable(staging_arrives),
        .test_enable(scan_en),
        .gated_clk(staging_clk)
    );

    fde_clock_gate u_gate_ahead (
        .clk(clk),
        .enable(ahead_arrives),
        .test_enable(scan_en),
        .gated_clk(ahead_clk)
    );

    // Shift or load the store. The source follows from the fetch state, so the decision only drives the gate.
    wire store_from_ahead = ~staging_enable | (stage_column >= width);

    always @(posedge store_clk) begin
        if (store_from_ahead)
            store <= ahead;
        else
            store <= {staging, store[STORE_BITS-1:COLUMN_BITS]};
    end

    // Take a staged column
    always @(posedge staging_clk) begin
        staging <= read_data;
    end

    // Shift in the read-ahead columns, so column 0 ends at the bottom
    always @(posedge ahead_clk) begin
        ahead <= {read_data, ahead[STORE_BITS-1:COLUMN_BITS]};
    end

    // Select the issued column
    always @* begin
        case (column_index)
            5'd1:    selected = store[1 * COLUMN_BITS +: COLUMN_BITS];
            5'd2:    selected = store[2 * COLUMN_BITS +: COLUMN_BITS];
            5'd3:    selected = store[3 * COLUMN_BITS +: COLUMN_BITS];
            5'd4:    selected = store[4 * COLUMN_BITS +: COLUMN_BITS];
            5'd5:    selected = store[5 * COLUMN_BITS +: COLUMN_BITS];
            5'd6:    selected = store[6 * COLUMN_BITS +: COLUMN_BITS];
            5'd7:    selected = store[7 * COLUMN_BITS +: COLUMN_BITS];
            5'd8:    selected = store[8 * COLUMN_BITS +: COLUMN_BITS];
            5'd9:    selected = store[9 * COLUMN_BITS +: COLUMN_BITS];
            5'd10:   selected = store[10 * COLUMN_BITS +: COLUMN_BITS];
            5'd11:   selected = store[11 * COLUMN_BITS +: COLUMN_BITS];
            5'd12:   selected = store[12 * COLUMN_BITS +: COLUMN_BITS];
            5'd13:   selected = store[13 * COLUMN_BITS +: COLUMN_BITS];
            5'd14:   selected = ahead[0 * COLUMN_BITS +: COLUMN_BITS];
            5'd15:   selected = ahead[1 * COLUMN_BITS +: COLUMN_BITS];
            5'd16:   selected = ahead[2 * COLUMN_BITS +: COLUMN_BITS];
            default: selected = store[0 * COLUMN_BITS +: COLUMN_BITS];
        endcase
    end

    // Register the selected column, or the selected half of it
    wire select_clk;

    fde_clock_gate u_gate_select (
        .clk(clk),
        .enable(column_valid),
        .test_enable(scan_en),
        .gated_clk(select_clk)
    );

    generate
        if (LANES == 14) begin : full_column
            always @(posedge select_clk) begin
                column <= selected;
                column_half_selected <= column_half;
            end
        end else begin : half_column
            always @(posedge select_clk) begin
                column <= column_half ? selected[COLUMN_BITS-1:COLUMN_BITS/2] : selected[COLUMN_BITS/2-1:0];
                column_half_selected <= column_half;
            end
        end
    endgenerate

endmodule
