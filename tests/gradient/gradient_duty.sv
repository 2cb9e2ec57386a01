// Duty of the gradient's clock gates
module gradient_duty #(
    parameter int GATES = 1
) (
    input  logic             clk,
    input  logic [GATES-1:0] enables
);

    longint cycles = 0;
    longint high [GATES];

    initial begin
        for (int gate = 0; gate < GATES; gate++) begin
            high[gate] = 0;
        end
    end

    // Count the clk cycles with each enable high
    always @(posedge clk) begin
        cycles <= cycles + 1;
        for (int gate = 0; gate < GATES; gate++) begin
            if (enables[gate]) begin
                high[gate] <= high[gate] + 1;
            end
        end
    end

    final begin
        for (int gate = 0; gate < GATES; gate++) begin
            $display("DUTY %0d %0d %0d", gate, high[gate], cycles);
        end
    end

endmodule
