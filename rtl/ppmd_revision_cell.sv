module ppmd_revision_cell #(
    parameter bit VALUE = 1'b0
) (
    output logic value_out
);

    logic high;
    logic low;
    logic selected;

    // Both tie cells stay in the layout, and the buffer's input is joined to one of them by a
    // Metal2 wire, so that a later revision flips the bit by a change of that layer alone.
    (* keep *)
    sg13g2_tiehi u_high (
        .L_HI (high)
    );

    (* keep *)
    sg13g2_tielo u_low (
        .L_LO (low)
    );

    assign selected = VALUE ? high : low;

    (* keep *)
    sg13g2_buf_1 u_buffer (
        .X (value_out),
        .A (selected)
    );

endmodule
