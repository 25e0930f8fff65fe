module ppmd_iso_or #(
    parameter int WIDTH = 1
) (
    input  logic [WIDTH-1:0] data_in,
    input  logic             clamp,
    output logic [WIDTH-1:0] data_out
);

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
        sg13g2_or2_1 u_cell (
            .X (data_out[i]),
            .A (data_in[i]),
            .B (clamp)
        );
    end

endmodule
