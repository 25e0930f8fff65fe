module ppmd_ingress #(
    parameter int LANES = 64
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         enable,
    input  logic         start,
    input  logic         flush,
    input  logic [6:0]   cfg_hold,
    input  logic [3:0]   cfg_shift,
    input  logic         cnt_valid,
    input  logic         cnt_last,
    input  logic [127:0] cnt_data,
    output logic         cnt_ready,
    input  logic         llr_full,
    output logic         beat_valid,
    output logic [127:0] beat_counts,
    output logic [3:0]   beat_slot,
    output logic [3:0]   beat_shift,
    output logic         beat_held,
    output logic [15:0]  beat_held_number,
    output logic         sym_start,
    output logic         sym_end,
    output logic         between_symbols,
    output logic         frame_error,
    output logic         frame_event,
    output logic         full_event
);

    logic       accept;
    logic       accept_first;
    logic [3:0] slot;
    logic [3:0] slot_next;
    logic       boundary_next;
    logic       pace_ready;
    logic       full_block;
    logic       full_block_next;
    logic       beat_last;
    logic [6:0] hold_phase;
    logic [15:0] held_next;
    logic       numbering_load;
    logic       numbering_clk;
    logic       held_load;
    logic       held_clk;
    logic       in_reset;

    // Every clock gate is held open in reset. A simulation that starts with
    // rst_n already low has no reset edge, so the gated registers take their
    // reset values at clock edges.
    assign in_reset = ~rst_n;

    assign accept = cnt_valid & cnt_ready;
    assign accept_first = accept & (slot == 4'd0);

    // slot counter and ready
    // A new symbol needs the enable and room in the LLR buffer, the rest of a
    // started symbol needs neither.
    assign slot_next = flush ? 4'd0
                     : accept ? slot + 4'd1
                     : slot;
    assign boundary_next = (slot_next == 4'd0);
    assign full_block_next = boundary_next & enable & llr_full & ~flush;

    if (LANES == 64) begin : full_rate
        assign pace_ready = 1'b1;
    end else begin : half_rate
        assign pace_ready = ~accept;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= '0;
            cnt_ready <= 1'b0;
            full_block <= 1'b0;
            full_event <= 1'b0;
        end else begin
            slot <= slot_next;
            cnt_ready <= pace_ready & ~flush & (~boundary_next | (enable & ~llr_full));
            full_block <= full_block_next;
            full_event <= full_block_next & ~full_block;
        end
    end

    assign between_symbols = (slot == 4'd0);

    // port register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_counts <= '0;
            beat_slot <= '0;
            beat_last <= 1'b0;
        end else begin
            beat_valid <= accept & ~flush;
            if (accept) begin
                beat_counts <= cnt_data;
                beat_slot <= slot;
                beat_last <= cnt_last;
            end
        end
    end

    assign sym_start = beat_valid & (beat_slot == 4'd0);
    assign sym_end = beat_valid & (beat_slot == 4'd15);

    // symbol numbering, held symbols and the shift latch
    // A start clears the numbering and leaves the held symbol's registers alone.
    assign numbering_load = start | accept_first;
    assign held_load = accept_first & ~start;

    ppmd_clock_gate u_gate_numbering (
        .clk         (clk),
        .enable      (numbering_load | in_reset),
        .test_enable (scan_en),
        .gated_clk   (numbering_clk)
    );

    ppmd_clock_gate u_gate_held (
        .clk         (clk),
        .enable      (held_load | in_reset),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge numbering_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_phase <= '0;
            held_next <= '0;
        end else if (start) begin
            hold_phase <= '0;
            held_next <= '0;
        end else begin
            hold_phase <= (hold_phase + 7'd1 == cfg_hold) ? 7'd0 : hold_phase + 7'd1;
            held_next <= held_next + {15'd0, hold_phase == 7'd0};
        end
    end

    always_ff @(posedge held_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_held <= 1'b0;
            beat_held_number <= '0;
            beat_shift <= '0;
        end else begin
            beat_held <= (hold_phase == 7'd0);
            beat_held_number <= held_next;
            beat_shift <= cfg_shift;
        end
    end

    // cnt_last must mark slot 15 and only slot 15
    assign frame_event = beat_valid & (beat_last != (beat_slot == 4'd15));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_error <= 1'b0;
        end else if (frame_event) begin
            frame_error <= 1'b1;
        end
    end

endmodule
