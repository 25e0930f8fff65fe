module ppmd_power (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    input  logic pd_req,
    input  logic pd_reset,
    output logic datapath_rst_n,
    output logic clock_enable
);

    logic reset_request_n;

    // in test mode the datapath reset follows the clk_core reset port alone
    assign reset_request_n = rst_n & (~pd_reset | test_mode);

    ppmd_reset_sync u_datapath_rst (
        .clk       (clk),
        .rst_in_n  (reset_request_n),
        .test_mode (test_mode),
        .rst_out_n (datapath_rst_n)
    );

    // The root gate follows PD_REQ alone, which rst_cfg_n resets. A clk_core reset then leaves
    // the datapath clock running until the datapath reset acts, so the ports stall no earlier.
    always_ff @(posedge clk) begin
        clock_enable <= pd_req;
    end

endmodule
