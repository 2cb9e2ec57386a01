// Weight store
module fde_weight_store (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         busy,

    // scoring address, read in every cycle that can issue a column
    input  wire         score_cycle,            // the controller's scoring cycle count pulse
    input  wire         ahead_valid,            // the column store holds a window row, so a level can start
    input  wire         column_valid,           // a column issued in the last cycle takes its weights now
    input  wire         weight_restart,
    input  wire [5:0]   weight_restart_address,
    input  wire [5:0]   weight_next_address,
    output wire [111:0] weights,                // lane l in bits 8l+7:8l, one cycle after the read

    // register port, used while not busy
    input  wire         weight_request,
    input  wire         weight_write,
    input  wire [7:0]   weight_address,         // 4 x (14 x stage + column) + lane group
    input  wire [31:0]  weight_write_data,
    output reg  [31:0]  weight_read_data,
    output reg          weight_done,
    output wire         weight_busy
);

    // Hold a register access for one SRAM cycle
    reg          access;
    reg          access_write;
    reg  [5:0]   access_word;
    reg  [1:0]   access_group;
    reg  [31:0]  access_data;
    reg          read_issued;
    reg          read_captured;
    reg  [1:0]   read_group;
    reg  [1:0]   captured_group;
    reg          write_issued;
    reg          write_finished;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            access <= 1'b0;
        else
            access <= weight_request;
    end

    wire access_clk;

    fde_clock_gate u_gate_access (
        .clk(clk),
        .enable(weight_request),
        .test_enable(scan_en),
        .gated_clk(access_clk)
    );

    always @(posedge access_clk) begin
        access_write <= weight_write;
        access_word <= weight_address[7:2];
        access_group <= weight_address[1:0];
        access_data <= weight_write_data;
    end

    // Read for scoring only in cycles that can issue a column. The scoring pulse covers every issue of a level but
    // its first, which finds the read-ahead row valid or follows the store's load of it in an earlier cycle. The
    // loop's decision stays off this enable, because it would give the loop a new and later end.
    reg          level_opening;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            level_opening <= 1'b0;
        else
            level_opening <= busy & (ahead_valid | (level_opening & ~score_cycle));
    end

    wire score_read = busy & (score_cycle | ahead_valid | level_opening);

    // Select the address. The decision reaches the pins through the last select only, so the hold delay
    // needed on the SRAM address goes on the register-fed inputs and never on the loop.
    wire [5:0] quiet_address = access ? access_word : weight_next_address;
    wire [5:0] address = weight_restart ? weight_restart_address : quiet_address;

    // Place lanes 0-7 in A and lanes 8-13 in B
    wire write_a = access & access_write & ~access_group[1];
    wire write_b = access & access_write & access_group[1];
    wire select_a = score_read | (access & ~(access_write & access_group[1]));
    wire select_b = score_read | (access & ~(access_write & ~access_group[1]));
    wire [63:0] mask_a = access_group[0] ? 64'hffffffff_00000000 : 64'h00000000_ffffffff;
    wire [47:0] mask_b = access_group[0] ? 48'hffff_00000000 : 48'h0000_ffffffff;
    wire [63:0] word_a;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] word_b;
    /* verilator lint_on UNUSEDSIGNAL */

    fde_sram_64x64 u_weights_a (
        .clk(clk),
        .select(select_a),
        .write(write_a),
        .address(address),
        .write_data({access_data, access_data}),
        .write_mask(mask_a),
        .read_data(word_a)
    );

    // Lanes 14 and 15 do not exist, so the top 16 bits of B are never written.
    fde_sram_64x64 u_weights_b (
        .clk(clk),
        .select(select_b),
        .write(write_b),
        .address(address),
        .write_data({16'd0, access_data[15:0], access_data}),
        .write_mask({16'd0, mask_b}),
        .read_data(word_b)
    );

    // Capture the read words at the macro pins
    reg  [63:0]  captured_a;
    reg  [47:0]  captured_b;
    wire         capture_clk;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_issued <= 1'b0;
            read_captured <= 1'b0;
            write_issued <= 1'b0;
            write_finished <= 1'b0;
        end else begin
            read_issued <= access & ~access_write;
            read_captured <= read_issued;
            write_issued <= access & access_write;
            write_finished <= write_issued;
        end
    end

    always @(posedge clk) begin
        read_group <= access_group;
        captured_group <= read_group;
    end

    // Capture only the reads that an issued column or the register port takes
    fde_clock_gate u_gate_weights (
        .clk(clk),
        .enable(column_valid | read_issued),
        .test_enable(scan_en),
        .gated_clk(capture_clk)
    );

    always @(posedge capture_clk) begin
        captured_a <= word_a;
        captured_b <= word_b[47:0];
    end

    assign weights = {captured_b, captured_a};

    // Finish the access
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            weight_done <= 1'b0;
        else
            weight_done <= read_captured | write_finished;
    end

    // Return the lane group of a read, with lanes 14 and 15 as zero
    wire result_clk;

    fde_clock_gate u_gate_result (
        .clk(clk),
        .enable(read_captured | write_finished | ~reset_n),
        .test_enable(scan_en),
        .gated_clk(result_clk)
    );

    always @(posedge result_clk or negedge reset_n) begin
        if (!reset_n) begin
            weight_read_data <= 32'd0;
        end else if (read_captured) begin
            case (captured_group)
                2'd0:    weight_read_data <= captured_a[31:0];
                2'd1:    weight_read_data <= captured_a[63:32];
                2'd2:    weight_read_data <= captured_b[31:0];
                default: weight_read_data <= {16'd0, captured_b[47:32]};
            endcase
        end else begin
            weight_read_data <= 32'd0;
        end
    end

    // Report an access in flight, from its capture to its done
    assign weight_busy = access | read_issued | write_issued | read_captured | write_finished | weight_done;

endmodule
