module ppmd_est_batch (
    input  logic        clk,
    input  logic        rst_n,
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

    assign diff4369 = {8'd0, diff17} + {diff17, 8'd0};
    assign signal = {1'b0, es} - {9'd0, xb};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
            out_valid <= 1'b0;
            for (int i = 0; i < 4; i++) begin
                s[i] <= '0;
                b[i] <= '0;
            end
            for (int i = 0; i < 3; i++) begin
                e[i] <= '0;
            end
            diff <= '0;
            diff17 <= '0;
            scaled <= '0;
            xb <= '0;
            es <= '0;
            out_s <= '0;
            out_b <= '0;
            out_xs <= '0;
            out_xb <= '0;
        end else begin
            valid <= {valid[2:0], in_valid};
            out_valid <= valid[3];
            s[0] <= in_s;
            b[0] <= in_b;
            e[0] <= in_e;
            for (int i = 1; i < 4; i++) begin
                s[i] <= s[i - 1];
                b[i] <= b[i - 1];
            end
            for (int i = 1; i < 3; i++) begin
                e[i] <= e[i - 1];
            end

            // T * 256 - E is never negative, since every posterior is below 256
            diff <= {in_t, 8'd0} - {4'd0, in_e};

            // times 4369 in two steps, 17 then 257
            diff17 <= {5'd0, diff} + {1'b0, diff, 4'd0};
            scaled <= 25'(diff4369 >> 10);

            // T is at most 48 * 2^K, so xb stays below 52429 and needs no clamp
            xb <= 16'(scaled >> k);
            es <= {e[2], 6'd0} >> k;

            out_s <= s[3];
            out_b <= b[3];
            out_xb <= xb;
            out_xs <= signal[24] ? 16'd0 : (|signal[23:16]) ? 16'hffff : signal[15:0];
        end
    end

endmodule
