module ppmd_weight_bank (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         wr_valid,
    input  logic [5:0]   wr_pixel,
    input  logic [7:0]   wr_weight,
    input  logic         wr_commit,
    input  logic         boundary,
    output logic [511:0] weights,
    input  logic [5:0]   read_index,
    output logic [7:0]   read_weight,
    output logic         armed_event
);

    logic         write_valid;
    logic [5:0]   write_pixel;
    logic [7:0]   write_weight;
    logic         write_commit;
    logic [511:0] shadow;
    logic         set_start;
    logic         tail_written;
    logic         committed;
    logic         tail_written_next;
    logic         committed_next;
    logic         armed;
    logic         swap;
    logic         write_broadcast_clk;
    logic [63:0]  shadow_clk;
    logic [7:0]   active_clk;
    logic         in_reset;

    // Every clock gate is held open while the reset is asserted. A simulation that starts with
    // the reset already low has no reset edge, so the banks load their reset values on clock edges.
    assign in_reset = ~rst_n;

    // write broadcast stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_commit <= 1'b0;
        end else begin
            write_valid <= wr_valid;
            write_commit <= wr_commit;
        end
    end

    // pixel and weight, used only with write_valid
    ppmd_clock_gate u_gate_write_broadcast (
        .clk         (clk),
        .enable      (wr_valid | in_reset),
        .test_enable (scan_en),
        .gated_clk   (write_broadcast_clk)
    );

    always_ff @(posedge write_broadcast_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pixel <= '0;
            write_weight <= '0;
        end else begin
            write_pixel <= wr_pixel;
            write_weight <= wr_weight;
        end
    end

    // shadow bank, one gate a pixel
    for (genvar p = 0; p < 64; p++) begin : shadow_gate
        ppmd_clock_gate u_gate (
            .clk         (clk),
            .enable      ((write_valid & (write_pixel == 6'(p))) | in_reset),
            .test_enable (scan_en),
            .gated_clk   (shadow_clk[p])
        );

        always_ff @(posedge shadow_clk[p] or negedge rst_n) begin
            if (!rst_n) begin
                shadow[8*p +: 8] <= 8'd32;
            end else begin
                shadow[8*p +: 8] <= write_weight;
            end
        end
    end

    // swap control
    // Pixel 0 opens a set and cancels a swap not yet made. A swap and a
    // pixel 0 write in one cycle copy the complete set before the write.
    assign set_start = write_valid & (write_pixel == 6'd0);
    assign armed = tail_written & committed;
    assign swap = armed & boundary;
    assign tail_written_next = (write_valid & (write_pixel == 6'd63))
                             | (tail_written & ~set_start & ~swap);
    assign committed_next = write_commit | (committed & ~set_start & ~swap);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_written <= 1'b0;
            committed <= 1'b0;
            armed_event <= 1'b0;
        end else begin
            tail_written <= tail_written_next;
            committed <= committed_next;
            armed_event <= tail_written_next & committed_next & ~armed;
        end
    end

    // active bank, one gate for eight pixels
    for (genvar g = 0; g < 8; g++) begin : active_gate
        ppmd_clock_gate u_gate (
            .clk         (clk),
            .enable      (swap | in_reset),
            .test_enable (scan_en),
            .gated_clk   (active_clk[g])
        );

        always_ff @(posedge active_clk[g] or negedge rst_n) begin
            if (!rst_n) begin
                weights[64*g +: 64] <= {8{8'd32}};
            end else begin
                weights[64*g +: 64] <= shadow[64*g +: 64];
            end
        end
    end

    assign read_weight = weights[8*read_index +: 8];

endmodule
