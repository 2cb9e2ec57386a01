// SRAM wrapper, 256x16
module fde_sram_256x16 (
    input  wire         clk,
    input  wire         select,
    input  wire         write,
    input  wire [7:0]   address,
    input  wire [15:0]  write_data,
    input  wire [15:0]  write_mask,
    output wire [15:0]  read_data
);

    // Tie the BIST port off and keep read and write apart, so no access is a write-through.
    RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(select),
        .A_WEN(write),
        .A_REN(~write),
        .A_ADDR(address),
        .A_DIN(write_data),
        .A_DLY(1'b1),
        .A_DOUT(read_data),
        .A_BM(write_mask),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR({8{1'b0}}),
        .A_BIST_DIN({16{1'b0}}),
        .A_BIST_BM({16{1'b0}})
    );

endmodule
