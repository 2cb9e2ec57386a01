// Gate and SRAM enable duty of the scoring datapath
module power_duty;

    longint cycles = 0;
    longint issues = 0;
    longint unread_issues = 0;
    longint uncaptured_columns = 0;
    longint enables [string];
    bit     read_before = 1'b0;

    task automatic count(input string name, input logic enable);
        if (!enables.exists(name))
            enables[name] = 0;
        if (enable === 1'b1)
            enables[name]++;
    endtask

    // Judge the enables once the core has been in reset, because a run may start from random state
    int  core_resets = 0;
    bit  core_armed = 1'b0;

    always @(posedge fde_tb.dut.clk) begin
        if (!fde_tb.dut.rst_n)
            core_resets <= core_resets + 1;
        else if (core_resets >= 3)
            core_armed <= 1'b1;
    end

    // Count each enable on the rising clk edge that it controls
    always @(posedge fde_tb.dut.clk) begin
        cycles++;
        if (fde_tb.dut.u_cascade.issue | fde_tb.dut.u_cascade.restart)
            issues++;

        // Flag an issue without a weight read, and a captured column without a read in the cycle before
        if ((fde_tb.dut.u_cascade.issue | fde_tb.dut.u_cascade.restart) & fde_tb.dut.busy &
            ~fde_tb.dut.u_weights.score_read & core_armed) begin
            unread_issues++;
            if (unread_issues <= 5)
                $display("DUTY issue without a weight read at %0.3f ns", $realtime);
        end
        if (fde_tb.dut.u_cascade.column_valid & ~read_before & core_armed) begin
            uncaptured_columns++;
            if (uncaptured_columns <= 5)
                $display("DUTY captured column without a read at %0.3f ns", $realtime);
        end
        read_before = fde_tb.dut.u_weights.select_a & fde_tb.dut.u_weights.select_b;

        count("sram u_weights.u_weights_a", fde_tb.dut.u_weights.select_a);
        count("sram u_weights.u_weights_b", fde_tb.dut.u_weights.select_b);
        count("sram u_feature.u_feature_a", fde_tb.dut.u_feature.select_a);
        count("sram u_feature.u_feature_b", fde_tb.dut.u_feature.select_b);
        count("gate u_mac.u_gate_products", fde_tb.dut.u_mac.u_gate_products.enable);
        count("gate u_mac.u_gate_sum", fde_tb.dut.u_mac.u_gate_sum.enable);
        count("gate u_weights.u_gate_weights", fde_tb.dut.u_weights.u_gate_weights.enable);
        count("gate u_weights.u_gate_access", fde_tb.dut.u_weights.u_gate_access.enable);
        count("gate u_weights.u_gate_result", fde_tb.dut.u_weights.u_gate_result.enable);
        count("gate u_columns.u_gate_select", fde_tb.dut.u_columns.u_gate_select.enable);
        count("gate u_columns.u_gate_request", fde_tb.dut.u_columns.u_gate_request.enable);
        count("gate u_columns.u_gate_level", fde_tb.dut.u_columns.u_gate_level.enable);
        count("gate u_feature.u_gate_capture", fde_tb.dut.u_feature.u_gate_capture.enable);
        count("gate u_feature.u_gate_position", fde_tb.dut.u_feature.u_gate_position.enable);
        count("gate u_feature.u_gate_head", fde_tb.dut.u_feature.u_gate_head.enable);
        count("gate u_feature.u_gate_tail", fde_tb.dut.u_feature.u_gate_tail.enable);
        count("gate u_feature.u_gate_rows", fde_tb.dut.u_feature.u_gate_rows.enable);
    end

    final begin
        $display("DUTY cycles %0d, issues %0d (%0.2f%%)", cycles, issues, 100.0 * issues / cycles);
        foreach (enables[name])
            $display("DUTY %s %0d (%0.2f%%)", name, enables[name], 100.0 * enables[name] / cycles);
        $display("DUTY %s: %0d issues without a weight read, %0d captured columns without one",
                 (unread_issues == 0 && uncaptured_columns == 0) ? "PASS" : "FAIL", unread_issues, uncaptured_columns);
    end

endmodule
