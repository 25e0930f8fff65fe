module ppmd_weight_normalizer (
    input  logic [16:0] value,
    output logic [4:0]  exponent,
    output logic [7:0]  mantissa
);

    logic [23:0] padded;

    assign padded = {value[15:0], 8'd0};

    // leading one and the eight bits below it; zero comes out as one would
    always_comb begin
        exponent = 5'd0;
        mantissa = 8'd0;
        for (int i = 1; i < 17; i++) begin
            if (value[i]) begin
                exponent = 5'(i);
                mantissa = padded[i +: 8];
            end
        end
    end

endmodule
