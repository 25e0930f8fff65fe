module ppmd_datapath #(
    parameter int LANES = 64
) (
    input  logic         clk_core,
    input  logic         rst_n,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         test_mode,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         scan_en,
    input  logic         clock_enable,

    input  logic         cnt_valid,
    input  logic         cnt_last,
    input  logic [127:0] cnt_data,
    output logic         cnt_ready,
    output logic         llr_valid,
    output logic         llr_last,
    output logic [63:0]  llr_data,
    input  logic         llr_ready,
    input  logic         post_valid,
    input  logic [127:0] post_data,
    output logic         post_ready,

    input  logic         cfg_enable,
    input  logic [6:0]   cfg_hold,
    input  logic [3:0]   cfg_k,
    input  logic [3:0]   cfg_f,
    input  logic [3:0]   cfg_shift,
    input  logic [15:0]  cfg_s_init,
    input  logic [15:0]  cfg_b_init,
    input  logic         cfg_flush,
    input  logic [5:0]   cfg_irq_clear,

    input  logic         acc_req,
    input  logic         acc_write,
    input  logic         acc_table,
    input  logic [7:0]   acc_index,
    input  logic [15:0]  acc_wdata,
    input  logic [15:0]  acc_wmask,
    output logic         acc_ack,
    output logic [15:0]  acc_rdata,

    output logic         st_running,
    output logic         st_busy,
    output logic         st_init_done,
    output logic         st_frame_error,
    output logic [5:0]   st_irq,
    output logic [15:0]  st_overrun,
    output logic [15:0]  st_discard,
    output logic [15:0]  st_batches,
    output logic [15:0]  st_owed,
    output logic [9:0]   st_llr_level
);

    logic         clk;

    logic         enable;
    logic         start;
    logic         flush_seen;
    logic         flush;
    logic [5:0]   irq_clear_seen;
    logic [5:0]   irq_clear;
    logic         stopping;
    logic         stopped;
    logic [5:0]   irq_event;

    logic         beat_valid;
    logic [127:0] beat_counts;
    logic [3:0]   beat_slot;
    logic [3:0]   beat_shift;
    logic         beat_held;
    logic [15:0]  beat_held_number;
    logic         sym_start;
    logic         sym_end;
    logic         between_symbols;
    logic         full_event;
    logic         frame_event;

    logic         boundary;
    logic [511:0] weights;
    logic [7:0]   read_weight;
    logic         armed_event;

    logic         llr_write_even;
    logic         llr_write_odd;
    logic         llr_symbol_end;
    logic [7:0]   llr_byte_enable;
    logic [7:0]   llr_value;
    logic         llr_full;

    logic         cs_rd_req;
    logic         cs_rd_pair;
    logic [8:0]   cs_rd_address;
    logic         cs_rd_grant;
    logic [127:0] cs_rd_data;
    logic         cs_overwrite;
    logic [5:0]   cs_overwrite_entry;
    logic [15:0]  tag_held;
    logic         tag_match;
    logic [15:0]  est_tag_held;
    logic         est_tag_match;

    logic         pb_valid;
    logic [127:0] pb_post;
    logic [15:0]  pb_held;
    logic         pb_pop;
    logic [15:0]  owed;
    logic         post_empty;
    logic         overrun;

    logic         init_done;
    logic         est_idle;
    logic [8:0]   batch_remaining;
    logic         discard;
    logic         wu_valid;
    logic [5:0]   wu_pixel;
    logic [15:0]  wu_s;
    logic [15:0]  wu_b;
    logic         wu_commit;

    logic         wr_valid;
    logic [5:0]   wr_pixel;
    logic [7:0]   wr_weight;
    logic         wr_commit;
    logic         tab_req;
    logic         acc_ack_next;
    logic         tab_ack;
    logic [15:0]  tab_rdata;
    logic         wu_idle;

    logic         acc_rdata_load;
    logic         acc_rdata_clk;
    logic         overrun_step;
    logic         st_overrun_clk;
    logic         discard_step;
    logic         st_discard_clk;
    logic         batch_step;
    logic         st_batches_clk;
    logic         in_reset;

    // root clock gate, forced open in scan shift
    ppmd_clock_gate u_clock_gate (
        .clk         (clk_core),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (clk)
    );

    // enable, flush and interrupt clear from the register block
    // The register block holds a pulse for two clk_core cycles, so each pulse
    // is taken once, on its first cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
            start <= 1'b0;
            flush_seen <= 1'b0;
            flush <= 1'b0;
            irq_clear_seen <= '0;
        end else begin
            enable <= cfg_enable;
            start <= cfg_enable & ~enable;
            flush_seen <= cfg_flush;
            flush <= cfg_flush & ~flush_seen;
            irq_clear_seen <= cfg_irq_clear;
        end
    end

    assign irq_clear = cfg_irq_clear & ~irq_clear_seen;

    // count ingress and count store
    ppmd_ingress #(
        .LANES (LANES)
    ) u_ingress (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .enable           (enable),
        .start            (start),
        .flush            (flush),
        .cfg_hold         (cfg_hold),
        .cfg_shift        (cfg_shift),
        .cnt_valid        (cnt_valid),
        .cnt_last         (cnt_last),
        .cnt_data         (cnt_data),
        .cnt_ready        (cnt_ready),
        .llr_full         (llr_full),
        .beat_valid       (beat_valid),
        .beat_counts      (beat_counts),
        .beat_slot        (beat_slot),
        .beat_shift       (beat_shift),
        .beat_held        (beat_held),
        .beat_held_number (beat_held_number),
        .sym_start        (sym_start),
        .sym_end          (sym_end),
        .between_symbols  (between_symbols),
        .frame_error      (st_frame_error),
        .frame_event      (frame_event),
        .full_event       (full_event)
    );

    ppmd_count_store u_count_store (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .start           (start),
        .write           (beat_valid & beat_held),
        .write_held      (beat_held_number),
        .write_slot      (beat_slot),
        .write_counts    (beat_counts),
        .rd_req          (cs_rd_req),
        .rd_pair         (cs_rd_pair),
        .rd_address      (cs_rd_address),
        .rd_grant        (cs_rd_grant),
        .rd_data         (cs_rd_data),
        .overwrite       (cs_overwrite),
        .overwrite_entry (cs_overwrite_entry),
        .tag_held        (tag_held),
        .tag_match       (tag_match),
        .est_tag_held    (est_tag_held),
        .est_tag_match   (est_tag_match)
    );

    // combiner and weights
    ppmd_combiner #(
        .LANES (LANES)
    ) u_combiner (
        .clk             (clk),
        .rst_n           (rst_n),
        .flush           (flush),
        .beat_valid      (beat_valid),
        .beat_counts     (beat_counts),
        .beat_slot       (beat_slot),
        .beat_shift      (beat_shift),
        .weights         (weights),
        .boundary        (boundary),
        .llr_write_even  (llr_write_even),
        .llr_write_odd   (llr_write_odd),
        .llr_symbol_end  (llr_symbol_end),
        .llr_byte_enable (llr_byte_enable),
        .llr_value       (llr_value)
    );

    ppmd_weight_bank u_weight_bank (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .wr_valid    (wr_valid),
        .wr_pixel    (wr_pixel),
        .wr_weight   (wr_weight),
        .wr_commit   (wr_commit),
        .boundary    (boundary),
        .weights     (weights),
        .read_index  (acc_index[5:0]),
        .read_weight (read_weight),
        .armed_event (armed_event)
    );

    // LLR buffer and egress
    ppmd_llr_buffer u_llr_buffer (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .flush             (flush),
        .reserve           (sym_start),
        .full              (llr_full),
        .level             (st_llr_level),
        .write_even        (llr_write_even),
        .write_odd         (llr_write_odd),
        .write_symbol_end  (llr_symbol_end),
        .write_byte_enable (llr_byte_enable),
        .write_value       (llr_value),
        .llr_valid         (llr_valid),
        .llr_last          (llr_last),
        .llr_data          (llr_data),
        .llr_ready         (llr_ready)
    );

    // posterior intake, estimator and weight unit
    ppmd_posterior_buffer u_posterior_buffer (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .start           (start),
        .flush           (flush),
        .cfg_hold        (cfg_hold),
        .post_valid      (post_valid),
        .post_data       (post_data),
        .post_ready      (post_ready),
        .sym_start       (sym_start),
        .sym_end         (sym_end),
        .tag_held        (tag_held),
        .tag_match       (tag_match),
        .batch_remaining (batch_remaining),
        .est_idle        (est_idle),
        .pb_valid        (pb_valid),
        .pb_post         (pb_post),
        .pb_held         (pb_held),
        .pb_pop          (pb_pop),
        .owed            (owed),
        .empty           (post_empty),
        .overrun         (overrun)
    );

    // The batch-end pulse is left open because BATCH counts the swap being
    // armed, which also waits for the last weight of the set.
    /* verilator lint_off PINCONNECTEMPTY */
    ppmd_estimator u_estimator (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .cfg_k              (cfg_k),
        .cfg_f              (cfg_f),
        .cfg_s_init         (cfg_s_init),
        .cfg_b_init         (cfg_b_init),
        .init_done          (init_done),
        .pb_valid           (pb_valid),
        .pb_post            (pb_post),
        .pb_held            (pb_held),
        .pb_pop             (pb_pop),
        .cs_rd_req          (cs_rd_req),
        .cs_rd_pair         (cs_rd_pair),
        .cs_rd_address      (cs_rd_address),
        .cs_rd_grant        (cs_rd_grant),
        .cs_rd_data         (cs_rd_data),
        .cs_overwrite       (cs_overwrite),
        .cs_overwrite_entry (cs_overwrite_entry),
        .cs_tag_held        (est_tag_held),
        .cs_tag_match       (est_tag_match),
        .wu_valid           (wu_valid),
        .wu_pixel           (wu_pixel),
        .wu_s               (wu_s),
        .wu_b               (wu_b),
        .wu_commit          (wu_commit),
        .idle               (est_idle),
        .batch_remaining    (batch_remaining),
        .discard            (discard),
        .batch_end          ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    ppmd_weight_unit u_weight_unit (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .in_valid   (wu_valid),
        .in_pixel   (wu_pixel),
        .in_s       (wu_s),
        .in_b       (wu_b),
        .in_commit  (wu_commit),
        .wr_valid   (wr_valid),
        .wr_pixel   (wr_pixel),
        .wr_weight  (wr_weight),
        .wr_commit  (wr_commit),
        .tab_req    (tab_req),
        .tab_write  (acc_write),
        .tab_index  (acc_index),
        .tab_wdata  (acc_wdata),
        .tab_wmask  (acc_wmask),
        .tab_ack    (tab_ack),
        .tab_rdata  (tab_rdata),
        .idle       (wu_idle)
    );

    // datapath access, WEIGHT from the active bank and LOG_TABLE from the
    // weight unit
    // Read data is taken once, as the acknowledge rises, so it holds while
    // the register block samples it at the slower clock.
    assign tab_req = acc_req & acc_table;
    assign acc_ack_next = tab_ack | (acc_req & ~acc_table);
    assign acc_rdata_load = acc_ack_next & ~acc_ack;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_ack <= 1'b0;
        end else begin
            acc_ack <= acc_ack_next;
        end
    end

    // The gates from here on are held open in reset. A simulation that starts
    // with rst_n already low has no reset edge, so the gated registers take
    // their reset values at clock edges.
    assign in_reset = ~rst_n;

    ppmd_clock_gate u_gate_acc_rdata (
        .clk         (clk),
        .enable      (acc_rdata_load | in_reset),
        .test_enable (scan_en),
        .gated_clk   (acc_rdata_clk)
    );

    always_ff @(posedge acc_rdata_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_rdata <= '0;
        end else begin
            acc_rdata <= acc_table ? tab_rdata : {8'd0, read_weight};
        end
    end

    // stop
    assign st_running = enable;

    assign stopped = ~enable & between_symbols & (st_llr_level == '0)
                   & post_empty & (owed == '0) & est_idle & wu_idle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            st_busy <= 1'b1;
            stopping <= 1'b0;
            st_init_done <= 1'b0;
            st_owed <= '0;
        end else begin
            st_busy <= ~stopped;
            stopping <= start | (stopping & ~stopped);
            st_init_done <= init_done;
            st_owed <= owed;
        end
    end

    // interrupt status, an event wins over a clear in the same cycle
    assign irq_event[0] = armed_event;
    assign irq_event[1] = overrun | discard;
    assign irq_event[2] = stopping & stopped;
    assign irq_event[3] = full_event;
    assign irq_event[4] = frame_event;
    assign irq_event[5] = init_done & ~st_init_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            st_irq <= '0;
        end else begin
            st_irq <= irq_event | (st_irq & ~irq_clear);
        end
    end

    // event counters, saturating
    assign overrun_step = overrun & (st_overrun != 16'hffff);
    assign discard_step = discard & (st_discard != 16'hffff);
    assign batch_step = armed_event & (st_batches != 16'hffff);

    ppmd_clock_gate u_gate_st_overrun (
        .clk         (clk),
        .enable      (overrun_step | in_reset),
        .test_enable (scan_en),
        .gated_clk   (st_overrun_clk)
    );

    ppmd_clock_gate u_gate_st_discard (
        .clk         (clk),
        .enable      (discard_step | in_reset),
        .test_enable (scan_en),
        .gated_clk   (st_discard_clk)
    );

    ppmd_clock_gate u_gate_st_batches (
        .clk         (clk),
        .enable      (batch_step | in_reset),
        .test_enable (scan_en),
        .gated_clk   (st_batches_clk)
    );

    always_ff @(posedge st_overrun_clk or negedge rst_n) begin
        if (!rst_n) begin
            st_overrun <= '0;
        end else begin
            st_overrun <= st_overrun + 16'd1;
        end
    end

    always_ff @(posedge st_discard_clk or negedge rst_n) begin
        if (!rst_n) begin
            st_discard <= '0;
        end else begin
            st_discard <= st_discard + 16'd1;
        end
    end

    always_ff @(posedge st_batches_clk or negedge rst_n) begin
        if (!rst_n) begin
            st_batches <= '0;
        end else begin
            st_batches <= st_batches + 16'd1;
        end
    end

endmodule
