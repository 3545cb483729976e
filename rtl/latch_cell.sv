// Transparent-high latch cell wrapper, for latch arrays
`default_nettype none

module latch_cell (
    input  wire gate,
    input  wire data_in,
    output wire data_out
);

    sg13g2_dlhq_1 u_cell (
        .GATE (gate),
        .D    (data_in),
        .Q    (data_out)
    );

endmodule

`default_nettype wire
