module ppmd_posterior_buffer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         start,
    input  logic         flush,
    input  logic [6:0]   cfg_hold,

    input  logic         post_valid,
    input  logic [127:0] post_data,
    output logic         post_ready,
    input  logic         sym_start,
    input  logic         sym_end,

    output logic [15:0]  tag_held,
    input  logic         tag_match,
    input  logic [8:0]   batch_remaining,
    input  logic         est_idle,

    output logic         pb_valid,
    output logic [127:0] pb_post,
    output logic [15:0]  pb_held,
    input  logic         pb_pop,

    output logic [15:0]  owed,
    output logic         empty,
    output logic         overrun
);

    // intake numbering
    logic [6:0]   phase;
    logic [6:0]   phase_step;
    logic [6:0]   next_phase;
    logic [15:0]  held_number;
    logic         accept;
    logic         incoming;

    // fifo
    logic         store;
    logic [127:0] store_data;
    logic [15:0]  store_held;
    logic [15:0]  held_memory [64];
    logic [5:0]   write_pointer;
    logic [5:0]   read_pointer;
    logic [6:0]   count;
    logic         fetch;
    logic         fetching;
    logic         taken;
    logic [5:0]   post_address;

    // gated clocks
    logic [1:0]   store_data_clk;
    logic         store_held_clk;
    logic [63:0]  held_memory_clk;
    logic         pb_held_clk;
    logic         in_reset;

    // ready
    logic [6:0]   next_queued;
    logic [15:0]  next_owed;
    logic         partial;
    logic         next_partial;
    logic         batch_wait;

    // Every clock gate is held open while the reset is asserted. A simulation that starts with
    // the reset already low has no reset edge, so the banks load their reset values on clock edges.
    assign in_reset = ~rst_n;

    assign accept = post_valid & post_ready;
    assign incoming = accept & (phase == 7'd0);
    assign phase_step = phase + 7'd1;
    assign next_phase = start ? 7'd0 : !accept ? phase : (phase_step == cfg_hold) ? 7'd0 : phase_step;

    assign tag_held = held_number;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
            held_number <= '0;
            store <= 1'b0;
            overrun <= 1'b0;
        end else begin
            phase <= next_phase;
            if (start) begin
                held_number <= '0;
            end else if (incoming) begin
                held_number <= held_number + 16'd1;
            end
            store <= incoming & tag_match & ~flush;
            overrun <= incoming & ~tag_match;
        end
    end

    // posterior and held number of each held symbol, written into the fifo a cycle later
    for (genvar h = 0; h < 2; h++) begin : store_data_gate
        ppmd_clock_gate u_gate (
            .clk         (clk),
            .enable      (incoming | in_reset),
            .test_enable (scan_en),
            .gated_clk   (store_data_clk[h])
        );

        always_ff @(posedge store_data_clk[h] or negedge rst_n) begin
            if (!rst_n) begin
                store_data[64*h +: 64] <= '0;
            end else begin
                store_data[64*h +: 64] <= post_data[64*h +: 64];
            end
        end
    end

    ppmd_clock_gate u_gate_store_held (
        .clk         (clk),
        .enable      (incoming | in_reset),
        .test_enable (scan_en),
        .gated_clk   (store_held_clk)
    );

    always_ff @(posedge store_held_clk or negedge rst_n) begin
        if (!rst_n) begin
            store_held <= '0;
        end else begin
            store_held <= held_number;
        end
    end

    // fifo, posteriors in POST0 and POST1 and held numbers beside them
    assign taken = pb_pop & pb_valid;
    assign fetch = ~pb_valid & ~fetching & ~store & (count != 7'd0);
    assign post_address = store ? write_pointer : read_pointer;

    // held numbers, one gate an entry
    for (genvar i = 0; i < 64; i++) begin : held_memory_gate
        ppmd_clock_gate u_gate (
            .clk         (clk),
            .enable      ((store & (write_pointer == 6'(i))) | in_reset),
            .test_enable (scan_en),
            .gated_clk   (held_memory_clk[i])
        );

        always_ff @(posedge held_memory_clk[i] or negedge rst_n) begin
            if (!rst_n) begin
                held_memory[i] <= '0;
            end else begin
                held_memory[i] <= store_held;
            end
        end
    end

    // held number of the head, loaded with the fetch
    ppmd_clock_gate u_gate_pb_held (
        .clk         (clk),
        .enable      (fetch | in_reset),
        .test_enable (scan_en),
        .gated_clk   (pb_held_clk)
    );

    always_ff @(posedge pb_held_clk or negedge rst_n) begin
        if (!rst_n) begin
            pb_held <= '0;
        end else begin
            pb_held <= held_memory[read_pointer];
        end
    end

    // pointers and head flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
            fetching <= 1'b0;
            pb_valid <= 1'b0;
        end else begin
            if (flush) begin
                write_pointer <= '0;
                read_pointer <= '0;
                count <= '0;
            end else begin
                write_pointer <= write_pointer + {5'd0, store};
                read_pointer <= read_pointer + {5'd0, fetch};
                count <= count + {6'd0, store} - {6'd0, taken};
            end
            fetching <= fetch & ~flush;
            pb_valid <= ~flush & (fetching | (pb_valid & ~pb_pop));
        end
    end

    ppmd_sram_64x64 POST0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .read       (fetch),
        .write      (store),
        .address    (post_address),
        .write_data (store_data[63:0]),
        .write_mask ({64{1'b1}}),
        .read_data  (pb_post[63:0])
    );

    ppmd_sram_64x64 POST1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .read       (fetch),
        .write      (store),
        .address    (post_address),
        .write_data (store_data[127:64]),
        .write_mask ({64{1'b1}}),
        .read_data  (pb_post[127:64])
    );

    assign empty = (count == 7'd0) & ~store;

    // Ready for the next cycle. A held posterior accepted now is counted before its
    // tag check is known, which can only hold ready low one cycle longer.
    assign next_queued = count + {6'd0, store} + {6'd0, incoming} - {6'd0, taken};
    assign next_owed = owed + {15'd0, sym_start} - {15'd0, accept};

    // The newest owed symbol is partial until its slot 15 is in. A posterior waits for all 16
    // count beats of its symbol, so that a pass never reads a word that the ingress has still to
    // write for that held symbol. Only the newest owed symbol can be partial.
    assign next_partial = sym_start | (partial & ~sym_end);

    assign batch_wait = (next_phase == 7'd0)
                      & ({2'd0, next_queued} + 9'd1 == batch_remaining)
                      & ~((next_queued == 7'd0) & est_idle);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            owed <= '0;
            partial <= 1'b0;
            post_ready <= 1'b0;
        end else begin
            owed <= flush ? 16'd0 : next_owed;
            partial <= ~flush & next_partial;
            post_ready <= ~flush & (next_owed > {15'd0, next_partial}) & (next_queued != 7'd64) & ~batch_wait;
            assert (!store || count != 7'd64);
            assert (!accept || owed > {15'd0, partial});
        end
    end

endmodule
