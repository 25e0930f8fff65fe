module ppmd_adder_tree #(
    parameter int LANES = 64
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic [LANES*10-1:0]      products,
    output logic [LANES/16*14-1:0]   group_sums
);

    localparam int QUADS = LANES / 4;
    localparam int GROUPS = LANES / 16;

    logic [QUADS*12-1:0] quad_sums;

    // sums of four products
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quad_sums <= '0;
        end else begin
            for (int q = 0; q < QUADS; q++) begin
                quad_sums[q*12 +: 12] <= 12'(products[(4*q)*10 +: 10])
                                       + 12'(products[(4*q+1)*10 +: 10])
                                       + 12'(products[(4*q+2)*10 +: 10])
                                       + 12'(products[(4*q+3)*10 +: 10]);
            end
        end
    end

    // sums of four quads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_sums <= '0;
        end else begin
            for (int g = 0; g < GROUPS; g++) begin
                group_sums[g*14 +: 14] <= 14'(quad_sums[(4*g)*12 +: 12])
                                        + 14'(quad_sums[(4*g+1)*12 +: 12])
                                        + 14'(quad_sums[(4*g+2)*12 +: 12])
                                        + 14'(quad_sums[(4*g+3)*12 +: 12]);
            end
        end
    end

endmodule
