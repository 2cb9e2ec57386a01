// Reset synchronizer
module fde_reset_sync (
    input  wire clk,
    input  wire reset_in_n,
    input  wire test_mode,
    output wire reset_out_n,
    output wire synchronized_n
);

    reg stage1;
    reg stage2;
    reg port_stage;

    // Synchronize assertion as well as release, so that every register of the domain clears on the same edge
    // and none changes between edges while a transfer or an SRAM access is under way.
    always @(posedge clk) begin
        stage1 <= reset_in_n;
        stage2 <= stage1;
    end

    // Take the port directly in test mode, so that shifting cannot reset the chains.
    assign reset_out_n = test_mode ? reset_in_n : stage2;

    // Give logic that holds a port low a second stage of its own
    // It passes no bypass, so the port follows a clocked path in every mode and never the reset input. A stage of
    // its own keeps the ports' gates off the reset tree's root, whose load slowed every clear by 0.6 ns when
    // stage2 drove both. It falls on the same edge as stage2 and rises one edge after it, when the domain has left
    // reset and every port register is still clear, and its input differs from stage2's so that synthesis keeps
    // both.
    always @(posedge clk) begin
        port_stage <= stage1 & stage2;
    end
    assign synchronized_n = port_stage;

endmodule
