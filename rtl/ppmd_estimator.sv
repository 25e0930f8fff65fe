module ppmd_estimator (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [3:0]   cfg_k,
    input  logic [3:0]   cfg_f,
    input  logic [15:0]  cfg_s_init,
    input  logic [15:0]  cfg_b_init,
    output logic         init_done,

    input  logic         pb_valid,
    input  logic [127:0] pb_post,
    input  logic [15:0]  pb_held,
    output logic         pb_pop,

    output logic         cs_rd_req,
    output logic         cs_rd_pair,
    output logic [8:0]   cs_rd_address,
    input  logic         cs_rd_grant,
    input  logic [127:0] cs_rd_data,
    input  logic         cs_overwrite,
    input  logic [5:0]   cs_overwrite_entry,
    output logic [15:0]  cs_tag_held,
    input  logic         cs_tag_match,

    output logic         wu_valid,
    output logic [5:0]   wu_pixel,
    output logic [15:0]  wu_s,
    output logic [15:0]  wu_b,
    output logic         wu_commit,

    output logic         idle,
    output logic [8:0]   batch_remaining,
    output logic         discard,
    output logic         batch_end
);

    // pass control
    logic        busy;
    logic        reading;
    logic        completing;
    logic        stale;
    logic [5:0]  read_index;
    logic        batch_open;
    logic [8:0]  batch_left;
    logic [8:0]  start_left;
    logic [3:0]  batch_k;
    logic [3:0]  batch_f;
    logic        current;
    logic        start;
    logic        last_read;
    logic        pass_end;
    logic        config_clk;

    // overwrite watch
    logic        head_match;
    logic        live_hit;

    // count reads
    logic        s1_valid;
    logic [3:0]  s1_slot;
    logic [1:0]  s1_group;
    logic        s2_valid;
    logic [3:0]  s2_slot;
    logic [1:0]  s2_group;
    logic [7:0]  s2_posterior;
    logic        s3_first;
    logic        s3_last;
    logic [7:0]  s3_posterior;
    logic [9:0]  s3_triple;
    logic [31:0] s3_counts;
    logic        s3_valid;
    logic        s2_clk;
    logic        s3_clk;
    logic [13:0] lane_e [17];
    logic [5:0]  lane_t [17];

    // means update
    logic        mean_reading;
    logic [5:0]  mean_read_address;
    logic [1:0]  mean_wait;
    logic [63:0] mean0_data;
    logic [63:0] mean1_data;
    logic        mean0_read;
    logic        mean0_write;
    logic [5:0]  mean0_address;
    logic        mean1_read;
    logic        mean1_write;
    logic [5:0]  mean1_address;
    logic        u0_valid;
    logic [63:0] u0_word;
    logic [18:0] e_total;
    logic        u1_valid;
    logic [15:0] u1_s;
    logic [15:0] u1_b;
    logic [17:0] u1_e;
    logic [13:0] u1_t;
    logic        c5_valid;
    logic [15:0] c5_s;
    logic [15:0] c5_b;
    logic [15:0] c5_xs;
    logic [15:0] c5_xb;
    logic        c6_valid;
    logic [15:0] new_s;
    logic [15:0] new_b;
    logic        u0_clk;
    logic        u1_clk;

    // means write
    logic [6:0]  init_index;
    logic        init_write;
    logic        mean_write;
    logic        mean_write_both;
    logic [5:0]  write_address;
    logic [63:0] write_data;
    logic        write_next;
    logic        write_data_clk;

    // pass start and batch
    // no posterior can arrive before the enable, which waits for init_done
    assign start = pb_valid & ~busy;
    assign start_left = batch_open ? batch_left : 9'd1 << cfg_k;
    assign last_read = cs_rd_grant & (read_index == 6'd63);
    assign pass_end = mean_write & ~mean_write_both & (write_address == 6'd63);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            reading <= 1'b0;
            completing <= 1'b0;
            stale <= 1'b0;
            read_index <= '0;
            batch_open <= 1'b0;
            batch_left <= '0;
            current <= 1'b0;
            pb_pop <= 1'b0;
            discard <= 1'b0;
            wu_commit <= 1'b0;
        end else begin
            if (start) begin
                busy <= 1'b1;
            end else if (pass_end) begin
                busy <= 1'b0;
            end

            if (start) begin
                reading <= 1'b1;
            end else if (last_read) begin
                reading <= 1'b0;
            end

            if (cs_rd_grant) begin
                read_index <= read_index + 6'd1;
            end

            if (start) begin
                completing <= start_left == 9'd1;
            end

            // entry checked at the start, watched up to the last read
            if (start) begin
                stale <= ~head_match | live_hit;
            end else if (reading) begin
                stale <= stale | live_hit;
            end

            pb_pop <= last_read;

            if (pass_end && !stale) begin
                current <= ~current;
                batch_open <= ~completing;
            end

            // Passes the batch still needs, less one whose posterior has left the
            // buffer. The completing pass counts the next batch instead, and its
            // own posterior until that leaves the buffer.
            if (start) begin
                batch_left <= (start_left == 9'd1) ? (9'd1 << cfg_k) + 9'd1 : start_left;
            end else if (last_read) begin
                batch_left <= batch_left - 9'd1;
            end else if (pass_end && stale) begin
                batch_left <= completing ? 9'd1 : batch_left + 9'd1;
            end

            discard <= pass_end & stale;
            wu_commit <= pass_end & ~stale & completing;

            // a grant answers a request, and a pass starts after the last write of the one before
            assert (!cs_rd_grant || cs_rd_req);
            assert (!start || (!mean_reading && !mean_write));
            // the watch sees every overwrite that the entry's tag sees
            assert (!reading || stale || head_match);
        end
    end

    // K and F hold for the whole batch
    ppmd_clock_gate u_gate_config (
        .clk         (clk),
        .enable      (start & ~batch_open),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            batch_k <= '0;
            batch_f <= '0;
        end else begin
            batch_k <= cfg_k;
            batch_f <= cfg_f;
        end
    end

    assign batch_end = wu_commit;
    // The initial pass does not count as busy, so the log tables can be loaded while
    // it runs. It touches only the means memories, and no pass starts before it ends.
    // A posterior waiting to start is still in the buffer, which is not empty then.
    assign idle = ~busy;

    assign batch_remaining = (batch_open | busy) ? batch_left : 9'd1 << cfg_k;

    // overwrite watch
    // The head's tag query is registered, which keeps the 64-way tag select off
    // the pass control. At the start it is one cycle old, and the live overwrite
    // covers the start cycle itself. pb_held is loaded a cycle before pb_valid
    // rises, so the registered query is always the head's own.
    assign cs_tag_held = pb_held;
    assign live_hit = cs_overwrite & (cs_overwrite_entry == pb_held[5:0]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_match <= 1'b0;
        end else begin
            head_match <= cs_tag_match;
        end
    end

    // count reads
    // the first read goes out in the cycle the pass starts
    assign cs_rd_req = reading | start;
    assign cs_rd_pair = pb_held[0];
    assign cs_rd_address = {pb_held[5:1], read_index[3:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_slot <= '0;
            s1_group <= '0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s3_first <= 1'b0;
            s3_last <= 1'b0;
        end else begin
            s1_valid <= cs_rd_grant;
            s1_slot <= read_index[3:0];
            s1_group <= read_index[5:4];
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s3_first <= s2_valid & (s2_slot == 4'd0);
            s3_last <= s2_valid & (s2_slot == 4'd15);
        end
    end

    ppmd_clock_gate u_gate_s2 (
        .clk         (clk),
        .enable      (s1_valid),
        .test_enable (scan_en),
        .gated_clk   (s2_clk)
    );

    always_ff @(posedge s2_clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_slot <= '0;
            s2_group <= '0;
            s2_posterior <= '0;
        end else begin
            s2_slot <= s1_slot;
            s2_group <= s1_group;
            s2_posterior <= pb_post[{s1_slot, 3'd0} +: 8];
        end
    end

    // the lanes take the counts only while s3_valid is high
    ppmd_clock_gate u_gate_s3 (
        .clk         (clk),
        .enable      (s2_valid),
        .test_enable (scan_en),
        .gated_clk   (s3_clk)
    );

    always_ff @(posedge s3_clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_posterior <= '0;
            s3_triple <= '0;
            s3_counts <= '0;
        end else begin
            s3_posterior <= s2_posterior;
            s3_triple <= {1'b0, s2_posterior, 1'b0} + {2'd0, s2_posterior};
            s3_counts <= cs_rd_data[{s2_group, 5'd0} +: 32];
        end
    end

    // lanes
    // The sums drain toward lane 0 while u0_valid is high, which is exactly the
    // 16 cycles after each last slot. The lanes clock their chain only then.
    assign lane_e[16] = '0;
    assign lane_t[16] = '0;

    for (genvar l = 0; l < 16; l++) begin : lane
        ppmd_estimator_lane u_lane (
            .clk       (clk),
            .rst_n     (rst_n),
            .scan_en   (scan_en),
            .valid     (s3_valid),
            .first     (s3_first),
            .last      (s3_last),
            .shift     (u0_valid),
            .count     (s3_counts[2 * l +: 2]),
            .posterior (s3_posterior),
            .triple    (s3_triple),
            .chain_e   (lane_e[l + 1]),
            .chain_t   (lane_t[l + 1]),
            .sum_e     (lane_e[l]),
            .sum_t     (lane_t[l])
        );
    end

    // means reads, timed so that pixel j of a group arrives with its sums
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mean_reading <= 1'b0;
            mean_read_address <= '0;
            mean_wait <= '0;
            u0_valid <= 1'b0;
        end else begin
            if (cs_rd_grant && read_index[3:0] == 4'd15) begin
                mean_reading <= 1'b1;
            end else if (mean_read_address[3:0] == 4'd15) begin
                mean_reading <= 1'b0;
            end
            if (mean_reading) begin
                mean_read_address <= mean_read_address + 6'd1;
            end
            mean_wait <= {mean_wait[0], mean_reading};
            u0_valid <= mean_wait[1];
        end
    end

    ppmd_clock_gate u_gate_u0 (
        .clk         (clk),
        .enable      (mean_wait[1]),
        .test_enable (scan_en),
        .gated_clk   (u0_clk)
    );

    always_ff @(posedge u0_clk or negedge rst_n) begin
        if (!rst_n) begin
            u0_word <= '0;
        end else begin
            u0_word <= current ? mean1_data : mean0_data;
        end
    end

    // accumulate
    assign e_total = {1'b0, u0_word[49:32]} + {5'd0, lane_e[0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            u1_valid <= 1'b0;
            c6_valid <= 1'b0;
        end else begin
            u1_valid <= u0_valid;
            c6_valid <= c5_valid;
        end
    end

    ppmd_clock_gate u_gate_u1 (
        .clk         (clk),
        .enable      (u0_valid),
        .test_enable (scan_en),
        .gated_clk   (u1_clk)
    );

    always_ff @(posedge u1_clk or negedge rst_n) begin
        if (!rst_n) begin
            u1_s <= '0;
            u1_b <= '0;
            u1_e <= '0;
            u1_t <= '0;
        end else begin
            u1_s <= u0_word[15:0];
            u1_b <= u0_word[31:16];
            u1_e <= e_total[18] ? 18'h3ffff : e_total[17:0];
            // at most 2^8 passes of 48 in a batch, so T cannot overflow
            u1_t <= u0_word[63:50] + {8'd0, lane_t[0]};
        end
    end

    // batch estimates and forgetting
    ppmd_est_batch u_batch (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .k         (batch_k),
        .in_valid  (u1_valid & completing),
        .in_s      (u1_s),
        .in_b      (u1_b),
        .in_e      (u1_e),
        .in_t      (u1_t),
        .out_valid (c5_valid),
        .out_s     (c5_s),
        .out_b     (c5_b),
        .out_xs    (c5_xs),
        .out_xb    (c5_xb)
    );

    ppmd_est_forget u_forget_s (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .valid   (c5_valid),
        .f       (batch_f),
        .mean    (c5_s),
        .target  (c5_xs),
        .updated (new_s)
    );

    ppmd_est_forget u_forget_b (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .valid   (c5_valid),
        .f       (batch_f),
        .mean    (c5_b),
        .target  (c5_xb),
        .updated (new_b)
    );

    // means writes, in pixel order from a free-running address
    assign init_write = ~init_index[6];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_index <= '0;
            init_done <= 1'b0;
            mean_write <= 1'b0;
            mean_write_both <= 1'b0;
            write_address <= '0;
            wu_valid <= 1'b0;
        end else begin
            if (init_write) begin
                init_index <= init_index + 7'd1;
            end
            if (mean_write_both && write_address == 6'd63) begin
                init_done <= 1'b1;
            end
            mean_write <= write_next;
            mean_write_both <= init_write;
            if (mean_write) begin
                write_address <= write_address + 6'd1;
            end
            wu_valid <= c6_valid;
        end
    end

    // The data moves only for a write, which keeps the means memories' data
    // pins and the weight unit's inputs still between writes.
    assign write_next = init_write | (u1_valid & ~completing) | c6_valid;

    ppmd_clock_gate u_gate_write_data (
        .clk         (clk),
        .enable      (write_next),
        .test_enable (scan_en),
        .gated_clk   (write_data_clk)
    );

    always_ff @(posedge write_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_data <= '0;
        end else if (init_write) begin
            write_data <= {32'd0, cfg_b_init, cfg_s_init};
        end else if (c6_valid) begin
            write_data <= {32'd0, new_b, new_s};
        end else begin
            write_data <= {u1_t, u1_e, u1_b, u1_s};
        end
    end

    assign wu_pixel = write_address;
    assign wu_s = write_data[15:0];
    assign wu_b = write_data[31:16];

    // reads from the current memory, writes to the other one
    assign mean0_read = mean_reading & ~current;
    assign mean0_write = mean_write & (mean_write_both | current);
    assign mean0_address = (mean_write_both | current) ? write_address : mean_read_address;
    assign mean1_read = mean_reading & current;
    assign mean1_write = mean_write & (mean_write_both | ~current);
    assign mean1_address = (mean_write_both | ~current) ? write_address : mean_read_address;

    ppmd_sram_64x64 MEAN0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .read       (mean0_read),
        .write      (mean0_write),
        .address    (mean0_address),
        .write_data (write_data),
        .write_mask ({64{1'b1}}),
        .read_data  (mean0_data)
    );

    ppmd_sram_64x64 MEAN1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .read       (mean1_read),
        .write      (mean1_write),
        .address    (mean1_address),
        .write_data (write_data),
        .write_mask ({64{1'b1}}),
        .read_data  (mean1_data)
    );

endmodule
