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

    // Synchronize assertion as well as release, so that every register of the domain clears on the same edge
    // and none changes between edges while a transfer or an SRAM access is under way.
    always @(posedge clk) begin
        stage1 <= reset_in_n;
        stage2 <= stage1;
    end

    // Take the port directly in test mode, so that shifting cannot reset the chains.
    assign reset_out_n = test_mode ? reset_in_n : stage2;

    // Give the synchronized reset alone to logic that holds a port low
    // It passes no bypass, so the port follows a clocked path in every mode and never the reset input. The first
    // stage feeds stage2 alone, as a synchronizer must, so the ports take stage2 itself.
    assign synchronized_n = stage2;

endmodule
