// Lockstep of the head against release 1.1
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
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // Head outputs
    wire         head_pix_tready;
    wire [63:0]  head_box_tdata;
    wire         head_box_tvalid;
    wire         head_reg_ack;
    wire [31:0]  head_reg_rdata;
    wire         head_irq;
    wire [15:0]  head_scan_out;

    // Release 1.1 outputs
    wire         ref_pix_tready;
    wire [63:0]  ref_box_tdata;
    wire         ref_box_tvalid;
    wire         ref_reg_ack;
    wire [31:0]  ref_reg_rdata;
    wire         ref_irq;
    wire [15:0]  ref_scan_out;

    head_fde #(.LANES(LANES)) u_head (
        .clk(clk),
        .rst_n(rst_n),
        .pclk(pclk),
        .prst_n(prst_n),
        .pix_tdata(pix_tdata),
        .pix_tvalid(pix_tvalid),
        .pix_tready(head_pix_tready),
        .pix_tuser(pix_tuser),
        .pix_tlast(pix_tlast),
        .box_tdata(head_box_tdata),
        .box_tvalid(head_box_tvalid),
        .box_tready(box_tready),
        .reg_req(reg_req),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(head_reg_ack),
        .reg_rdata(head_reg_rdata),
        .irq(head_irq),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(head_scan_out)
    );

    ref_fde #(.LANES(LANES)) u_ref (
        .clk(clk),
        .rst_n(rst_n),
        .pclk(pclk),
        .prst_n(prst_n),
        .pix_tdata(pix_tdata),
        .pix_tvalid(pix_tvalid),
        .pix_tready(ref_pix_tready),
        .pix_tuser(pix_tuser),
        .pix_tlast(pix_tlast),
        .box_tdata(ref_box_tdata),
        .box_tvalid(ref_box_tvalid),
        .box_tready(box_tready),
        .reg_req(reg_req),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(ref_reg_ack),
        .reg_rdata(ref_reg_rdata),
        .irq(ref_irq),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(ref_scan_out)
    );

    assign pix_tready = head_pix_tready;
    assign box_tdata = head_box_tdata;
    assign box_tvalid = head_box_tvalid;
    assign reg_ack = head_reg_ack;
    assign reg_rdata = head_reg_rdata;
    assign irq = head_irq;
    assign scan_out = head_scan_out;

    // Give the head the start state of release 1.1
    // Registers without reset, SRAM contents and gate latches start at random values, one draw for each variable, so
    // the two copies would start apart. The generated file copies every state variable that both copies hold under
    // one name and width from the 1.1 copy into the head at time zero, before the first edge of either clock.
    `include "lockstep_start_state.svh"

    // Compare every output at every edge of both clocks
    // A synchronizer that starts in reset clears 1.1's offer and ready registers only at the first clk edge in
    // simulation, whereas the head's reset masks box_tvalid, box_tdata and pix_tready at once, so the three are
    // compared from that edge on.
    bit clk_risen = 1'b0;

    task automatic compare(input string clock_edge);
        if (clk_risen && head_pix_tready !== ref_pix_tready)
            $fatal(1, "lockstep: MISMATCH at %0.3f ns (%s): pix_tready head %b, release 1.1 %b",
                   $realtime, clock_edge, head_pix_tready, ref_pix_tready);
        if (clk_risen && head_box_tdata !== ref_box_tdata)
            $fatal(1, "lockstep: MISMATCH at %0.3f ns (%s): box_tdata head %h, release 1.1 %h",
                   $realtime, clock_edge, head_box_tdata, ref_box_tdata);
        if (clk_risen && head_box_tvalid !== ref_box_tvalid)
            $fatal(1, "lockstep: MISMATCH at %0.3f ns (%s): box_tvalid head %b, release 1.1 %b",
                   $realtime, clock_edge, head_box_tvalid, ref_box_tvalid);
        if (head_reg_ack !== ref_reg_ack)
            $fatal(1, "lockstep: MISMATCH at %0.3f ns (%s): reg_ack head %b, release 1.1 %b",
                   $realtime, clock_edge, head_reg_ack, ref_reg_ack);
        if (head_reg_rdata !== ref_reg_rdata)
            $fatal(1, "lockstep: MISMATCH at %0.3f ns (%s): reg_rdata head %h, release 1.1 %h",
                   $realtime, clock_edge, head_reg_rdata, ref_reg_rdata);
        if (head_irq !== ref_irq)
            $fatal(1, "lockstep: MISMATCH at %0.3f ns (%s): irq head %b, release 1.1 %b",
                   $realtime, clock_edge, head_irq, ref_irq);
        if (head_scan_out !== ref_scan_out)
            $fatal(1, "lockstep: MISMATCH at %0.3f ns (%s): scan_out head %h, release 1.1 %h",
                   $realtime, clock_edge, head_scan_out, ref_scan_out);
    endtask

    longint unsigned clk_edges = 0;
    longint unsigned pclk_edges = 0;

    always @(posedge clk or negedge clk) begin
        compare(clk ? "clk rising" : "clk falling");
        clk_edges = clk_edges + 1;
        if (clk)
            clk_risen = 1'b1;
    end

    always @(posedge pclk or negedge pclk) begin
        compare(pclk ? "pclk rising" : "pclk falling");
        pclk_edges = pclk_edges + 1;
    end

    // Report the compared edges, so that a run that compared nothing shows
    final $display("lockstep: %0d clk edges and %0d pclk edges compared", clk_edges, pclk_edges);

endmodule
