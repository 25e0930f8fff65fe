module ppmd_combiner #(
    parameter int LANES = 64
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         flush,
    input  logic         beat_valid,
    input  logic [127:0] beat_counts,
    input  logic [3:0]   beat_slot,
    input  logic [3:0]   beat_shift,
    input  logic [511:0] weights,
    output logic         boundary,
    output logic         llr_write_even,
    output logic         llr_write_odd,
    output logic         llr_symbol_end,
    output logic [7:0]   llr_byte_enable,
    output logic [7:0]   llr_value
);

    localparam int GROUPS = LANES / 16;

    logic                     lanes_active;
    logic                     last_part;
    logic [LANES*2-1:0]       lane_counts;
    logic [LANES*8-1:0]       lane_weights;
    logic [LANES*10-1:0]      products;
    logic [GROUPS*14-1:0]     group_sums;
    logic                     symbol_open;
    logic                     symbol_open_next;

    logic [3:1]               stage_valid;
    logic [3:0]               stage_slot [1:4];
    logic [3:0]               stage_shift [1:4];
    logic                     sum_valid;
    logic [15:0]              group_total;
    logic [15:0]              slot_sum;
    logic [15:0]              shifted_sum;

    // lane inputs
    // At 32 lanes a beat is held for two cycles and lane l takes pixel l,
    // then pixel l + 32.
    if (LANES == 64) begin : full_width
        assign lanes_active = beat_valid;
        assign last_part = 1'b1;
        assign lane_counts = beat_counts;
        assign lane_weights = weights;
    end else begin : half_width
        logic second_half;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                second_half <= 1'b0;
            end else begin
                second_half <= beat_valid & ~flush;
            end
        end

        assign lanes_active = beat_valid | second_half;
        assign last_part = second_half;
        assign lane_counts = second_half ? beat_counts[127:64] : beat_counts[63:0];
        assign lane_weights = second_half ? weights[511:256] : weights[255:0];
    end

    // symbol boundary for the weight swap
    assign symbol_open_next = flush ? 1'b0
                            : lanes_active ? ~((beat_slot == 4'd15) & last_part)
                            : symbol_open;
    assign boundary = ~symbol_open_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_open <= 1'b0;
        end else begin
            symbol_open <= symbol_open_next;
        end
    end

    // products
    for (genvar l = 0; l < LANES; l++) begin : lane
        ppmd_lane u_lane (
            .clk     (clk),
            .rst_n   (rst_n),
            .count   (lane_counts[2*l +: 2]),
            .weight  (lane_weights[8*l +: 8]),
            .product (products[10*l +: 10])
        );
    end

    ppmd_adder_tree #(
        .LANES (LANES)
    ) u_adder_tree (
        .clk        (clk),
        .rst_n      (rst_n),
        .products   (products),
        .group_sums (group_sums)
    );

    // slot number and shift beside the tree
    // A stage is valid only for the part that completes its slot.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
            for (int s = 1; s <= 4; s++) begin
                stage_slot[s] <= '0;
                stage_shift[s] <= '0;
            end
            sum_valid <= 1'b0;
        end else begin
            stage_valid[1] <= lanes_active & last_part & ~flush;
            stage_slot[1] <= beat_slot;
            stage_shift[1] <= beat_shift;
            for (int s = 2; s <= 3; s++) begin
                stage_valid[s] <= stage_valid[s-1] & ~flush;
            end
            for (int s = 2; s <= 4; s++) begin
                stage_slot[s] <= stage_slot[s-1];
                stage_shift[s] <= stage_shift[s-1];
            end
            sum_valid <= stage_valid[3] & ~flush;
        end
    end

    // slot sum
    always_comb begin
        group_total = '0;
        for (int g = 0; g < GROUPS; g++) begin
            group_total = group_total + 16'(group_sums[14*g +: 14]);
        end
    end

    if (LANES == 64) begin : single_pass
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                slot_sum <= '0;
            end else begin
                slot_sum <= group_total;
            end
        end
    end else begin : two_pass
        // the second half adds the first half's partial sum
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                slot_sum <= '0;
            end else if (stage_valid[3]) begin
                slot_sum <= group_total + slot_sum;
            end else begin
                slot_sum <= group_total;
            end
        end
    end

    // scaling and LLR write
    assign shifted_sum = slot_sum >> stage_shift[4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            llr_value <= '0;
            llr_byte_enable <= '0;
            llr_write_even <= 1'b0;
            llr_write_odd <= 1'b0;
            llr_symbol_end <= 1'b0;
        end else begin
            llr_value <= (shifted_sum[15:8] != '0) ? 8'hff : shifted_sum[7:0];
            llr_byte_enable <= 8'b1 << stage_slot[4][3:1];
            llr_write_even <= sum_valid & ~stage_slot[4][0] & ~flush;
            llr_write_odd <= sum_valid & stage_slot[4][0] & ~flush;
            llr_symbol_end <= sum_valid & (stage_slot[4] == 4'd15) & ~flush;
        end
    end

endmodule
