// Clock gate model for scan simulation
module sg13g2_slgcp_1 (GCLK, CLK, GATE, SCE);
    output GCLK;
    input  CLK;
    input  GATE;
    input  SCE;

    reg enable;

    // Latch the enables while the clock is low
    always @(CLK or GATE or SCE)
        if (!CLK)
            enable <= GATE | SCE;

    assign GCLK = CLK & enable;
endmodule
