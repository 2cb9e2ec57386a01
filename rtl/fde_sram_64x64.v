// SRAM wrapper, 64x64
module fde_sram_64x64 (
    input  wire         clk,
    input  wire         select,
    input  wire         write,
    input  wire [5:0]   address,
    input  wire [63:0]  write_data,
    input  wire [63:0]  write_mask,
    output wire [63:0]  read_data
);

    // Tie the BIST port off and keep read and write apart, so no access is a write-through.
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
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
        .A_BIST_ADDR({6{1'b0}}),
        .A_BIST_DIN({64{1'b0}}),
        .A_BIST_BM({64{1'b0}})
    );

endmodule
