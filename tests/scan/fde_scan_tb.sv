// Scan shift bench of the fde netlist
`timescale 1ns/1ps

module fde_scan_tb;

    localparam int CHAINS = 16;
    localparam int MAX_LENGTH = 4000;
    localparam int EXTRA = 256;
    localparam real PERIOD = 20.0;

    logic         clk = 1'b0;
    logic         pclk = 1'b0;
    logic         rst_n = 1'b1;
    logic         prst_n = 1'b1;
    logic         test_mode = 1'b1;
    logic         scan_en = 1'b1;
    logic [15:0]  scan_in = 16'h0000;
    wire  [15:0]  scan_out;
    wire          pix_tready;
    wire  [63:0]  box_tdata;
    wire          box_tvalid;
    wire          reg_ack;
    wire  [31:0]  reg_rdata;
    wire          irq;

    // Functional inputs stay low in shift mode
    fde dut (
        .clk(clk),
        .rst_n(rst_n),
        .pclk(pclk),
        .prst_n(prst_n),
        .pix_tdata(16'h0000),
        .pix_tvalid(1'b0),
        .pix_tready(pix_tready),
        .pix_tuser(1'b0),
        .pix_tlast(1'b0),
        .box_tdata(box_tdata),
        .box_tvalid(box_tvalid),
        .box_tready(1'b0),
        .reg_req(1'b0),
        .reg_we(1'b0),
        .reg_addr(10'h000),
        .reg_wdata(32'h00000000),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .irq(irq),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    int length [CHAINS];
    int inverted [CHAINS];
    bit pattern [CHAINS][];
    bit seen [CHAINS][];
    int cycles;
    int failures;

    // Find the delay at which the output repeats the input over the whole run
    function automatic int delay_of(int chain);
        bit match;
        for (int delay = 1; delay < cycles - EXTRA / 2; delay++) begin
            match = 1'b1;
            for (int cycle = delay; cycle < cycles && match; cycle++)
                if (seen[chain][cycle] != (pattern[chain][cycle - delay] ^ (inverted[chain] != 0)))
                    match = 1'b0;
            if (match)
                return delay;
        end
        return -1;
    endfunction

    initial begin
        int longest = 0;
        int seed = 1;
        int delay;
        string name;

        // Read the traced chain lengths
        for (int chain = 0; chain < CHAINS; chain++) begin
            name = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(name, length[chain])) begin
                $display("scan: no length given for chain %0d", chain);
                $display("scan: FAIL");
                $finish;
            end
            name = $sformatf("inverted%0d=%%d", chain);
            if (!$value$plusargs(name, inverted[chain]))
                inverted[chain] = 0;
            longest = length[chain] > longest ? length[chain] : longest;
        end
        void'($value$plusargs("seed=%d", seed));
        cycles = (longest > 0 ? longest : MAX_LENGTH) + EXTRA;
        $display("scan: shifting %0d cycles through %0d chains, seed %0d", cycles, CHAINS, seed);

        // Draw one random pattern a chain
        void'($urandom(seed));
        for (int chain = 0; chain < CHAINS; chain++) begin
            pattern[chain] = new[cycles];
            seen[chain] = new[cycles];
            foreach (pattern[chain][cycle])
                pattern[chain][cycle] = 1'($urandom);
        end

        // Shift with both clocks, sampling scan_out ahead of each rising edge
        #(PERIOD / 2);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = pattern[chain][cycle];
            #(PERIOD / 4);
            for (int chain = 0; chain < CHAINS; chain++)
                seen[chain][cycle] = scan_out[chain];
            #(PERIOD / 4);
            clk = 1'b1;
            pclk = 1'b1;
            #(PERIOD / 2);
            clk = 1'b0;
            pclk = 1'b0;
            if (cycle % 1000 == 999)
                $display("scan: %0d cycles shifted", cycle + 1);
        end

        // Judge each chain by the delay it shows
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            delay = delay_of(chain);
            if (length[chain] > 0 && delay == length[chain]) begin
                $display("scan: chain %0d pass, pattern arrives after %0d cycles, the traced length", chain, delay);
            end else if (delay < 0) begin
                $display("scan: chain %0d FAIL, pattern arrives at no delay, traced length %0d", chain, length[chain]);
                failures++;
            end else begin
                $display("scan: chain %0d FAIL, pattern arrives after %0d cycles, traced length %0d", chain, delay, length[chain]);
                failures++;
            end
        end
        $display("scan: %0d of %0d chains failed", failures, CHAINS);
        if (failures == 0)
            $display("scan: PASS");
        else
            $display("scan: FAIL");
        $finish;
    end

endmodule
