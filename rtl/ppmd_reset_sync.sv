module ppmd_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic stage1;
    logic stage2;

    // no asynchronous clear, so the synchronized reset only moves after an edge of clk
    always_ff @(posedge clk) begin
        stage1 <= rst_in_n;
        stage2 <= stage1;
    end

    assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
