module ppmd_est_forget (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [3:0]  f,
    input  logic [15:0] mean,
    input  logic [15:0] target,
    output logic [15:0] updated
);

    logic [18:0] step;
    logic [15:0] held_mean;

    // (2 (x - m) + 2^F) >>> (F + 1) is the rounded (x - m) >>> F, and x - m itself at F = 0.
    // The result always lies between m and x, so it needs no clamp.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= '0;
            held_mean <= '0;
        end else begin
            step <= {2'd0, target, 1'b0} - {2'd0, mean, 1'b0} + (19'd1 << f);
            held_mean <= mean;
        end
    end

    assign updated = held_mean + 16'($signed(step) >>> ({1'b0, f} + 5'd1));

endmodule
