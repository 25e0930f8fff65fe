module ppmd_weight_bank (
    input  logic         clk,
    input  logic         rst_n,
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

    // write broadcast stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_pixel <= '0;
            write_weight <= '0;
            write_commit <= 1'b0;
        end else begin
            write_valid <= wr_valid;
            write_pixel <= wr_pixel;
            write_weight <= wr_weight;
            write_commit <= wr_commit;
        end
    end

    // shadow bank
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int p = 0; p < 64; p++) begin
                shadow[8*p +: 8] <= 8'd32;
            end
        end else begin
            // A decoded enable for each pixel. A part-select write at a variable
            // offset elaborates to a negative shift, which simulates wrongly once
            // the elaborated netlist is written back as Verilog.
            for (int p = 0; p < 64; p++) begin
                if (write_valid && write_pixel == 6'(p)) begin
                    shadow[8*p +: 8] <= write_weight;
                end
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

    // active bank
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int p = 0; p < 64; p++) begin
                weights[8*p +: 8] <= 8'd32;
            end
        end else if (swap) begin
            weights <= shadow;
        end
    end

    assign read_weight = weights[8*read_index +: 8];

endmodule
