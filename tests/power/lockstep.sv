// Lockstep against release 1.1
module power_lockstep;

    wire         pix_tready;
    wire [63:0]  box_tdata;
    wire         box_tvalid;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire         irq;
    wire [15:0]  scan_out;

    // Drive the reference from the inputs of the design under test
    reference_fde reference (
        .clk(fde_tb.dut.clk),
        .rst_n(fde_tb.dut.rst_n),
        .pclk(fde_tb.dut.pclk),
        .prst_n(fde_tb.dut.prst_n),
        .pix_tdata(fde_tb.dut.pix_tdata),
        .pix_tvalid(fde_tb.dut.pix_tvalid),
        .pix_tready(pix_tready),
        .pix_tuser(fde_tb.dut.pix_tuser),
        .pix_tlast(fde_tb.dut.pix_tlast),
        .box_tdata(box_tdata),
        .box_tvalid(box_tvalid),
        .box_tready(fde_tb.dut.box_tready),
        .reg_req(fde_tb.dut.reg_req),
        .reg_we(fde_tb.dut.reg_we),
        .reg_addr(fde_tb.dut.reg_addr),
        .reg_wdata(fde_tb.dut.reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .irq(irq),
        .test_mode(fde_tb.dut.test_mode),
        .scan_en(fde_tb.dut.scan_en),
        .scan_in(fde_tb.dut.scan_in),
        .scan_out(scan_out)
    );

    // Start comparing once each domain has been in reset for three edges, because the run may start from random state
    int  core_resets = 0;
    int  periph_resets = 0;
    bit  core_armed = 0;
    bit  periph_armed = 0;
    longint core_checks = 0;
    longint periph_checks = 0;
    longint mismatches = 0;

    always @(posedge fde_tb.dut.clk) begin
        if (!fde_tb.dut.rst_n)
            core_resets <= core_resets + 1;
        else if (core_resets >= 3)
            core_armed <= 1'b1;
    end

    always @(posedge fde_tb.dut.pclk) begin
        if (!fde_tb.dut.prst_n)
            periph_resets <= periph_resets + 1;
        else if (periph_resets >= 3)
            periph_armed <= 1'b1;
    end

    task automatic mismatch(input string name);
        mismatches++;
        if (mismatches <= 10)
            $display("LOCKSTEP MISMATCH %s at %0.3f ns", name, $realtime);
    endtask

    // Compare the clk outputs and the state behind the register map at each falling edge
    always @(negedge fde_tb.dut.clk) begin
        if (core_armed && periph_armed) begin
            core_checks++;
            if (pix_tready !== fde_tb.dut.pix_tready) mismatch("pix_tready");
            if (box_tvalid !== fde_tb.dut.box_tvalid) mismatch("box_tvalid");
            if (box_tdata !== fde_tb.dut.box_tdata) mismatch("box_tdata");
            if (reference.u_regs.busy_state !== fde_tb.dut.u_regs.busy_state) mismatch("busy");
            if (reference.u_regs.frame_done !== fde_tb.dut.u_regs.frame_done) mismatch("frame_done");
            if (reference.u_regs.fault_flag !== fde_tb.dut.u_regs.fault_flag) mismatch("fault_flag");
            if (reference.u_regs.box_count !== fde_tb.dut.u_regs.box_count) mismatch("box_count");
            if (reference.u_regs.score_cycles !== fde_tb.dut.u_regs.score_cycles) mismatch("score_cycles");
            if (reference.u_regs.stage_evals !== fde_tb.dut.u_regs.stage_evals) mismatch("stage_evals");
            if (reference.u_regs.stage_passes !== fde_tb.dut.u_regs.stage_passes) mismatch("stage_passes");
            if (reference.u_regs.row_ends !== fde_tb.dut.u_regs.row_ends) mismatch("row_ends");
            if (reference.u_cascade.state !== fde_tb.dut.u_cascade.state) mismatch("cascade state");
            if (reference.u_cascade.acc !== fde_tb.dut.u_cascade.acc) mismatch("acc");
            if (reference.u_cascade.decision_score !== fde_tb.dut.u_cascade.decision_score) mismatch("decision_score");
            if (reference.u_feature.rows_written !== fde_tb.dut.u_feature.rows_written) mismatch("rows_written");
            if (reference.u_weights.weight_read_data !== fde_tb.dut.u_weights.weight_read_data)
                mismatch("weight_read_data");
        end
    end

    // Compare the pclk outputs
    always @(negedge fde_tb.dut.pclk) begin
        if (core_armed && periph_armed) begin
            periph_checks++;
            if (reg_ack !== fde_tb.dut.reg_ack) mismatch("reg_ack");
            if (reg_rdata !== fde_tb.dut.reg_rdata) mismatch("reg_rdata");
            if (irq !== fde_tb.dut.irq) mismatch("irq");
            if (scan_out !== fde_tb.dut.scan_out) mismatch("scan_out");
        end
    end

    final begin
        $display("LOCKSTEP %s: %0d clk and %0d pclk compares, %0d mismatches",
                 (mismatches == 0 && core_checks > 0 && periph_checks > 0) ? "PASS" : "FAIL",
                 core_checks, periph_checks, mismatches);
    end

endmodule
