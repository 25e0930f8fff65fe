module ppmd_llr_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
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
    logic [8:0]   even_address;
    logic [8:0]   odd_address;
    logic [63:0]  even_data;
    logic [63:0]  odd_data;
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
    logic         arrived;
    logic         llr_data_clk;
    logic         upper_half_clk;
    logic         in_reset;

    // Every clock gate is held open while the reset is asserted. A simulation that starts with
    // the reset already low has no reset edge, so the banks load their reset values on clock edges.
    assign in_reset = ~rst_n;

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

    // Write data only on the byte being written, zero elsewhere. The value changes every cycle
    // at full rate, while each SRAM is written only every other cycle.
    assign even_data = {8{write_value}} & write_mask & {64{write_even}};
    assign odd_data = {8{write_value}} & write_mask & {64{write_odd}};

    // An idle SRAM stays on the fill pointer, and the fetch pointer goes out only for a read. In an
    // idle cycle with no read requested, no symbol is complete and both pointers are equal.
    assign even_address = (write_even | requested_even) ? fill_pointer[8:0] : fetch_pointer[8:0];
    assign odd_address = (write_odd | requested_odd) ? fill_pointer[8:0] : fetch_pointer[8:0];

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
        .scan_en    (scan_en),
        .read       (read_even),
        .write      (write_even),
        .address    (even_address),
        .write_data (even_data),
        .write_mask (write_mask),
        .read_data  (even_word)
    );

    ppmd_sram_512x64 LLR1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .read       (read_odd),
        .write      (write_odd),
        .address    (odd_address),
        .write_data (odd_data),
        .write_mask (write_mask),
        .read_data  (odd_word)
    );

    // Read data sits in the wrapper's capture register from the second edge
    // after the read until the next read, which waits for the load.
    assign arrived = arrived_even & arrived_odd;
    assign load = arrived & (~llr_valid | release_room);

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
        end else if (flush) begin
            llr_valid <= 1'b0;
            llr_last <= 1'b0;
        end else if (load) begin
            llr_valid <= 1'b1;
            llr_last <= 1'b0;
        end else if (llr_valid & llr_ready) begin
            llr_valid <= ~llr_last;
            llr_last <= ~llr_last;
        end
    end

    // The egress words are gated on registered state only, because llr_ready is too late for a
    // clock gate. The second beat reloads llr_data from upper_half, which it already holds, so
    // that beat needs no clock.
    ppmd_clock_gate u_gate_llr_data (
        .clk         (clk),
        .enable      (arrived | (llr_valid & ~llr_last) | in_reset),
        .test_enable (scan_en),
        .gated_clk   (llr_data_clk)
    );

    always_ff @(posedge llr_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            llr_data <= '0;
        end else if (!flush) begin
            if (load) begin
                for (int n = 0; n < 4; n++) begin
                    llr_data[16*n +: 16] <= {odd_word[8*n +: 8], even_word[8*n +: 8]};
                end
            end else if (llr_valid & llr_ready) begin
                llr_data <= upper_half;
            end
        end
    end

    ppmd_clock_gate u_gate_upper_half (
        .clk         (clk),
        .enable      (arrived | in_reset),
        .test_enable (scan_en),
        .gated_clk   (upper_half_clk)
    );

    always_ff @(posedge upper_half_clk or negedge rst_n) begin
        if (!rst_n) begin
            upper_half <= '0;
        end else if (load & ~flush) begin
            for (int n = 0; n < 4; n++) begin
                upper_half[16*n +: 16] <= {odd_word[8*(n+4) +: 8], even_word[8*(n+4) +: 8]};
            end
        end
    end

endmodule
