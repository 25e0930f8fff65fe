module ppmd_llr_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,
    input  logic        reserve,
    output logic        full,
    output logic [9:0]  level,
    input  logic        write_even,
    input  logic        write_odd,
    input  logic        write_symbol_end,
    input  logic [7:0]  write_byte_enable,
    input  logic [7:0]  write_value,
    output logic        llr_valid,
    output logic        llr_last,
    output logic [63:0] llr_data,
    input  logic        llr_ready
);

    logic         release_room;
    logic [9:0]   level_next;
    logic [9:0]   fill_pointer;
    logic [9:0]   fetch_pointer;
    logic         symbol_complete;
    logic [63:0]  write_mask;
    logic         read_even;
    logic         read_odd;
    logic         requested_even;
    logic         requested_odd;
    logic         returning_even;
    logic         returning_odd;
    logic         arrived_even;
    logic         arrived_odd;
    logic         load;
    logic [63:0]  even_word;
    logic [63:0]  odd_word;
    logic [63:0]  upper_half;

    // room, reserved at slot 0 and released with the second beat
    // llr_ready comes late from the port, so it only selects between
    // precomputed levels
    assign release_room = llr_valid & llr_ready & llr_last;

    always_comb begin
        case ({reserve, release_room})
            2'b10:   level_next = level + 10'd1;
            2'b01:   level_next = level - 10'd1;
            default: level_next = level;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level <= '0;
            full <= 1'b0;
        end else if (flush) begin
            level <= '0;
            full <= 1'b0;
        end else begin
            level <= level_next;
            full <= level_next[9];
            assert (!(reserve && full && !release_room));
        end
    end

    // slot writes, even slots in LLR0 and odd slots in LLR1
    for (genvar b = 0; b < 8; b++) begin : byte_mask
        assign write_mask[8*b +: 8] = {8{write_byte_enable[b]}};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_pointer <= '0;
        end else if (flush) begin
            fill_pointer <= '0;
        end else if (write_symbol_end) begin
            fill_pointer <= fill_pointer + 10'd1;
        end
    end

    // reads of the oldest complete symbol in cycles free of writes
    assign symbol_complete = (fetch_pointer != fill_pointer);
    assign read_even = symbol_complete & ~requested_even & ~write_even;
    assign read_odd = symbol_complete & ~requested_odd & ~write_odd;

    ppmd_sram_512x64 LLR0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .read       (read_even),
        .write      (write_even),
        .address    (write_even ? fill_pointer[8:0] : fetch_pointer[8:0]),
        .write_data ({8{write_value}}),
        .write_mask (write_mask),
        .read_data  (even_word)
    );

    ppmd_sram_512x64 LLR1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .read       (read_odd),
        .write      (write_odd),
        .address    (write_odd ? fill_pointer[8:0] : fetch_pointer[8:0]),
        .write_data ({8{write_value}}),
        .write_mask (write_mask),
        .read_data  (odd_word)
    );

    // Read data sits in the wrapper's capture register from the second edge
    // after the read until the next read, which waits for the load.
    assign load = arrived_even & arrived_odd & (~llr_valid | release_room);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_pointer <= '0;
            requested_even <= 1'b0;
            requested_odd <= 1'b0;
            returning_even <= 1'b0;
            returning_odd <= 1'b0;
            arrived_even <= 1'b0;
            arrived_odd <= 1'b0;
        end else if (flush) begin
            fetch_pointer <= '0;
            requested_even <= 1'b0;
            requested_odd <= 1'b0;
            returning_even <= 1'b0;
            returning_odd <= 1'b0;
            arrived_even <= 1'b0;
            arrived_odd <= 1'b0;
        end else begin
            fetch_pointer <= fetch_pointer + {9'd0, load};
            requested_even <= read_even | (requested_even & ~load);
            requested_odd <= read_odd | (requested_odd & ~load);
            returning_even <= read_even;
            returning_odd <= read_odd;
            arrived_even <= returning_even | (arrived_even & ~load);
            arrived_odd <= returning_odd | (arrived_odd & ~load);
        end
    end

    // egress register, slots 0 to 7 leave first
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            llr_valid <= 1'b0;
            llr_last <= 1'b0;
            llr_data <= '0;
            upper_half <= '0;
        end else if (flush) begin
            llr_valid <= 1'b0;
            llr_last <= 1'b0;
        end else if (load) begin
            llr_valid <= 1'b1;
            llr_last <= 1'b0;
            for (int n = 0; n < 4; n++) begin
                llr_data[16*n +: 16] <= {odd_word[8*n +: 8], even_word[8*n +: 8]};
                upper_half[16*n +: 16] <= {odd_word[8*(n+4) +: 8], even_word[8*(n+4) +: 8]};
            end
        end else if (llr_valid & llr_ready) begin
            llr_valid <= ~llr_last;
            llr_last <= ~llr_last;
            llr_data <= upper_half;
        end
    end

endmodule
