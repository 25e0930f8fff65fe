module ppmd_estimator_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        valid,
    input  logic        first,
    input  logic        last,
    input  logic        shift,
    input  logic [1:0]  count,
    input  logic [7:0]  posterior,
    input  logic [9:0]  triple,
    input  logic [13:0] chain_e,
    input  logic [5:0]  chain_t,
    output logic [13:0] sum_e,
    output logic [5:0]  sum_t
);

    logic [13:0] acc_e;
    logic [5:0]  acc_t;
    logic [9:0]  product;
    logic [13:0] next_e;
    logic [5:0]  next_t;
    logic        acc_clk;
    logic        sum_clk;

    // posterior times a two-bit count, with three times the posterior shared by all lanes
    assign product = count[1] ? (count[0] ? triple : {1'b0, posterior, 1'b0})
                   : {2'b0, posterior & {8{count[0]}}};

    assign next_e = (first ? 14'd0 : acc_e) + {4'd0, product};
    assign next_t = (first ? 6'd0 : acc_t) + {4'd0, count};

    // running sums
    ppmd_clock_gate u_gate_acc (
        .clk         (clk),
        .enable      (valid),
        .test_enable (scan_en),
        .gated_clk   (acc_clk)
    );

    always_ff @(posedge acc_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_e <= '0;
            acc_t <= '0;
        end else begin
            acc_e <= next_e;
            acc_t <= next_t;
        end
    end

    // Finished sums leave through the chain toward lane 0, one lane a cycle.
    // The chain is clocked for the 16 cycles after each last slot, which
    // leaves it all zero, as it would be if it shifted on.
    ppmd_clock_gate u_gate_sum (
        .clk         (clk),
        .enable      (last | shift),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_e <= '0;
            sum_t <= '0;
        end else if (last) begin
            sum_e <= next_e;
            sum_t <= next_t;
        end else begin
            sum_e <= chain_e;
            sum_t <= chain_t;
        end
    end

endmodule
