// Register port
module fde_regs (
    input  wire         pclk,
    input  wire         preset_n,
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [9:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,
    output wire         irq,
    output wire         busy,
    output wire         frame_start,
    output wire         frame_abort,
    output wire [3:0]   cfg_levels,
    output wire [2:0]   cfg_stages,
    output wire [8:0]   cfg_width,
    output wire [7:0]   cfg_height,
    output wire [3:0]   cfg_shift,
    output wire [95:0]  cfg_thresholds,
    input  wire         stream_done,
    input  wire         stream_error,
    input  wire         score_done,
    input  wire         fault,
    input  wire         queue_empty,
    input  wire         box_sent,
    input  wire         count_cycle,
    input  wire         count_eval,
    input  wire         count_pass,
    input  wire         count_row_end,
    output wire         weight_request,
    output wire         weight_write,
    output wire [7:0]   weight_address,
    output wire [31:0]  weight_write_data,
    input  wire [31:0]  weight_read_data,
    input  wire         weight_done,
    input  wire         weight_busy
);

    // Register addresses
    localparam [9:0] ADDRESS_CTRL = 10'h000;
    localparam [9:0] ADDRESS_STATUS = 10'h001;
    localparam [9:0] ADDRESS_WIDTH = 10'h002;
    localparam [9:0] ADDRESS_HEIGHT = 10'h003;
    localparam [9:0] ADDRESS_SHIFT = 10'h004;

    // pclk side state
    reg         request_level;
    reg         complete;
    reg  [2:0]  settle;
    reg         ack_pulse;
    reg  [31:0] rdata_hold;
    reg         held_we;
    reg  [9:0]  held_addr;
    reg  [31:0] held_wdata;
    reg         interrupt_out;
    wire        ack_seen;
    wire        interrupt_seen;

    // clk side state
    reg         ack_level;
    reg         weight_pending;
    reg         weight_request_pulse;
    reg  [31:0] read_data;
    reg         busy_state;
    reg         frame_start_pulse;
    reg         frame_abort_pulse;
    reg         frame_done;
    reg         access_error;
    reg         config_error;
    reg         stream_error_flag;
    reg         fault_flag;
    reg  [15:0] box_count;
    reg  [31:0] score_cycles;
    reg  [31:0] stage_evals;
    reg  [31:0] stage_passes;
    reg  [31:0] row_ends;
    reg         interrupt_level;
    wire        request_seen;

    // Configuration registers, each on its own gated clock
    reg  [3:0]  levels;
    reg  [2:0]  stages;
    reg         irq_enable;
    reg  [8:0]  width;
    reg  [7:0]  height;
    reg  [3:0]  shift;
    reg  [23:0] threshold0;
    reg  [23:0] threshold1;
    reg  [23:0] threshold2;
    reg  [23:0] threshold3;

    // Capture an access once the master has dropped reg_req and the acknowledge has fallen
    wire capture = reg_req && !request_level && !complete && !ack_seen && (settle == 3'd0);
    wire acknowledge = request_level && ack_seen;

    // Hold the access for the clk side
    always @(posedge pclk) begin
        if (capture) begin
            held_we <= reg_we;
            held_addr <= reg_addr;
            held_wdata <= reg_wdata;
        end
    end

    // Run the four-phase request
    // After an acknowledge, wait a few cycles before the next capture. A clk reset that meets the acknowledge can make
    // the clk side perform the old request once more and raise a late acknowledge, which must not be taken for the next one.
    always @(posedge pclk or negedge preset_n) begin
        if (!preset_n) begin
            request_level <= 1'b0;
            complete <= 1'b0;
            settle <= 3'd0;
            ack_pulse <= 1'b0;
            rdata_hold <= 32'd0;
        end else begin
            ack_pulse <= acknowledge;
            if (capture) begin
                request_level <= 1'b1;
            end else if (acknowledge) begin
                request_level <= 1'b0;
            end
            if (acknowledge) begin
                complete <= 1'b1;
            end else if (!reg_req) begin
                complete <= 1'b0;
            end
            if (acknowledge) begin
                settle <= 3'd4;
            end else if (settle != 3'd0) begin
                settle <= settle - 3'd1;
            end
            if (acknowledge) begin
                rdata_hold <= read_data;
            end
        end
    end

    // Bring the acknowledge and interrupt levels into pclk
    fde_sync u_sync_acknowledge (
        .clk(pclk),
        .reset_n(preset_n),
        .data_in(ack_level),
        .data_out(ack_seen)
    );

    fde_sync u_sync_interrupt (
        .clk(pclk),
        .reset_n(preset_n),
        .data_in(interrupt_level),
        .data_out(interrupt_seen)
    );

    always @(posedge pclk or negedge preset_n) begin
        if (!preset_n) begin
            interrupt_out <= 1'b0;
        end else begin
            interrupt_out <= interrupt_seen;
        end
    end

    assign reg_ack = ack_pulse;
    assign reg_rdata = rdata_hold;
    assign irq = interrupt_out;

    // Bring the request level into clk
    fde_sync u_sync_request (
        .clk(clk),
        .reset_n(reset_n),
        .data_in(request_level),
        .data_out(request_seen)
    );

    // Decode the held address
    wire address_ctrl = (held_addr == ADDRESS_CTRL);
    wire address_status = (held_addr == ADDRESS_STATUS);
    wire address_width = (held_addr == ADDRESS_WIDTH);
    wire address_height = (held_addr == ADDRESS_HEIGHT);
    wire address_shift = (held_addr == ADDRESS_SHIFT);
    wire address_threshold = (held_addr[9:2] == 8'h02);
    wire address_counter = (held_addr[9:2] == 8'h04);
    wire address_weight = (held_addr[9:8] == 2'b01) && (held_addr[7:5] != 3'b111);
    wire address_config = address_ctrl || address_width || address_height || address_shift || address_threshold;

    // Perform each request once
    wire perform = request_seen && !ack_level && !weight_pending;
    wire weight_go = perform && address_weight && !busy_state;
    wire direct = perform && !weight_go;
    wire config_write = direct && held_we && address_config && !busy_state;
    wire status_write = direct && held_we && address_status;

    // Check the configuration at start
    wire [3:0] new_levels = held_wdata[3:0];
    wire [2:0] new_stages = held_wdata[6:4];
    wire width_legal = !width[0] && (width >= 9'd14) && (width <= 9'd320);
    wire height_legal = (height >= 8'd14) && (height <= 8'd240);
    wire levels_legal = (new_levels >= 4'd1) && (new_levels <= 4'd13);
    wire stages_legal = (new_stages >= 3'd1) && (new_stages <= 3'd4);
    wire config_legal = width_legal && height_legal && levels_legal && stages_legal;
    wire start_request = config_write && address_ctrl && held_wdata[31];
    wire legal_start = start_request && config_legal;

    // Flag events
    wire frame_end = busy_state && !frame_start_pulse && stream_done && score_done && queue_empty;
    wire access_error_set = direct && busy_state && ((held_we && (address_config || address_weight)) || (!held_we && address_weight));
    wire config_error_set = start_request && !config_legal;

    // Select the read value
    reg [31:0] read_value;
    always @* begin
        read_value = 32'd0;
        if (address_ctrl) begin
            read_value[3:0] = levels;
            read_value[6:4] = stages;
            read_value[8] = irq_enable;
        end
        if (address_status) begin
            read_value[0] = busy_state;
            read_value[1] = frame_done;
            read_value[2] = access_error;
            read_value[3] = config_error;
            read_value[4] = stream_error_flag;
            read_value[5] = fault_flag;
            read_value[31:16] = box_count;
        end
        if (address_width) begin
            read_value[8:0] = width;
        end
        if (address_height) begin
            read_value[7:0] = height;
        end
        if (address_shift) begin
            read_value[3:0] = shift;
        end
        if (address_threshold) begin
            case (held_addr[1:0])
                2'd0: read_value[23:0] = threshold0;
                2'd1: read_value[23:0] = threshold1;
                2'd2: read_value[23:0] = threshold2;
                default: read_value[23:0] = threshold3;
            endcase
        end
        if (address_counter) begin
            case (held_addr[1:0])
                2'd0: read_value = score_cycles;
                2'd1: read_value = stage_evals;
                2'd2: read_value = stage_passes;
                default: read_value = row_ends;
            endcase
        end
    end

    // Zero lanes 14 and 15, which weight group 3 lacks
    wire [31:0] weight_value = (held_addr[1:0] == 2'd3) ? {16'd0, weight_read_data[15:0]} : weight_read_data;

    // Flag a weight access that is waited for but not in flight
    // The flag then clears, and the held access is performed again.
    wire weight_lost = weight_pending && !weight_request_pulse && !weight_busy;
    wire weight_answer = weight_pending && weight_done;
    wire any_fault = fault || weight_lost;

    // Raise the acknowledge and drop it after the request falls
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            ack_level <= 1'b0;
            weight_pending <= 1'b0;
            weight_request_pulse <= 1'b0;
        end else begin
            weight_request_pulse <= weight_go;
            if (weight_go) begin
                weight_pending <= 1'b1;
            end else if (weight_done || weight_lost) begin
                weight_pending <= 1'b0;
            end
            if (direct || weight_answer) begin
                ack_level <= 1'b1;
            end else if (!request_seen) begin
                ack_level <= 1'b0;
            end
        end
    end

    // Load the read data with the acknowledge
    wire clock_read;

    fde_clock_gate u_gate_read (
        .clk(clk),
        .enable(direct || weight_answer),
        .test_enable(scan_en),
        .gated_clk(clock_read)
    );

    always @(posedge clock_read) begin
        if (direct) begin
            read_data <= (held_we || address_weight) ? 32'd0 : read_value;
        end else begin
            read_data <= held_we ? 32'd0 : weight_value;
        end
    end

    // Sequence the frame
    // A controller fault ends the frame without frame_done, and the abort pulse of the next cycle returns every unit
    // to idle. A fault while not busy only sets the flag, so a start taken in that cycle still runs.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            busy_state <= 1'b0;
            frame_start_pulse <= 1'b0;
            frame_abort_pulse <= 1'b0;
        end else begin
            frame_start_pulse <= legal_start;
            frame_abort_pulse <= any_fault && busy_state;
            if (legal_start) begin
                busy_state <= 1'b1;
            end else if (frame_end || any_fault) begin
                busy_state <= 1'b0;
            end
        end
    end

    // Keep the sticky flags, set winning over clear
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            frame_done <= 1'b0;
            access_error <= 1'b0;
            config_error <= 1'b0;
            stream_error_flag <= 1'b0;
            fault_flag <= 1'b0;
        end else begin
            frame_done <= (frame_end && !any_fault) || (frame_done && !(status_write && held_wdata[1]) && !legal_start);
            access_error <= access_error_set || (access_error && !(status_write && held_wdata[2]));
            config_error <= config_error_set || (config_error && !(status_write && held_wdata[3]));
            stream_error_flag <= stream_error || (stream_error_flag && !(status_write && held_wdata[4]));
            fault_flag <= any_fault || (fault_flag && !(status_write && held_wdata[5]));
        end
    end

    // Count boxes and scoring events
    // Each counter is clocked only when it counts or clears, and its gate also opens during reset.
    wire box_counted = box_sent && (box_count != 16'hffff);
    wire clock_box_count;
    wire clock_score_cycles;
    wire clock_stage_evals;
    wire clock_stage_passes;
    wire clock_row_ends;

    fde_clock_gate u_gate_box_count (
        .clk(clk),
        .enable(box_counted || legal_start || !reset_n),
        .test_enable(scan_en),
        .gated_clk(clock_box_count)
    );

    fde_clock_gate u_gate_score_cycles (
        .clk(clk),
        .enable(count_cycle || legal_start || !reset_n),
        .test_enable(scan_en),
        .gated_clk(clock_score_cycles)
    );

    fde_clock_gate u_gate_stage_evals (
        .clk(clk),
        .enable(count_eval || legal_start || !reset_n),
        .test_enable(scan_en),
        .gated_clk(clock_stage_evals)
    );

    fde_clock_gate u_gate_stage_passes (
        .clk(clk),
        .enable(count_pass || legal_start || !reset_n),
        .test_enable(scan_en),
        .gated_clk(clock_stage_passes)
    );

    fde_clock_gate u_gate_row_ends (
        .clk(clk),
        .enable(count_row_end || legal_start || !reset_n),
        .test_enable(scan_en),
        .gated_clk(clock_row_ends)
    );

    always @(posedge clock_box_count or negedge reset_n) begin
        if (!reset_n) begin
            box_count <= 16'd0;
        end else if (legal_start) begin
            box_count <= 16'd0;
        end else begin
            box_count <= box_count + 16'd1;
        end
    end

    always @(posedge clock_score_cycles or negedge reset_n) begin
        if (!reset_n) begin
            score_cycles <= 32'd0;
        end else if (legal_start) begin
            score_cycles <= 32'd0;
        end else begin
            score_cycles <= score_cycles + 32'd1;
        end
    end

    always @(posedge clock_stage_evals or negedge reset_n) begin
        if (!reset_n) begin
            stage_evals <= 32'd0;
        end else if (legal_start) begin
            stage_evals <= 32'd0;
        end else begin
            stage_evals <= stage_evals + 32'd1;
        end
    end

    always @(posedge clock_stage_passes or negedge reset_n) begin
        if (!reset_n) begin
            stage_passes <= 32'd0;
        end else if (legal_start) begin
            stage_passes <= 32'd0;
        end else begin
            stage_passes <= stage_passes + 32'd1;
        end
    end

    always @(posedge clock_row_ends or negedge reset_n) begin
        if (!reset_n) begin
            row_ends <= 32'd0;
        end else if (legal_start) begin
            row_ends <= 32'd0;
        end else begin
            row_ends <= row_ends + 32'd1;
        end
    end

    // Form the interrupt level
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            interrupt_level <= 1'b0;
        end else begin
            interrupt_level <= irq_enable && (frame_done || access_error || config_error || stream_error_flag || fault_flag);
        end
    end

    // Gate the configuration clocks with their write strobes
    // Each gate also opens during reset, because a reset that is low from power-up has no falling edge, and in
    // simulation the clear of a register behind a closed gate would then never act.
    wire clock_ctrl;
    wire clock_width;
    wire clock_height;
    wire clock_shift;
    wire clock_threshold0;
    wire clock_threshold1;
    wire clock_threshold2;
    wire clock_threshold3;

    fde_clock_gate u_gate_ctrl (
        .clk(clk),
        .enable((config_write && address_ctrl) || !reset_n),
        .test_enable(scan_en),
        .gated_clk(clock_ctrl)
    );

    fde_clock_gate u_gate_width (
        .clk(clk),
        .enable((config_write && address_width) || !reset_n),
        .test_enable(scan_en),
        .gated_clk(clock_width)
    );

    fde_clock_gate u_gate_height (
        .clk(clk),
        .enable((config_write && address_height) || !reset_n),
        .test_enable(scan_en),
        .gated_clk(clock_height)
    );

    fde_clock_gate u_gate_shift (
        .clk(clk),
        .enable((config_write && address_shift) || !reset_n),
        .test_enable(scan_en),
        .gated_clk(clock_shift)
    );

    fde_clock_gate u_gate_threshold0 (
        .clk(clk),
        .enable((config_write && address_threshold && (held_addr[1:0] == 2'd0)) || !reset_n),
        .test_enable(scan_en),
        .gated_clk(clock_threshold0)
    );

    fde_clock_gate u_gate_threshold1 (
        .clk(clk),
        .enable((config_write && address_threshold && (held_addr[1:0] == 2'd1)) || !reset_n),
        .test_enable(scan_en),
        .gated_clk(clock_threshold1)
    );

    fde_clock_gate u_gate_threshold2 (
        .clk(clk),
        .enable((config_write && address_threshold && (held_addr[1:0] == 2'd2)) || !reset_n),
        .test_enable(scan_en),
        .gated_clk(clock_threshold2)
    );

    fde_clock_gate u_gate_threshold3 (
        .clk(clk),
        .enable((config_write && address_threshold && (held_addr[1:0] == 2'd3)) || !reset_n),
        .test_enable(scan_en),
        .gated_clk(clock_threshold3)
    );

    // Load the configuration registers
    always @(posedge clock_ctrl or negedge reset_n) begin
        if (!reset_n) begin
            levels <= 4'd0;
            stages <= 3'd0;
            irq_enable <= 1'b0;
        end else begin
            levels <= held_wdata[3:0];
            stages <= held_wdata[6:4];
            irq_enable <= held_wdata[8];
        end
    end

    always @(posedge clock_width or negedge reset_n) begin
        if (!reset_n) begin
            width <= 9'd0;
        end else begin
            width <= held_wdata[8:0];
        end
    end

    always @(posedge clock_height or negedge reset_n) begin
        if (!reset_n) begin
            height <= 8'd0;
        end else begin
            height <= held_wdata[7:0];
        end
    end

    always @(posedge clock_shift or negedge reset_n) begin
        if (!reset_n) begin
            shift <= 4'd0;
        end else begin
            shift <= held_wdata[3:0];
        end
    end

    always @(posedge clock_threshold0 or negedge reset_n) begin
        if (!reset_n) begin
            threshold0 <= 24'd0;
        end else begin
            threshold0 <= held_wdata[23:0];
        end
    end

    always @(posedge clock_threshold1 or negedge reset_n) begin
        if (!reset_n) begin
            threshold1 <= 24'd0;
        end else begin
            threshold1 <= held_wdata[23:0];
        end
    end

    always @(posedge clock_threshold2 or negedge reset_n) begin
        if (!reset_n) begin
            threshold2 <= 24'd0;
        end else begin
            threshold2 <= held_wdata[23:0];
        end
    end

    always @(posedge clock_threshold3 or negedge reset_n) begin
        if (!reset_n) begin
            threshold3 <= 24'd0;
        end else begin
            threshold3 <= held_wdata[23:0];
        end
    end

    // Drive the clk side outputs
    assign busy = busy_state;
    assign frame_start = frame_start_pulse;
    assign frame_abort = frame_abort_pulse;
    assign cfg_levels = levels;
    assign cfg_stages = stages;
    assign cfg_width = width;
    assign cfg_height = height;
    assign cfg_shift = shift;
    assign cfg_thresholds = {threshold3, threshold2, threshold1, threshold0};
    assign weight_request = weight_request_pulse;
    assign weight_write = held_we;
    assign weight_address = held_addr[7:0];
    assign weight_write_data = held_wdata;

endmodule
