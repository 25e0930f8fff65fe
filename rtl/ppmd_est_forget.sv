module ppmd_est_forget (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        valid,
    input  logic [3:0]  f,
    input  logic [15:0] mean,
    input  logic [15:0] target,
    output logic [15:0] updated
);

    logic [16:0] diff;
    logic [15:0] held_mean;
    logic [17:0] step;
    logic        operand_clk;

    ppmd_clock_gate u_gate_operand (
        .clk         (clk),
        .enable      (valid),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            diff <= '0;
            held_mean <= '0;
        end else begin
            diff <= {1'b0, target} - {1'b0, mean};
            held_mean <= mean;
        end
    end

    // m + ((x - m + 2^(F-1)) >>> F) is (2m + 1 + (2 (x - m) >>> F)) >> 1, which also
    // gives x at F = 0. The result lies between m and x, so it needs no clamp.
    assign step = $signed({diff, 1'b0}) >>> f;
    assign updated = 16'(({1'b0, held_mean, 1'b1} + step) >> 1);

endmodule
