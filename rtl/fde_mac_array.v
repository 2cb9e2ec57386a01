// Scoring array
module fde_mac_array #(
    parameter LANES = 14
) (
    input  wire                 clk,
    input  wire                 scan_en,
    input  wire                 column_valid,   // the column select register takes an issued column
    input  wire [8*LANES-1:0]   column,         // unsigned features, lane l in bits 8l+7:8l
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                 column_half,    // the column holds lanes 7-13 (LANES = 7)
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [111:0]         weights,        // signed weights of all 14 lanes
    output reg  [19:0]          column_sum
);

    // Follow the issued column through the array
    reg column_loaded;
    reg products_loaded;

    always @(posedge clk) begin
        column_loaded <= column_valid;
        products_loaded <= column_loaded;
    end

    // Pick the weights of the lanes in this column
    wire [8*LANES-1:0] lane_weights;

    generate
        if (LANES == 14) begin : full_weights
            assign lane_weights = weights;
        end else begin : half_weights
            assign lane_weights = column_half ? weights[111:56] : weights[55:0];
        end
    endgenerate

    // Gate the products and the sum on the cycles of an issued column. A column that the controller kills is
    // still multiplied, because its kill is the loop's decision, which stays off every gate enable.
    wire products_clk;
    wire sum_clk;

    fde_clock_gate u_gate_products (
        .clk(clk),
        .enable(column_loaded),
        .test_enable(scan_en),
        .gated_clk(products_clk)
    );

    fde_clock_gate u_gate_sum (
        .clk(clk),
        .enable(products_loaded),
        .test_enable(scan_en),
        .gated_clk(sum_clk)
    );

    // Multiply each lane in t+2
    reg [16*LANES-1:0] products;
    integer lane;
    integer term;

    always @(posedge products_clk) begin
        for (lane = 0; lane < LANES; lane = lane + 1)
            products[16 * lane +: 16] <= $signed({1'b0, column[8 * lane +: 8]}) * $signed(lane_weights[8 * lane +: 8]);
    end

    // Sum the products in t+3
    reg [19:0] total;

    always @* begin
        total = 20'd0;
        for (term = 0; term < LANES; term = term + 1)
            total = total + {{4{products[16 * term + 15]}}, products[16 * term +: 16]};
    end

    always @(posedge sum_clk) begin
        column_sum <= total;
    end

endmodule
