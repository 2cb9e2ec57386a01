// Line SRAM wrapper as a black box for the proof
(* blackbox *)
module fde_sram_256x16 (
    input  wire        clk,
    input  wire        select,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [15:0] write_data,
    input  wire [15:0] write_mask,
    output wire [15:0] read_data
);
endmodule
