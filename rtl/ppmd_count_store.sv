module ppmd_count_store (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         start,
    input  logic         write,
    input  logic [15:0]  write_held,
    input  logic [3:0]   write_slot,
    input  logic [127:0] write_counts,
    input  logic         rd_req,
    input  logic         rd_pair,
    input  logic [8:0]   rd_address,
    output logic         rd_grant,
    output logic [127:0] rd_data,
    output logic         overwrite,
    output logic [5:0]   overwrite_entry,
    input  logic [15:0]  tag_held,
    output logic         tag_match,
    input  logic [15:0]  est_tag_held,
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
    logic [15:0]  latest_held;
    logic         written;
    logic         latest_clk;
    logic [15:0]  tag_lag;
    logic [15:0]  est_tag_lag;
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

    // held number of the latest slot 0 write
    ppmd_clock_gate u_gate_latest (
        .clk         (clk),
        .enable      ((~start & overwrite) | in_reset),
        .test_enable (scan_en),
        .gated_clk   (latest_clk)
    );

    always_ff @(posedge latest_clk or negedge rst_n) begin
        if (!rst_n) begin
            latest_held <= '0;
        end else begin
            latest_held <= write_held;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written <= 1'b0;
        end else if (start) begin
            written <= 1'b0;
        end else if (overwrite) begin
            written <= 1'b1;
        end
    end

    // tag queries of the intake and the estimator
    // Held symbols are numbered in the order of their slot 0 writes, so entry h mod 64 holds held
    // symbol h while h is one of the last 64 written. The numbers are as wide as OWED, which keeps
    // the test exact for any lag of the decoder. An entry counts as overwritten already in the cycle
    // of its slot 0 write.
    assign tag_lag = latest_held - tag_held;
    assign est_tag_lag = latest_held - est_tag_held;

    assign tag_match = written
                     & (tag_lag < 16'd64)
                     & ~(overwrite & (overwrite_entry == tag_held[5:0]));

    assign est_tag_match = written
                         & (est_tag_lag < 16'd64)
                         & ~(overwrite & (overwrite_entry == est_tag_held[5:0]));

endmodule
