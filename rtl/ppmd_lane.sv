module ppmd_lane (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [1:0] count,
    input  logic [7:0] weight,
    output logic [9:0] product
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= '0;
        end else begin
            product <= count * weight;
        end
    end

endmodule
