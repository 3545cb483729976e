// Transparent-high latch cell wrapper, for latch arrays
`default_nettype none

module latch_cell (
    input  wire gate,
    input  wire data_in,
    output wire data_out
);

    // The latch with a reset pin is smaller than the plain one in this library, so its reset is tied off.
    sg13g2_dlhrq_1 u_cell (
        .GATE    (gate),
        .D       (data_in),
        .RESET_B (1'b1),
        .Q       (data_out)
    );

endmodule

`default_nettype wire
