// Scaler against its release 1.1 copy

module fde_scaler_shadow (
    input wire         clk,
    input wire         reset_n,
    input wire         scan_en,
    input wire [15:0]  pix_tdata,
    input wire         pix_tvalid,
    input wire         pix_tready,
    input wire         pix_tuser,
    input wire         pix_tlast,
    input wire         busy,
    input wire         frame_start,
    input wire         frame_abort,
    input wire [3:0]   cfg_levels,
    input wire [8:0]   cfg_width,
    input wire [7:0]   cfg_height,
    input wire         stream_done,
    input wire         stream_error,
    input wire         level_valid,
    input wire         level_ready,
    input wire [3:0]   level_index,
    input wire [8:0]   level_width,
    input wire [7:0]   level_height,
    input wire         pixel_valid,
    input wire         pixel_ready,
    input wire [7:0]   pixel_data,
    input wire         pixel_row_last,
    input wire         pixel_level_last,
    input wire         fault
);

    wire        reference_tready;
    wire        reference_done;
    wire        reference_error;
    wire        reference_level_valid;
    wire [3:0]  reference_level_index;
    wire [8:0]  reference_level_width;
    wire [7:0]  reference_level_height;
    wire        reference_pixel_valid;
    wire [7:0]  reference_pixel_data;
    wire        reference_row_last;
    wire        reference_level_last;
    wire        reference_fault;

    fde_scaler_reference u_reference (
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .pix_tdata(pix_tdata),
        .pix_tvalid(pix_tvalid),
        .pix_tready(reference_tready),
        .pix_tuser(pix_tuser),
        .pix_tlast(pix_tlast),
        .busy(busy),
        .frame_start(frame_start),
        .frame_abort(frame_abort),
        .cfg_levels(cfg_levels),
        .cfg_width(cfg_width),
        .cfg_height(cfg_height),
        .stream_done(reference_done),
        .stream_error(reference_error),
        .level_valid(reference_level_valid),
        .level_ready(level_ready),
        .level_index(reference_level_index),
        .level_width(reference_level_width),
        .level_height(reference_level_height),
        .pixel_valid(reference_pixel_valid),
        .pixel_ready(pixel_ready),
        .pixel_data(reference_pixel_data),
        .pixel_row_last(reference_row_last),
        .pixel_level_last(reference_level_last),
        .fault(reference_fault)
    );

    // Compare in mid-cycle once the reset has acted
    // The level and pixel fields come from registers without reset, so they are compared while their valid is set.
    bit reset_seen = 0;
    longint unsigned checked = 0;
    longint unsigned mismatches = 0;

    task automatic report(input string name, input longint unsigned seen, input longint unsigned expected);
        mismatches++;
        if (mismatches <= 10) begin
            $display("SHADOW MISMATCH in cycle %0d: %s is %0h, release 1.1 gives %0h", checked, name, seen, expected);
        end
    endtask

    always @(negedge clk) begin
        if (!reset_n) begin
            reset_seen <= 1;
        end
        if (reset_seen || !reset_n) begin
            checked++;
            if (pix_tready != reference_tready) report("pix_tready", pix_tready, reference_tready);
            if (stream_done != reference_done) report("stream_done", stream_done, reference_done);
            if (stream_error != reference_error) report("stream_error", stream_error, reference_error);
            if (level_valid != reference_level_valid) report("level_valid", level_valid, reference_level_valid);
            if (pixel_valid != reference_pixel_valid) report("pixel_valid", pixel_valid, reference_pixel_valid);
            if (fault != reference_fault) report("fault", fault, reference_fault);
            if (level_valid && ({level_index, level_width, level_height} !=
                    {reference_level_index, reference_level_width, reference_level_height})) begin
                report("level", {level_index, level_width, level_height},
                    {reference_level_index, reference_level_width, reference_level_height});
            end
            if (pixel_valid && ({pixel_level_last, pixel_row_last, pixel_data} !=
                    {reference_level_last, reference_row_last, reference_pixel_data})) begin
                report("pixel", {pixel_level_last, pixel_row_last, pixel_data},
                    {reference_level_last, reference_row_last, reference_pixel_data});
            end
        end
    end

    final begin
        $display("SHADOW %0d cycles compared, %0d mismatches", checked, mismatches);
    end

endmodule

bind fde_scaler fde_scaler_shadow u_shadow (.*);
