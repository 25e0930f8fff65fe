module ppmd_count_store (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         start,
    input  logic         write,
    input  logic [7:0]   write_held,
    input  logic [3:0]   write_slot,
    input  logic [127:0] write_counts,
    input  logic         rd_req,
    input  logic         rd_pair,
    input  logic [8:0]   rd_address,
    output logic         rd_grant,
    output logic [127:0] rd_data,
    output logic         overwrite,
    output logic [5:0]   overwrite_entry,
    input  logic [5:0]   tag_entry,
    input  logic [7:0]   tag_held,
    output logic         tag_match,
    input  logic [5:0]   est_tag_entry,
    input  logic [7:0]   est_tag_held,
    output logic         est_tag_match
);

    logic [1:0]   pair_write;
    logic [1:0]   pair_read;
    logic [8:0]   write_address;
    logic [8:0]   pair_address [2];
    logic [127:0] pair_counts [2];
    logic [255:0] pair_data;
    logic         read_pair_granted;
    logic         read_pair_data;
    logic [7:0]   entry_tag [64];
    logic [63:0]  entry_valid;
    logic [63:0]  entry_tag_clk;
    logic [7:0]   entry_valid_clk;
    logic         in_reset;

    // Every clock gate is held open while the reset is asserted. A simulation that starts with
    // the reset already low has no reset edge, so the banks load their reset values on clock edges.
    assign in_reset = ~rst_n;

    // ingress writes first, the estimator waits on the same pair
    assign write_address = {write_held[5:1], write_slot};
    assign pair_write[0] = write & ~write_held[0];
    assign pair_write[1] = write & write_held[0];
    assign rd_grant = rd_req & ~pair_write[rd_pair];
    assign pair_read[0] = rd_grant & ~rd_pair;
    assign pair_read[1] = rd_grant & rd_pair;

    // Idle pairs are kept still. The write data stays at zero unless the pair is written, and a
    // pair that the estimator is not reading takes slot 0 of its read address, so the beats of
    // symbols that are not held and the reads of the other pair do not reach its pins.
    for (genvar p = 0; p < 2; p++) begin : pair
        assign pair_address[p] = pair_write[p] ? write_address
                               : {rd_address[8:4], rd_address[3:0] & {4{rd_pair == 1'(p)}}};
        assign pair_counts[p] = write_counts & {128{pair_write[p]}};
    end

    ppmd_sram_512x64 CS0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .read       (pair_read[0]),
        .write      (pair_write[0]),
        .address    (pair_address[0]),
        .write_data (pair_counts[0][63:0]),
        .write_mask ({64{1'b1}}),
        .read_data  (pair_data[63:0])
    );

    ppmd_sram_512x64 CS1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .read       (pair_read[0]),
        .write      (pair_write[0]),
        .address    (pair_address[0]),
        .write_data (pair_counts[0][127:64]),
        .write_mask ({64{1'b1}}),
        .read_data  (pair_data[127:64])
    );

    ppmd_sram_512x64 CS2 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .read       (pair_read[1]),
        .write      (pair_write[1]),
        .address    (pair_address[1]),
        .write_data (pair_counts[1][63:0]),
        .write_mask ({64{1'b1}}),
        .read_data  (pair_data[191:128])
    );

    ppmd_sram_512x64 CS3 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .read       (pair_read[1]),
        .write      (pair_write[1]),
        .address    (pair_address[1]),
        .write_data (pair_counts[1][127:64]),
        .write_mask ({64{1'b1}}),
        .read_data  (pair_data[255:192])
    );

    // read data select, two cycles after the grant
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pair_granted <= 1'b0;
            read_pair_data <= 1'b0;
        end else begin
            if (rd_grant) begin
                read_pair_granted <= rd_pair;
            end
            read_pair_data <= read_pair_granted;
        end
    end

    assign rd_data = read_pair_data ? pair_data[255:128] : pair_data[127:0];

    // entry tags
    assign overwrite = write & (write_slot == 4'd0);
    assign overwrite_entry = write_held[5:0];

    // tags, one gate an entry
    for (genvar e = 0; e < 64; e++) begin : entry_tag_gate
        ppmd_clock_gate u_gate (
            .clk         (clk),
            .enable      ((~start & overwrite & (overwrite_entry == 6'(e))) | in_reset),
            .test_enable (scan_en),
            .gated_clk   (entry_tag_clk[e])
        );

        always_ff @(posedge entry_tag_clk[e] or negedge rst_n) begin
            if (!rst_n) begin
                entry_tag[e] <= '0;
            end else begin
                entry_tag[e] <= write_held;
            end
        end
    end

    // valid bits, one gate for eight entries
    for (genvar g = 0; g < 8; g++) begin : entry_valid_gate
        ppmd_clock_gate u_gate (
            .clk         (clk),
            .enable      (start | (overwrite & (overwrite_entry[5:3] == 3'(g))) | in_reset),
            .test_enable (scan_en),
            .gated_clk   (entry_valid_clk[g])
        );

        always_ff @(posedge entry_valid_clk[g] or negedge rst_n) begin
            if (!rst_n) begin
                entry_valid[8*g +: 8] <= '0;
            end else if (start) begin
                entry_valid[8*g +: 8] <= '0;
            end else begin
                entry_valid[8*g +: 8] <= entry_valid[8*g +: 8] | (8'd1 << overwrite_entry[2:0]);
            end
        end
    end

    // tag queries of the intake and the estimator
    // an entry counts as overwritten already in the cycle of its slot 0 write
    assign tag_match = entry_valid[tag_entry]
                     & (entry_tag[tag_entry] == tag_held)
                     & ~(overwrite & (overwrite_entry == tag_entry));

    assign est_tag_match = entry_valid[est_tag_entry]
                         & (entry_tag[est_tag_entry] == est_tag_held)
                         & ~(overwrite & (overwrite_entry == est_tag_entry));

endmodule
