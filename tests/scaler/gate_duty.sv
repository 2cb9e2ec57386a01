// Clock gate duty probe

module fde_gate_duty (
    input wire clk,
    input wire enable,
    input wire test_enable
);

    longint unsigned cycles = 0;
    longint unsigned open_cycles = 0;

    // Count the edges on which the gate passes the clock
    always @(posedge clk) begin
        cycles <= cycles + 1;
        if (enable || test_enable) begin
            open_cycles <= open_cycles + 1;
        end
    end

    final begin
        $display("DUTY %m %0d of %0d cycles %0.4f", open_cycles, cycles,
            (cycles == 0) ? 0.0 : real'(open_cycles) / real'(cycles));
    end

endmodule

bind fde_clock_gate fde_gate_duty u_duty (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable)
);
