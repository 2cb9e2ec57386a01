// Face detection engine
module fde #(
    parameter LANES = 14
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         prst_n,

    // pixel stream
    input  wire [15:0]  pix_tdata,
    input  wire         pix_tvalid,
    output wire         pix_tready,
    input  wire         pix_tuser,
    input  wire         pix_tlast,

    // box stream
    output wire [63:0]  box_tdata,
    output wire         box_tvalid,
    input  wire         box_tready,

    // register port
    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [9:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,
    output wire         irq,

    // scan
    input  wire         test_mode,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out
);

    // The flow stitches the chains, so the scan outputs stand tied in the RTL.
    assign scan_out = 16'd0;

    // Resets
    wire reset_n;
    wire reset_synchronized_n;
    wire preset_n;

    fde_reset_sync u_reset_core (
        .clk(clk),
        .reset_in_n(rst_n),
        .test_mode(test_mode),
        .reset_out_n(reset_n),
        .synchronized_n(reset_synchronized_n)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    fde_reset_sync u_reset_periph (
        .clk(pclk),
        .reset_in_n(prst_n),
        .test_mode(test_mode),
        .reset_out_n(preset_n),
        .synchronized_n()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Register port
    wire         busy;
    wire         frame_start;
    wire         frame_abort;
    wire [3:0]   cfg_levels;
    wire [2:0]   cfg_stages;
    wire [8:0]   cfg_width;
    wire [7:0]   cfg_height;
    wire [3:0]   cfg_shift;
    wire [95:0]  cfg_thresholds;
    wire         stream_done;
    wire         stream_error;
    wire         score_done;
    wire         fault;
    wire         cascade_fault;
    wire         scaler_fault;
    wire         gradient_fault;
    wire         ahead_overflow;
    wire         queue_empty;
    wire         box_sent;
    wire         count_cycle;
    wire         count_eval;
    wire         count_pass;
    wire         count_row_end;
    wire         weight_request;
    wire         weight_write;
    wire [7:0]   weight_address;
    wire [31:0]  weight_write_data;
    wire [31:0]  weight_read_data;
    wire         weight_done;
    wire         weight_busy;

    fde_regs u_regs (
        .pclk(pclk),
        .preset_n(preset_n),
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .reg_req(reg_req),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .irq(irq),
        .busy(busy),
        .frame_start(frame_start),
        .frame_abort(frame_abort),
        .cfg_levels(cfg_levels),
        .cfg_stages(cfg_stages),
        .cfg_width(cfg_width),
        .cfg_height(cfg_height),
        .cfg_shift(cfg_shift),
        .cfg_thresholds(cfg_thresholds),
        .stream_done(stream_done),
        .stream_error(stream_error),
        .score_done(score_done),
        .fault(fault),
        .queue_empty(queue_empty),
        .box_sent(box_sent),
        .count_cycle(count_cycle),
        .count_eval(count_eval),
        .count_pass(count_pass),
        .count_row_end(count_row_end),
        .weight_request(weight_request),
        .weight_write(weight_write),
        .weight_address(weight_address),
        .weight_write_data(weight_write_data),
        .weight_read_data(weight_read_data),
        .weight_done(weight_done),
        .weight_busy(weight_busy)
    );

    // Scaler
    wire         level_valid;
    wire         level_ready;
    wire [3:0]   level_index;
    wire [8:0]   level_width;
    wire [7:0]   level_height;
    wire         pixel_valid;
    wire         pixel_ready;
    wire [7:0]   pixel_data;
    wire         pixel_row_last;
    wire         pixel_level_last;

    fde_scaler u_scaler (
        .clk(clk),
        .reset_n(reset_n),
        .port_reset_n(reset_synchronized_n),
        .scan_en(scan_en),
        .pix_tdata(pix_tdata),
        .pix_tvalid(pix_tvalid),
        .pix_tready(pix_tready),
        .pix_tuser(pix_tuser),
        .pix_tlast(pix_tlast),
        .busy(busy),
        .frame_start(frame_start),
        .frame_abort(frame_abort),
        .cfg_levels(cfg_levels),
        .cfg_width(cfg_width),
        .cfg_height(cfg_height),
        .stream_done(stream_done),
        .stream_error(stream_error),
        .level_valid(level_valid),
        .level_ready(level_ready),
        .level_index(level_index),
        .level_width(level_width),
        .level_height(level_height),
        .pixel_valid(pixel_valid),
        .pixel_ready(pixel_ready),
        .pixel_data(pixel_data),
        .pixel_row_last(pixel_row_last),
        .pixel_level_last(pixel_level_last),
        .fault(scaler_fault)
    );

    // Gradient
    wire         feature_valid;
    wire         feature_ready;
    wire [7:0]   feature_data;
    wire         feature_row_last;

    // The feature buffer counts frame rows, so it needs no level mark.
    /* verilator lint_off UNUSEDSIGNAL */
    wire         feature_level_last;
    /* verilator lint_on UNUSEDSIGNAL */

    fde_gradient u_gradient (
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
        .fault(gradient_fault)
    );

    // Feature buffer
    wire [10:0]  free_row;
    wire [10:0]  rows_written;
    wire         read_valid;
    wire [8:0]   read_column;
    wire [3:0]   read_rotate;
    wire [111:0] read_data;

    fde_feature_buffer u_feature (
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .frame_start(frame_start),
        .frame_abort(frame_abort),
        .feature_valid(feature_valid),
        .feature_ready(feature_ready),
        .feature_data(feature_data),
        .feature_row_last(feature_row_last),
        .free_row(free_row),
        .rows_written(rows_written),
        .read_valid(read_valid),
        .read_column(read_column),
        .read_rotate(read_rotate),
        .read_data(read_data)
    );

    // Column store
    wire         level_start;
    wire [8:0]   start_width;
    wire [10:0]  start_row;
    wire [10:0]  start_last_row;
    wire         staging_valid;
    wire         ahead_valid;
    wire         store_shift;
    wire         store_load;
    wire         column_valid;
    wire [4:0]   column_index;
    wire         column_half;
    wire [8*LANES-1:0] column;
    wire         column_half_selected;

    fde_column_store #(
        .LANES(LANES)
    ) u_columns (
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .frame_abort(frame_abort),
        .level_start(level_start),
        .start_width(start_width),
        .start_row(start_row),
        .start_last_row(start_last_row),
        .store_shift(store_shift),
        .store_load(store_load),
        .staging_valid(staging_valid),
        .ahead_valid(ahead_valid),
        .ahead_overflow(ahead_overflow),
        .rows_written(rows_written),
        .read_valid(read_valid),
        .read_column(read_column),
        .read_rotate(read_rotate),
        .read_data(read_data),
        .column_valid(column_valid),
        .column_index(column_index),
        .column_half(column_half),
        .column(column),
        .column_half_selected(column_half_selected)
    );

    // Weight store
    wire         weight_restart;
    wire [5:0]   weight_restart_address;
    wire [5:0]   weight_next_address;
    wire [111:0] weights;

    fde_weight_store u_weights (
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .busy(busy),
        .score_cycle(count_cycle),
        .ahead_valid(ahead_valid),
        .column_valid(column_valid),
        .weight_restart(weight_restart),
        .weight_restart_address(weight_restart_address),
        .weight_next_address(weight_next_address),
        .weights(weights),
        .weight_request(weight_request),
        .weight_write(weight_write),
        .weight_address(weight_address),
        .weight_write_data(weight_write_data),
        .weight_read_data(weight_read_data),
        .weight_done(weight_done),
        .weight_busy(weight_busy)
    );

    // Scoring array
    wire [19:0]  column_sum;

    fde_mac_array #(
        .LANES(LANES)
    ) u_mac (
        .clk(clk),
        .scan_en(scan_en),
        .column_valid(column_valid),
        .column(column),
        .column_half(column_half_selected),
        .weights(weights),
        .column_sum(column_sum)
    );

    // Cascade controller
    wire [2:0]   decision_free;
    wire         nms_idle;
    wire         decision_valid;
    wire         decision_survivor;
    wire [23:0]  decision_score;
    wire [8:0]   decision_x;
    wire [8:0]   decision_y;
    wire [3:0]   decision_level;
    wire         decision_row_last;
    wire         decision_level_last;

    fde_cascade #(
        .LANES(LANES)
    ) u_cascade (
        .clk(clk),
        .reset_n(reset_n),
        .frame_start(frame_start),
        .frame_abort(frame_abort),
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
        .ahead_overflow(ahead_overflow),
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
        .fault(cascade_fault)
    );

    // Any unit in an unused state or count ends the frame
    assign fault = cascade_fault || scaler_fault || gradient_fault;

    // Suppression
    wire         box_valid;
    wire         box_ready;
    wire [63:0]  box_data;
    wire [3:0]   queue_free;

    fde_nms u_nms (
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .frame_start(frame_start),
        .frame_abort(frame_abort),
        .decision_valid(decision_valid),
        .decision_free(decision_free),
        .decision_survivor(decision_survivor),
        .decision_score(decision_score),
        .decision_x(decision_x),
        .decision_y(decision_y),
        .decision_level(decision_level),
        .decision_row_last(decision_row_last),
        .decision_level_last(decision_level_last),
        .idle(nms_idle),
        .box_valid(box_valid),
        .box_ready(box_ready),
        .box_data(box_data),
        .queue_free(queue_free)
    );

    // Box output
    fde_box_out u_box (
        .clk(clk),
        .reset_n(reset_n),
        .port_reset_n(reset_synchronized_n),
        .scan_en(scan_en),
        .frame_abort(frame_abort),
        .box_valid(box_valid),
        .box_ready(box_ready),
        .box_data(box_data),
        .queue_free(queue_free),
        .box_tdata(box_tdata),
        .box_tvalid(box_tvalid),
        .box_tready(box_tready),
        .queue_empty(queue_empty),
        .box_sent(box_sent)
    );

endmodule
