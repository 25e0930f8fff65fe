module ppmd_est_batch (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [3:0]  k,
    input  logic        in_valid,
    input  logic [15:0] in_s,
    input  logic [15:0] in_b,
    input  logic [17:0] in_e,
    input  logic [13:0] in_t,
    output logic        out_valid,
    output logic [15:0] out_s,
    output logic [15:0] out_b,
    output logic [15:0] out_xs,
    output logic [15:0] out_xb
);

    logic [3:0]  valid;
    logic [15:0] s [4];
    logic [15:0] b [4];
    logic [17:0] e [3];
    logic [21:0] diff;
    logic [26:0] diff17;
    logic [34:0] diff4369;
    logic [24:0] scaled;
    logic [15:0] xb;
    logic [23:0] es;
    logic [24:0] signal;

    logic        moving;
    logic [3:0]  stage_valid;
    logic        s_clk;
    logic        b_clk;
    logic        e_clk;
    logic [3:0]  difference_clk;
    logic        result_clk;

    assign diff4369 = {8'd0, diff17} + {diff17, 8'd0};
    assign signal = {1'b0, es} - {9'd0, xb};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
            out_valid <= 1'b0;
        end else begin
            valid <= {valid[2:0], in_valid};
            out_valid <= valid[3];
        end
    end

    // The delay lines shift whenever any of their stages takes data, since
    // each array sits behind one clock. That covers every step of a valid
    // word, so the words arrive as they would with a free-running clock.
    assign moving = in_valid | (|valid[2:0]);

    ppmd_clock_gate u_gate_s (
        .clk         (clk),
        .enable      (moving),
        .test_enable (scan_en),
        .gated_clk   (s_clk)
    );

    ppmd_clock_gate u_gate_b (
        .clk         (clk),
        .enable      (moving),
        .test_enable (scan_en),
        .gated_clk   (b_clk)
    );

    ppmd_clock_gate u_gate_e (
        .clk         (clk),
        .enable      (moving),
        .test_enable (scan_en),
        .gated_clk   (e_clk)
    );

    always_ff @(posedge s_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 4; i++) begin
                s[i] <= '0;
            end
        end else begin
            s[0] <= in_s;
            for (int i = 1; i < 4; i++) begin
                s[i] <= s[i - 1];
            end
        end
    end

    always_ff @(posedge b_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 4; i++) begin
                b[i] <= '0;
            end
        end else begin
            b[0] <= in_b;
            for (int i = 1; i < 4; i++) begin
                b[i] <= b[i - 1];
            end
        end
    end

    always_ff @(posedge e_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 3; i++) begin
                e[i] <= '0;
            end
        end else begin
            e[0] <= in_e;
            for (int i = 1; i < 3; i++) begin
                e[i] <= e[i - 1];
            end
        end
    end

    // difference and scaling, one gate a stage
    assign stage_valid = {valid[2:0], in_valid};

    for (genvar i = 0; i < 4; i++) begin : difference_gate
        ppmd_clock_gate u_gate (
            .clk         (clk),
            .enable      (stage_valid[i]),
            .test_enable (scan_en),
            .gated_clk   (difference_clk[i])
        );
    end

    // T * 256 - E is never negative, since every posterior is below 256
    always_ff @(posedge difference_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            diff <= '0;
        end else begin
            diff <= {in_t, 8'd0} - {4'd0, in_e};
        end
    end

    // times 4369 in two steps, 17 then 257
    always_ff @(posedge difference_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            diff17 <= '0;
        end else begin
            diff17 <= {5'd0, diff} + {1'b0, diff, 4'd0};
        end
    end

    always_ff @(posedge difference_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            scaled <= '0;
        end else begin
            scaled <= 25'(diff4369 >> 10);
        end
    end

    // T is at most 48 * 2^K, so xb stays below 52429 and needs no clamp
    always_ff @(posedge difference_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            xb <= '0;
            es <= '0;
        end else begin
            xb <= 16'(scaled >> k);
            es <= {e[2], 6'd0} >> k;
        end
    end

    ppmd_clock_gate u_gate_result (
        .clk         (clk),
        .enable      (valid[3]),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_s <= '0;
            out_b <= '0;
            out_xs <= '0;
            out_xb <= '0;
        end else begin
            out_s <= s[3];
            out_b <= b[3];
            out_xb <= xb;
            out_xs <= signal[24] ? 16'd0 : (|signal[23:16]) ? 16'hffff : signal[15:0];
        end
    end

endmodule
