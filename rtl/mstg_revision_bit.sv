// One metal-revision bit, driven by one cell of a kit tie pair

module mstg_revision_bit #(
    parameter bit VALUE = 1'b0
) (
    output logic level
);

    logic tie_high;
    logic tie_low;

    // Both cells are kept, the unused one unloaded, so that a metal-only fix
    // can move the bit to the other cell without new base layers.
    (* keep *)
    TIEHIx1_ASAP7_75t_L u_tiehi (
        .H (tie_high)
    );

    (* keep *)
    TIELOx1_ASAP7_75t_L u_tielo (
        .L (tie_low)
    );

    assign level = VALUE ? tie_high : tie_low;

endmodule
